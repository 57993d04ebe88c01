#!/usr/bin/env python3
# Usage: python3 checks/reset_xstate.py [--rtl rtl] [--work build/checks/reset_xstate]

import argparse
import pathlib
import re
import subprocess
import sys

NAME = "reset_xstate"
CHECKS = pathlib.Path(__file__).resolve().parent
TIMEOUT_S = 1200


def stop(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(2)


def sources(rtl):
    package = rtl / "rfp_pkg.sv"
    models = sorted((rtl / "sim").glob("*.v"))
    files = [CHECKS / "reset_xstate_tb.v", package]
    files += [path for path in sorted(rtl.glob("*.sv")) if path != package]
    files += models
    files.append(CHECKS / "reset_xstate_icg.v")
    for path in files:
        if not path.is_file():
            stop(f"missing file {path}")
    if not models:
        stop(f"no SRAM models in {rtl / 'sim'}")
    return files


def run(command, what):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        stop(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        stop(f"{what} ran past {TIMEOUT_S} s")


# Lines that the testbench and vvp print, each with the fields it carries
PATTERNS = {
    "unknown": re.compile(r"^XSTATE unknown (\S+) (\S+) (\S) at (\d+)$"),
    "samples": re.compile(r"^XSTATE samples clk (\d+) apb_pclk (\d+)$"),
    "control": re.compile(r"^XSTATE control_unknown (\d+)$"),
    "data": re.compile(r"^XSTATE data_unknown result (\d+) idle_result (\d+) read (\d+)$"),
    "traffic": re.compile(r"^XSTATE traffic rows (\d+) results (\d+) installs (\d+) apb (\d+) apb_errors (\d+)$"),
    "done": re.compile(r"^XSTATE done$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
}


def parse(output):
    found = {}
    unknown = []
    for line in output.splitlines():
        if not line.strip():
            continue
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            stop(f"simulation line not understood: {line}")
        if kind == "unknown":
            unknown.append(line)
        else:
            found[kind] = [int(value) for value in match.groups()]
    for kind in ("samples", "control", "data", "traffic", "done"):
        if kind not in found:
            stop(f"simulation output has no '{kind}' line")
    return found, unknown


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of rfp in Icarus")
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--work", default="build/checks/reset_xstate", type=pathlib.Path)
    options = parser.parse_args()

    files = sources(options.rtl)
    options.work.mkdir(parents=True, exist_ok=True)
    image = options.work / "reset_xstate.vvp"
    image.unlink(missing_ok=True)

    compiled = run(["iverilog", "-g2012", "-s", "reset_xstate_tb", "-o", str(image)] + [str(path) for path in files],
                   "iverilog")
    (options.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in compiled.stderr.splitlines() if "error" in line or "sorry: unpacked" in line]
        first = errors[0] if errors else (compiled.stderr.strip().splitlines() or ["no message"])[-1]
        stop(f"iverilog cannot compile the RTL ({len(errors)} errors), first: {first}")

    simulated = run(["vvp", "-n", str(image)], "the simulation")
    (options.work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0:
        stop(f"vvp ended with status {simulated.returncode}")
    found, unknown = parse(simulated.stdout + simulated.stderr)

    core_samples, apb_samples = found["samples"]
    control_unknown = found["control"][0]
    result_unknown, idle_unknown, read_unknown = found["data"]
    rows, results, installs, accesses, errors = found["traffic"]
    for line in unknown:
        print(line)
    print(f"{NAME}: {core_samples} clk and {apb_samples} apb_pclk edges sampled after reset")
    print(f"{NAME}: traffic {rows} rows, {results} results, {installs} installs, "
          f"{accesses} APB accesses ({errors} with apb_pslverr)")
    print(f"{NAME}: unknown data at {result_unknown} result transfers, {idle_unknown} idle result edges, "
          f"{read_unknown} read completions")
    print(f"FIGURE reset_xstate_unknown_control_samples {control_unknown}")

    # A run whose ports never moved would show nothing, so it fails too.
    if min(core_samples, apb_samples) < 200 or min(rows, results, installs, accesses) == 0:
        print(f"FAIL {NAME}: the run did not sample 200 cycles of each clock with traffic through every port")
        sys.exit(1)
    if control_unknown > 0:
        print(f"FAIL {NAME}: {control_unknown} sampled control outputs were X or Z after reset")
        sys.exit(1)
    print(f"PASS {NAME}: no control output X or Z at any sampled edge after reset")


if __name__ == "__main__":
    main()
