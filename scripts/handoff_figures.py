#!/usr/bin/env python3
"""Hand-off figures of one revision from its sign-off reports and measurement logs.

Usage: python3 scripts/handoff_figures.py --revision NAME --steps build/signoff_steps [--steps DIR ...]
         [--flat-log flat_timing] --report rfp_slice=build/signoff/rfp_slice/report.json
         --report rfp=build/signoff/rfp/report.json --out build/handoff/NAME/figures.rst
"""
import argparse
import json
import os
import re
import subprocess
import sys

from rst_document import write_document

CORNERS = ("SS", "FF")

# The SRAM views are typical only and their power is assumed, so every
# figure that rests on them is marked.
SRAM_POWER_MW = {"fakeram_256x64": 2.5, "fakeregfile_64x64": 1.5}


class MissingFigure(Exception):
    pass


def load_report(path):
    if not os.path.isfile(path):
        raise MissingFigure(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise MissingFigure(f"{path} cannot be read as a report: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise MissingFigure(f"{path} has no '{key}'")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise MissingFigure(f"{report['name']}: the report has no figure {name}")
    return float(value)


def check(report, name):
    entry = report["checks"].get(name)
    if not isinstance(entry, dict) or entry.get("status") in (None, "n/a"):
        raise MissingFigure(f"{report['name']}: the report's {name} check did not run")
    return entry


def item(report, check_name, item_name):
    for entry in check(report, check_name)["items"]:
        if entry.get("name") == item_name:
            return entry
    raise MissingFigure(f"{report['name']}: the {check_name} check has no item {item_name}")


def estimate_basis(report, check_name):
    """The SRAMs named in a check's notes as making its figures estimates."""
    notes = " ".join(check(report, check_name).get("notes", []))
    if "estimate" not in notes:
        return []
    return [name for name in SRAM_POWER_MW if name in notes]


def step_figures(path):
    if not os.path.isfile(path):
        raise MissingFigure(f"no measurement log {path}")
    figures = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\S+) (-?[0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            if re.match(r"^(PASS|FAIL) ", line):
                verdict = line.split()[0]
    if verdict is None:
        raise MissingFigure(f"{path} has no PASS or FAIL line, so the measurement did not finish")
    return figures, verdict


def step_log(folders, names):
    """The first of a step's log names found in the revision's folders, in order."""
    for name in names:
        for folder in folders:
            path = os.path.join(folder, f"{name}.log")
            if os.path.isfile(path):
                return path
    tried = [os.path.join(folder, f"{name}.log") for name in names for folder in folders]
    raise MissingFigure(f"no measurement log {' or '.join(tried)}")


def step_figure(figures, path, name):
    if name not in figures:
        raise MissingFigure(f"{path} has no figure {name}")
    return figures[name]


def ps(value_ns):
    return f"{1000 * value_ns:+.1f}"


def modes_of(report):
    modes = set()
    for name in report["figures"]:
        match = re.match(r"^setup_slack_(.+)_(SS|TT|FF)_ns$", name)
        if match:
            modes.add(match.group(1))
    if not modes:
        raise MissingFigure(f"{report['name']}: the report has no setup slack by mode")
    return sorted(modes)


# The SDC is run in tclsh with the timer's commands stubbed, so that its own
# variables and sourced files give the budgets. get_ports returns its
# patterns and every command that is not stubbed does nothing.
SDC_STUBS = r"""
proc unknown {args} { return "" }
proc get_ports {args} { return [lindex $args end] }
proc get_pins {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
proc all_inputs {args} { return {(all inputs)} }
proc all_outputs {args} { return {(all outputs)} }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {args} { return 0.0 }
rename source tcl_source
proc source {path} {
  if {[string match /opt/* $path]} return
  uplevel #0 [list tcl_source $path]
}
proc record_delay {direction arguments} {
  set index [lsearch -exact $arguments -max]
  if {$index < 0} return
  set target [string trim [regsub -all {\s+} [lindex $arguments end] " "]]
  puts "$direction\t[lindex $arguments [expr {$index + 1}]]\t$target"
}
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
"""


def sdc_budgets(path):
    """Largest input and output delay of each port group that an SDC sets."""
    if not os.path.isfile(path):
        raise MissingFigure(f"no constraints {path}, which the report names")
    script = SDC_STUBS + f"\nsource {{{path}}}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise MissingFigure(f"{path} could not be read in tclsh: {error}")
    if result.returncode != 0:
        raise MissingFigure(f"{path} stops in tclsh: {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'no message'}")
    budgets = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise MissingFigure(f"{path}: delay not understood: {line}")
        direction, value, target = fields
        try:
            budget = float(value)
        except ValueError:
            raise MissingFigure(f"{path}: a -max delay of {value} is not a number")
        names = [target] if target.startswith("(") else target.split()
        budgets.append((direction, names, budget))
    if not budgets:
        raise MissingFigure(f"{path} sets no -max port delay")
    return budgets


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def level_section(level, report, steps, flat_log, unit_level):
    name = report["name"]
    timing_basis = estimate_basis(report, "slack")
    power_basis = estimate_basis(report, "power")
    mark_timing = " (estimate)" if timing_basis else ""
    mark_power = " (estimate)" if power_basis else ""
    lines = []
    heading = f"{level} (sign-off run {name})"
    lines += [heading, "-" * len(heading), ""]
    lines += [f"The sign-off run ends **{report['verdict']}**."]
    not_run = report.get("not_run") or []
    if not_run:
        lines += [f"Checks that did not run: {', '.join(not_run)}."]
    lines.append("")

    # timing
    rows = []
    for mode in modes_of(report):
        for corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns")
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns")
            rows.append([f"``{mode}``", corner, ps(setup) + mark_timing, ps(hold) + mark_timing])
    lines += ["Worst slack in sign-off's timing (ps):", ""]
    lines += table(["mode", "corner", "setup", "hold"], rows)

    if unit_level:
        path = step_log(steps, [flat_log])
        figures, verdict = step_figures(path)
        rows = []
        for mode in ("func", "shift"):
            for corner in CORNERS:
                rows.append([f"``{mode}``", corner,
                             f"{step_figure(figures, path, f'flat_setup_wns_ps_{mode}_{corner}'):+.1f}{mark_timing}",
                             f"{step_figure(figures, path, f'flat_hold_wns_ps_{mode}_{corner}'):+.1f}{mark_timing}"])
        lines += [f"Worst slack through the hierarchy, the four slices flat (ps, ``{path}``, {verdict}):", ""]
        lines += table(["mode", "corner", "setup", "hold"], rows)

    # ports
    rows = []
    for sdc in sorted(path for path in report["inputs"] if path.endswith(".sdc")):
        for direction, names, value in sdc_budgets(sdc):
            shown = ", ".join(port if port.startswith("(") else f"``{port}``" for port in names[:4])
            if len(names) > 4:
                shown += f" and {len(names) - 4} more"
            rows.append([f"``{sdc}``", direction, shown, f"{value:.0f}"])
    lines += ["Port budgets outside the level, from the mean clock arrival at its registers (ps):", ""]
    lines += table(["constraints", "delay", "ports", "budget"], rows)

    rows = []
    for mode in modes_of(report):
        for corner in CORNERS:
            cells = [f"``{mode}``", corner]
            for kind in ("output_setup", "output_hold"):
                text = item(report, "slack", f"{kind}/{mode}/{corner}")["text"]
                match = re.match(r"^(-?[0-9.e-]+) ns", text)
                if not match:
                    raise MissingFigure(f"{name}: {kind}/{mode}/{corner} not understood: {text}")
                cells.append(ps(float(match.group(1))))
            rows.append(cells)
    lines += ["Worst output slack against those budgets (ps):", ""]
    lines += table(["mode", "corner", "setup", "hold"], rows)

    # clocks
    rows = []
    for entry in check(report, "clocks")["items"]:
        match = re.match(r"^port_skew/([^/]+)/([^/]+)/(\S+)$", entry["name"])
        if not match or match.group(2) not in CORNERS:
            continue
        value = re.match(r"^([0-9.e-]+) ns \(at most ([0-9.]+)\)", entry["text"])
        if not value:
            raise MissingFigure(f"{name}: {entry['name']} not understood: {entry['text']}")
        mode, corner, clock = match.groups()
        arrival = figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns")
        rows.append([f"``{mode}``", corner, f"``{clock}``", f"{1000 * arrival:.1f}",
                     f"{1000 * float(value.group(1)):.1f}", f"{1000 * float(value.group(2)):.1f}"])
    if not rows:
        raise MissingFigure(f"{name}: the clocks check has no port skew")
    lines += ["Mean clock arrival at the registers, which the port budgets count from, and the port registers' "
              "spread about it (ps):", ""]
    lines += table(["mode", "corner", "clock", "mean arrival", "port skew", "limit"], rows)

    # A run on the base's own database, such as the ECO's unchanged slice,
    # may take the base's measurement.
    names = [f"clock_tree_{name}"]
    if f"build/{level}/final.odb" in report["inputs"]:
        names.append(f"clock_tree_{level}")
    path = step_log(steps, names)
    figures, verdict = step_figures(path)
    rows = [[corner,
             f"{step_figure(figures, path, f'clock_insertion_ps_{corner}'):.1f}",
             f"{step_figure(figures, path, f'clock_skew_ps_{corner}'):.1f}"] for corner in CORNERS]
    scope = "every register of the unit, the slices' included" if unit_level else "every register of the level"
    lines += [f"Clock ``clk`` insertion and skew over {scope}, in ``func`` (ps, ``{path}``, {verdict}):", ""]
    lines += table(["corner", "insertion", "skew"], rows)
    lines += [f"Sign-off's own clock figures count this level's registers alone: latency "
              f"{1000 * figure(report, 'clock_latency_ns'):.1f} ps, skew {1000 * figure(report, 'clock_skew_ns'):.1f} ps "
              f"and a worst clock slew of {figure(report, 'clock_slew_ps'):.1f} ps at TT.", ""]

    # power and IR
    rows = []
    for rail_item in check(report, "ir")["items"]:
        match = re.match(r"^drop/(\S+)$", rail_item["name"])
        if not match:
            continue
        value = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", rail_item["text"])
        if not value:
            raise MissingFigure(f"{name}: {rail_item['name']} not understood: {rail_item['text']}")
        rows.append([f"``{match.group(1)}``", f"{float(value.group(1)):.2f}{mark_power}", value.group(2),
                     f"{float(value.group(3)):.1f}", value.group(4)])
    if not rows:
        raise MissingFigure(f"{name}: the IR check gives no rail")
    lines += ["Static IR drop per rail:", ""]
    lines += table(["rail", "drop (%)", "limit (%)", "drop (mV)", "worst at"], rows)

    total = item(report, "power", "total")["text"]
    run = re.match(r"^[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not run:
        raise MissingFigure(f"{name}: the power total is not understood: {total}")
    rows = [[label, f"{figure(report, key):.2f}{mark_power}"] for label, key in (
        ("total", "power_mw"), ("macros", "macro_power_mw"), ("internal", "internal_power_mw"),
        ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"))]
    lines += [f"Power on the workload ``{run.group(1)}``, mode ``{run.group(2)}`` at {run.group(3)} "
              f"({figure(report, 'workload_ns'):.0f} ns simulated), in mW:", ""]
    lines += table(["part", "power"], rows)
    return lines, sorted(set(timing_basis + power_basis))


def main():
    parser = argparse.ArgumentParser(description="hand-off figures of one revision")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--steps", action="append", required=True,
                        help="a folder of measurement logs, searched in the order given")
    parser.add_argument("--flat-log", default="flat_timing", help="name of the unit's flat timing log")
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=PATH",
                        help="a level's sign-off report; the last one is the unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = "python3 scripts/handoff_figures.py " + " ".join(sys.argv[1:])
    title = f"Fluorspar-RFP hand-off figures, {args.revision} revision"
    lines = [f".. Generated by scripts/handoff_figures.py with: {command}", "", title, "=" * len(title), ""]
    basis = set()
    try:
        levels = []
        for entry in args.report:
            if "=" not in entry:
                raise MissingFigure(f"--report {entry} is not LEVEL=PATH")
            level, path = entry.split("=", 1)
            levels.append((level, load_report(path), path))
        sections = []
        for index, (level, report, _) in enumerate(levels):
            section, names = level_section(level, report, args.steps, args.flat_log, index == len(levels) - 1)
            sections += section
            basis.update(names)
    except MissingFigure as error:
        print(f"handoff_figures: {error}", file=sys.stderr)
        return 2

    lines += ["These figures come from the sign-off reports and the measurement logs named below. "
              "A figure marked (estimate) rests on the SRAM views, which are typical only: "
              "the SRAMs' timing is derated by 10% at every corner, and their power is taken as "
              + " and ".join(f"{SRAM_POWER_MW[name]} mW a {name}" for name in sorted(basis or SRAM_POWER_MW))
              + " at full rate.", ""]
    lines += table(["level", "sign-off run", "verdict", "report"],
                   [[level, f"``{report['name']}``", report["verdict"], f"``{path}``"] for level, report, path in levels])
    lines += sections
    write_document(args.out, lines)
    print(f"handoff_figures: {args.revision} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
