#!/usr/bin/env python3
# Usage: python3 checks/scan_flush.py --top rfp --chains 9 --netlist TOP.v --netlist SLICE.v [--work DIR]
"""Scan flush of a stitched netlist: trace every chain, then shift patterns through it in Verilator."""
import argparse
import fnmatch
import glob
import os
import re
import shutil
import subprocess
import sys

NAME = "scan_flush"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 1800

# Synchronizer flops can be scan cells, but they stay off the chains.
OFF_CHAIN = "*_sync.*"

# read_liberty leaves the clock gates out. The enable latch is open while
# CLK is low, so GCLK passes whole high phases.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>\S)
""", re.VERBOSE)

MODEL_PORT = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


class Missed(Exception):
    """The design misses the target: a broken chain or a failed flush."""


class CannotRun(Exception):
    """A tool, file or model is missing, or a line was not understood."""


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, [bit indices] or None)
        self.widths = {}       # declared bus -> [bit indices], msb first
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (lhs bit, rhs bit)


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CannotRun(f"{path}:{line}: '{value}' is not part of a gate-level netlist")
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def parse_netlist(path):
    """Modules of a flat gate-level netlist as write_verilog gives it."""
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    position = 0
    modules = {}

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CannotRun(f"{path}: unexpected end of file")
        kind, value = stream[position]
        if expected is not None and value != expected:
            raise CannotRun(f"{path}: expected '{expected}', found '{value}'")
        position += 1
        return value

    def constant_bits(text):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
        if not match:
            return [("const", int(text) & 1)]
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        if re.search(r"[xXzZ]", digits):
            return [("const", "x")] * width
        value = int(digits, base)
        return [("const", (value >> bit) & 1) for bit in reversed(range(width))]

    def expression(module):
        value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if value is not None and re.match(r"\d", value):
            return constant_bits(take())
        name = take()
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)]
            take("]")
            return [(name, high)]
        if name in module.widths:
            return [(name, bit) for bit in module.widths[name]]
        return [(name, None)]

    def declaration(module, keyword):
        bits = None
        if peek() in ("wire", "reg"):
            take()
        if peek() == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = take()
            if bits is not None:
                module.widths[name] = bits
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, bits)
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    while position < len(stream):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while peek() != ")":
                take()
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "reg"):
                declaration(module, keyword)
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CannotRun(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                if peek() == "#":
                    raise CannotRun(f"{path}: parameterised instance of {cell}")
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def model_ports(paths):
    """Pin directions and widths of the cell and macro models."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for port in MODEL_PORT.finditer(match.group(2)):
                bits = None
                if port.group(2) is not None:
                    high, low = int(port.group(2)), int(port.group(3))
                    step = -1 if high >= low else 1
                    bits = list(range(high, low + step, step))
                for name in re.split(r"\s*,\s*", port.group(4)):
                    ports[name] = (port.group(1), bits)
            cells[match.group(1)] = ports
    return cells


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            port = self.modules[cell].ports.get(pin)
        else:
            port = self.cells.get(cell, {}).get(pin)
        if port is None:
            raise CannotRun(f"no pin {pin} on {cell}")
        return port

    def index_drivers(self, module):
        drivers = {}

        def add(bit, source):
            if bit in drivers:
                raise Missed(f"{module.name}: {bit} has two drivers")
            drivers[bit] = source

        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for index in (bits if bits is not None else [None]):
                    add((name, index), ("port", name, index))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                direction, indices = self.pin_direction(cell, pin)
                if direction != "output" or not bits:
                    continue
                indices = indices if indices is not None else [None]
                if len(indices) != len(bits):
                    raise CannotRun(f"{module.name}: {name}/{pin} has {len(bits)} bits, {cell} has {len(indices)}")
                for bit, index in zip(bits, indices):
                    if bit[0] != "const":
                        add(bit, ("pin", cell, name, pin, index, pins))
        return drivers

    def trace(self, module_name, bit, prefix, chain):
        """Follow a scan path back to an input port, listing the flops and latches on the way."""
        drivers = self.drivers[module_name]
        path, inversions = [], 0
        visited = set()
        while True:
            if bit in visited:
                raise Missed(f"chain {chain}: the scan path loops at {prefix}{format_bit(bit)}")
            visited.add(bit)
            source = drivers.get(bit)
            if source is None:
                raise Missed(f"chain {chain}: {prefix}{format_bit(bit)} has no driver")
            if source[0] == "port":
                return (source[1], source[2]), path, inversions
            if source[0] == "assign":
                bit = source[1]
                if bit[0] == "const":
                    raise Missed(f"chain {chain}: the scan path is tied to {bit[1]} in {module_name}")
                continue
            _, cell, name, pin, index, pins = source
            if cell in self.modules:
                port, inner_path, inner_inversions = self.trace(cell, (pin, index), f"{prefix}{name}/", chain)
                path += inner_path
                inversions += inner_inversions
                bits = pins.get(port[0])
                if bits is None:
                    raise Missed(f"chain {chain}: {prefix}{name}/{port[0]} is not connected")
                indices = self.modules[cell].ports[port[0]][1] or [None]
                bit = bits[indices.index(port[1])]
            elif cell.startswith("SDFH") and pin == "QN":
                path.append(("flop", prefix, name))
                inversions += 1
                bit = single(pins, "SI", chain, prefix + name)
            elif cell.startswith("DLL") and pin == "Q":
                path.append(("lockup", prefix, name))
                bit = single(pins, "D", chain, prefix + name)
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                bit = single(pins, "A", chain, prefix + name)
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                bit = single(pins, "A", chain, prefix + name)
            else:
                raise Missed(f"chain {chain}: the scan path meets {cell} {prefix}{name}/{pin}")
            if bit[0] == "const":
                raise Missed(f"chain {chain}: the scan path is tied to {bit[1]} at {prefix}{name}")

    def scan_flops(self, module_name, prefix=""):
        found = []
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                found += self.scan_flops(cell, f"{prefix}{name}/")
            elif cell.startswith("SDFH"):
                found.append(prefix + name)
        return found


def format_bit(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def single(pins, pin, chain, name):
    bits = pins.get(pin)
    if not bits:
        raise Missed(f"chain {chain}: {name}/{pin} is not connected")
    return bits[0]


def trace_chains(design, top, chains):
    module = design.modules[top]
    for port in ("scan_in", "scan_out", "scan_en", "clk"):
        if port not in module.ports:
            raise Missed(f"{top} has no {port} port")
    out_bits = module.ports["scan_out"][1] or [None]
    if len(out_bits) != chains:
        raise Missed(f"{top} has {len(out_bits)} scan_out bits, {chains} chains are expected")
    holds_blocks = any(cell in design.modules for cell, _, _ in module.instances)
    found = []
    for chain in range(chains):
        port, path, inversions = design.trace(top, ("scan_out", chain), "", chain)
        if port != ("scan_in", chain):
            raise Missed(f"chain {chain}: scan_out[{chain}] comes from {format_bit(port)}, not scan_in[{chain}]")
        flops = [prefix + name for kind, prefix, name in path if kind == "flop"]
        lockups = len(path) - len(flops)
        if not flops:
            raise Missed(f"chain {chain}: no flops between scan_in and scan_out")

        # A lockup latch between segments of different blocks, and at a level
        # that holds blocks also ahead of scan_out. A block's chains end on a flop.
        later = None
        latched = False
        for kind, prefix, name in path:
            if kind == "lockup":
                latched = True
                continue
            if later is None and holds_blocks and not latched:
                raise Missed(f"chain {chain}: no lockup latch between {prefix}{name} and scan_out[{chain}]")
            if later is not None and prefix != later[0] and not latched:
                raise Missed(f"chain {chain}: no lockup latch between {prefix}{name} and {''.join(later)}")
            later = (prefix, name)
            latched = False
        found.append((chain, flops, lockups, inversions % 2))

    # every scan flop but the synchronizers on exactly one chain
    on_chain = {}
    for chain, flops, _, _ in found:
        for flop in flops:
            if flop in on_chain:
                raise Missed(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
    every = design.scan_flops(top)
    off = [flop for flop in every if flop not in on_chain]
    synchronizers = [flop for flop in off if fnmatch.fnmatchcase(flop.split("/")[-1], OFF_CHAIN)]
    missed = sorted(set(off) - set(synchronizers))
    if missed:
        raise Missed(f"{len(missed)} scan flops on no chain, for example {', '.join(missed[:5])}")
    return found, len(every), synchronizers


def run(command, log, what):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {TIMEOUT_S} s")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        raise CannotRun(f"{what} failed (exit {result.returncode}), see {log}:\n{tail}")


def cell_models(work):
    """ASAP7 cell models from the Liberty functions, with the SRAM models beside them."""
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    liberty = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "SLVT"):
            files = glob.glob(f"{library}/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")
            if len(files) != 1:
                raise CannotRun(f"expected one {group} {flavour} Liberty file in {library}, found {len(files)}")
            liberty += files
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {models}"],
        os.path.join(work, "cells.log"), "cell model generation")
    with open(models) as handle:
        body = handle.read()
    with open(models, "w") as handle:
        handle.write("// Generated by checks/scan_flush.py from the ASAP7 Liberty files with yosys read_liberty\n")
        handle.write(body)
    return [models, os.path.join(ROOT, "rtl/sim/fakeram_256x64.v"), os.path.join(ROOT, "rtl/sim/fakeregfile_64x64.v")]


def other_models(modules, cells, work):
    """Clock gates, and empty shells for taps and other cells without signal pins."""
    used = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules and cell not in cells:
                used[cell] = used.get(cell, False) or bool(pins)
    path = os.path.join(work, "other_cells.v")
    missing = []
    with open(path, "w") as handle:
        handle.write("// Generated by checks/scan_flush.py for cells that read_liberty does not model\n")
        for cell, connected in sorted(used.items()):
            if re.match(r"ICGx\w+_ASAP7_75t_S?L$", cell):
                handle.write(CLOCK_GATE.format(name=cell))
            elif not connected:
                handle.write(f"module {cell} ();\nendmodule\n")
            else:
                missing.append(cell)
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing)}")
    return path


def simulate(top, chains, modules, models, netlists, work, threads):
    """Shift with scan_en high and both clocks at 100 MHz."""
    expect = os.path.join(work, "expect.txt")
    with open(expect, "w") as handle:
        for chain, flops, _, inverted in chains:
            handle.write(f"{chain} {len(flops)} {inverted}\n")
    longest = max(len(flops) for _, flops, _, _ in chains)
    build = os.path.join(work, "obj")
    defines = [f"-DFLUSH_DUT={top}", f"-DFLUSH_CHAINS={len(chains)}", f"-DFLUSH_CYCLES={3 * (longest + 16)}"]
    if "apb_pclk" in modules[top].ports:
        defines.append("-DFLUSH_APB")
    run(["verilator", "--binary", "--timing", "--top-module", "flush_tb", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
         "--x-assign", "unique", "--x-initial", "unique", "-j", str(threads), "--Mdir", build,
         *defines, *models, *netlists, os.path.join(ROOT, "checks/scan/flush_tb.sv")],
        os.path.join(work, "build.log"), "Verilator build")

    # flops start at random values
    try:
        result = subprocess.run([os.path.join(build, "Vflush_tb"), f"+expect={expect}", "+verilator+rand+reset+2",
                                 "+verilator+seed+7"], capture_output=True, text=True, cwd=ROOT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {TIMEOUT_S} s")
    with open(os.path.join(work, "flush.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"the simulation stopped with exit {result.returncode}: {result.stderr.strip()[-2000:]}")
    return parse_simulation(result.stdout + result.stderr, len(chains))


# lines that the testbench and Verilator print
SIMULATION_LINES = {
    "pass": re.compile(r"^chain (\d+): length (\d+), (inverted|not inverted), (\d+) bits out, pass$"),
    "fail": re.compile(r"^chain (\d+): length (\d+), (inverted|not inverted), FAIL: (\d+) of (\d+) bits wrong, "
                       r"first at cycle (\d+)$"),
    "never": re.compile(r"^chain (\d+): scan_out never repeats scan_in$"),
    "delay": re.compile(r"^chain (\d+): scan_out repeats scan_in after (\d+) cycles, (inverted|not inverted)$"),
    "done": re.compile(r"^FLUSH (PASS|FAIL): .*$"),
    "verilator": re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: ).*$"),
}


def parse_simulation(output, chains):
    passed, failed, done = set(), set(), None
    for line in output.splitlines():
        if not line.strip():
            continue
        for kind, pattern in SIMULATION_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"simulation line not understood: {line}")
        print(line)
        if kind == "pass":
            passed.add(int(match.group(1)))
        elif kind == "fail":
            failed.add(int(match.group(1)))
        elif kind == "done":
            done = match.group(1)
    if done is None or len(passed) + len(failed) != chains:
        raise CannotRun(f"the simulation reported {len(passed) + len(failed)} of {chains} chains and "
                        f"{'no' if done is None else 'a'} FLUSH line")
    if done == "PASS" and failed:
        raise CannotRun("the simulation says FLUSH PASS with failed chains")
    return sorted(passed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module with the scan ports")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the design must have")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist; give each hardened block's netlist too")
    parser.add_argument("--work", help="folder for models, build and logs (build/checks/scan_flush_TOP)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join(ROOT, "build/checks", f"{NAME}_{args.top}"))
    os.makedirs(work, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")

    modules = {}
    for path in args.netlist:
        if not os.path.isfile(path):
            raise CannotRun(f"no netlist {path}")
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise CannotRun(f"module {name} is in two netlists")
            modules[name] = module
    if args.top not in modules:
        raise CannotRun(f"no module {args.top} in {', '.join(args.netlist)}")
    models = cell_models(work)
    models.append(other_models(modules, model_ports(models), work))

    chains, scan_cells, synchronizers = trace_chains(Design(modules, model_ports(models)), args.top, args.chains)
    print(f"{args.top}: {scan_cells} scan flops, {len(synchronizers)} synchronizer flops off the chains")
    print(f"{'chain':>5} {'length':>7} {'lockups':>8} {'inverted':>9}")
    for chain, flops, lockups, inverted in chains:
        print(f"{chain:>5} {len(flops):>7} {lockups:>8} {'yes' if inverted else 'no':>9}")
    for chain, flops, _, _ in chains:
        print(f"FIGURE {NAME}_chain{chain}_length {len(flops)}")

    passed = simulate(args.top, chains, modules, models, args.netlist, work, args.threads)
    print(f"FIGURE {NAME}_chains_passed {len(passed)}")
    if len(passed) != args.chains:
        raise Missed(f"{args.chains - len(passed)} of {args.chains} chains failed the flush")
    print(f"PASS {NAME}: {args.chains} chains of {args.top} flushed with the traced length and polarity")


if __name__ == "__main__":
    try:
        main()
    except Missed as problem:
        print(f"FAIL {NAME}: {problem}")
        sys.exit(1)
    except CannotRun as problem:
        print(f"FAIL {NAME}: {problem}")
        sys.exit(2)
