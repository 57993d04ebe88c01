#!/usr/bin/env python3
"""Route fix stage: runs flow/route_fix.tcl once a round, each in its own process.

First flow/slew_fix.tcl mends the slew misses of the ECO's database, where
the level's settings ask for it, in two processes (extraction, then repair);
round 1 then starts from its database and routes its split nets too.

Round 1 starts from that database, or the ECO's, and the router's last report;
each further round starts from the last round's database and report, while
markers on signal or clock nets stand, up to --rounds. When the router stops
on a pin without an access point (DRT-1231), the round runs again from its
own start with that pin's net routed again whole, for at most --retries
pins a round and never twice for one pin.

A repeater's nets are routed only in the round after it, so the slew fix
runs again on the rounds' database, extracted anew: while pins stand over
the limit there, it adds repeaters again and its split nets are routed in
rounds as above, for at most --slew-passes passes of the slew fix in all.
The last pass's extraction is the stage's own reading of the slew left.
Last, flow/setup_fix.tcl sizes cells up on the setup misses left, where
the settings ask for it, and their nets are routed in rounds as above; it
writes the sized cells to fix_sizes.txt, which the final stage reads.
Everything the rounds print goes to this script's standard output, the
stage log.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

NO_ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
MARKER = re.compile(r"^\s*violation type:", re.MULTILINE)


def markers(path):
    with open(path) as handle:
        return len(MARKER.findall(handle.read()))


def run_slew_fix(level, out, start, shut_edges=False):
    """Runs the slew fix's two phases on start; returns the database that the next
    round starts from and the nets that it split (none where nothing is over
    the limit or the settings do not ask for the fix). shut_edges: start has
    no edge strips, so the repair shuts them again."""
    spef = os.path.join(out, "slew_fix.spef")
    mended = os.path.join(out, "slew_fix.odb")
    nets = os.path.join(out, "slew_fix_nets.txt")
    for path in (spef, mended, nets):
        if os.path.exists(path):
            os.remove(path)
    for phase in ("extract", "repair"):
        env = dict(os.environ, LEVEL=level, OUT=out, SLEW_PHASE=phase, SLEW_IN=start,
                   SLEW_SPEF=spef, SLEW_OUT=mended, SLEW_NETS=nets,
                   SLEW_SHUT_EDGES="1" if shut_edges else "0")
        result = subprocess.run(["openroad", "-no_init", "-exit", "flow/slew_fix.tcl"], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)
        sys.stdout.flush()
        if result.returncode != 0:
            sys.exit(f"slew fix: {phase} failed with exit code {result.returncode}")
        if "slew fix: not asked by the settings" in result.stdout:
            return start, []
    if "slew fix: nothing to mend" in result.stdout:
        return start, []
    if not os.path.isfile(mended) or not os.path.isfile(nets):
        sys.exit("slew fix: repair wrote no database or net list")
    with open(nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("slew fix: repair named no nets")
    return mended, names


def run_setup_fix(level, out, start):
    """Runs the setup fix on start; returns the database that the next round
    starts from and the nets of the cells that it sized (none where it sized
    nothing or the settings do not ask for it). It writes fix_sizes.txt, the
    sized cells, in every case."""
    mended = os.path.join(out, "setup_fix.odb")
    nets = os.path.join(out, "setup_fix_nets.txt")
    sizes = os.path.join(out, "fix_sizes.txt")
    for path in (mended, nets, sizes):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, LEVEL=level, OUT=out, SETUP_IN=start, SETUP_OUT=mended,
               SETUP_NETS=nets, SETUP_SIZES=sizes)
    result = subprocess.run(["openroad", "-no_init", "-exit", "flow/setup_fix.tcl"], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    sys.stdout.flush()
    if result.returncode != 0:
        sys.exit(f"setup fix: failed with exit code {result.returncode}")
    if not os.path.isfile(sizes) or not os.path.isfile(nets):
        sys.exit("setup fix: wrote no size or net list")
    with open(nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        return start, []
    if not os.path.isfile(mended):
        sys.exit("setup fix: sized cells but wrote no database")
    return mended, names


def run_with_access_retries(script, env, pins_file, retries, label):
    """Runs an OpenROAD script until it ends or fails for another reason; returns its output.

    Each time the router stops on a pin without an access point (DRT-1231),
    the pin is added to pins_file, which the script reads to route that pin's
    net again whole, and the script runs again from its start.
    """
    pins = []
    while True:
        with open(pins_file, "w") as handle:
            handle.write("".join(pin + "\n" for pin in pins))
        lines = []
        with subprocess.Popen(["openroad", "-no_init", "-exit", script], env=env,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as child:
            for line in child.stdout:
                sys.stdout.write(line)
                sys.stdout.flush()
                lines.append(line)
        output = "".join(lines)
        if child.returncode == 0:
            return output
        found = NO_ACCESS.search(output)
        if not found:
            sys.exit(f"{label} failed with exit code {child.returncode}")
        pin = found.group(1)
        if pin in pins:
            sys.exit(f"{label}: {pin} without access point again")
        if len(pins) >= retries:
            sys.exit(f"{label}: more than {retries} pins without access point")
        pins.append(pin)
        print(f"{label} stopped on {pin} without access point; "
              f"run again with its net routed whole", flush=True)


def run_round(level, out, number, start, report, retries, nets, strips):
    """Runs one round until it ends or fails for another reason; returns its output.
    strips: start still has the blocks' edge strips, which come off in this round."""
    pins_file = os.path.join(out, "fix_pins.txt")
    nets_file = os.path.join(out, "fix_nets.txt")
    with open(nets_file, "w") as handle:
        handle.write("".join(net + "\n" for net in nets))
    env = dict(os.environ, LEVEL=level, OUT=out, FIX_IN=start, FIX_MARKERS=report,
               FIX_ROUND=str(number), FIX_PINS=pins_file, FIX_NETS=nets_file,
               FIX_STRIPS="1" if strips else "0")
    return run_with_access_retries("flow/route_fix.tcl", env, pins_file, retries,
                                   f"route fix: round {number}")


def route_rounds(args, start, report, slew_nets, first):
    """Routes the slew fix's split nets and the markers' nets in rounds numbered
    from first, the first round taking the edge strips off start; leaves the
    result in fix.odb and fix_drc.rpt and returns the next round's number."""
    fix_odb = os.path.join(args.out, "fix.odb")
    fix_report = os.path.join(args.out, "fix_drc.rpt")
    start_odb = os.path.join(args.out, "fix_start.odb")
    start_report = os.path.join(args.out, "fix_start_drc.rpt")
    last = first + args.rounds - 1
    for number in range(first, last + 1):
        output = run_round(args.level, args.out, number, start, report, args.retries,
                           slew_nets if number == first else [], number == first)
        if not os.path.isfile(fix_odb) or not os.path.isfile(fix_report):
            sys.exit(f"route fix: round {number} wrote no database or report")
        left = markers(fix_report)
        if number > first and left >= markers(report):
            print(f"route fix: round {number} left {left} markers, no fewer than the "
                  f"{markers(report)} before it; the database before it is kept", flush=True)
            shutil.copyfile(start, fix_odb)
            shutil.copyfile(report, fix_report)
            break
        if left == 0 or "nothing routed" in output or "no signal or clock net" in output:
            break
        if number < last:
            # the next round starts from this one's result
            shutil.copyfile(fix_odb, start_odb)
            shutil.copyfile(fix_report, start_report)
            start, report = start_odb, start_report
    return number + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    # Run 71: a second round, on the 17 nets of the first round's 11 markers,
    # read 232 markers after its first pass and 26 after its sixth; with the
    # slew fix, round 1 left one short against slice 1, which a second round
    # with the layer above shut there cleared. So two rounds are the default,
    # and a round that leaves no fewer markers than the one before it is
    # not kept.
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--retries", type=int, default=8)
    # With one pass, run 110's top kept four pins over the limit at SS, up to
    # 653.8 ps: among them the input of the pass's own second repeater, and
    # the far pin of a lane net of 121 um that a BUFx3 drives (run 111).
    parser.add_argument("--slew-passes", type=int, default=3)
    args = parser.parse_args()

    fix_odb = os.path.join(args.out, "fix.odb")
    fix_report = os.path.join(args.out, "fix_drc.rpt")
    pass_odb = os.path.join(args.out, "fix_pass.odb")
    pass_report = os.path.join(args.out, "fix_pass_drc.rpt")
    for path in (fix_odb, fix_report):
        if os.path.exists(path):
            os.remove(path)
    # the last slew misses first; their split nets are routed in the first round
    start, slew_nets = run_slew_fix(args.level, args.out, os.path.join(args.out, "eco.odb"))
    number = route_rounds(args, start, os.path.join(args.out, "eco_drc.rpt"), slew_nets, 1)
    for slew_pass in range(2, args.slew_passes + 1):
        if not slew_nets:
            break
        # the rounds' wires measured again; the pass starts from a copy, since
        # its rounds write fix.odb anew
        shutil.copyfile(fix_odb, pass_odb)
        shutil.copyfile(fix_report, pass_report)
        print(f"route fix: slew fix pass {slew_pass} on the routed rounds' database", flush=True)
        start, slew_nets = run_slew_fix(args.level, args.out, pass_odb, shut_edges=True)
        if not slew_nets:
            break
        number = route_rounds(args, start, pass_report, slew_nets, number)
    else:
        if slew_nets:
            # the last pass's nets are routed but not measured here
            print(f"route fix: {args.slew_passes} slew fix passes run; the last one's "
                  f"repeaters are routed, their slew not read again", flush=True)
    # the last setup misses, on the routed wires with the ECO's Vt swaps
    shutil.copyfile(fix_odb, pass_odb)
    shutil.copyfile(fix_report, pass_report)
    start, setup_nets = run_setup_fix(args.level, args.out, pass_odb)
    if setup_nets:
        route_rounds(args, start, pass_report, setup_nets, number)
    for path in (os.path.join(args.out, name) for name in
                 ("fix_start.odb", "fix_start_drc.rpt", "fix_pass.odb", "fix_pass_drc.rpt",
                  "fix_pins.txt", "fix_nets.txt")):
        if os.path.exists(path):
            os.remove(path)
    print(f"route fix: {markers(fix_report)} markers left")


if __name__ == "__main__":
    main()
