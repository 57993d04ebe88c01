#!/usr/bin/env python3
"""Per-layer wire capacitance and resistance fitted to an extraction, as set_layer_rc lines.

  python3 scripts/fit_layer_rc.py --odb build/rfp/route.odb --spef route.spef \
      --output flow/settings/rfp_layer_rc.tcl

The database is read by `openroad -python`, which runs this same file with --wires.
"""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

WIRE_FIELDS = (["net", "type", "pins", "guided"] + ["len_" + name for name in ROUTING_LAYERS]
               + ["via_" + name for name in CUT_LAYERS] + ["m7_over_block"]
               + ["guide_" + name for name in ROUTING_LAYERS])


class InputError(Exception):
    pass


# database side, run inside openroad -python

def dump_wires(odb_path, out_path):
    import odb

    if not os.path.isfile(odb_path):
        raise InputError(f"no database {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise InputError(f"{odb_path} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    blocks = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            blocks.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def over_blocks(x0, y0, x1, y1):
        x0, x1 = min(x0, x1), max(x0, x1)
        y0, y1 = min(y0, y1), max(y0, y1)
        total = 0
        for bx0, by0, bx1, by1 in blocks:
            if x0 == x1 and bx0 <= x0 <= bx1:
                total += max(0, min(y1, by1) - max(y0, by0))
            elif y0 == y1 and by0 <= y0 <= by1:
                total += max(0, min(x1, bx1) - max(x0, bx0))
        return total

    decoder_ops = odb.dbWireDecoder
    point_ops = (decoder_ops.POINT, decoder_ops.POINT_EXT)
    path_ops = (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE)
    written = 0
    with open(out_path, "w") as out:
        out.write("\t".join(WIRE_FIELDS) + "\n")
        for net in block.getNets():
            kind = net.getSigType()
            if kind not in ("SIGNAL", "CLOCK"):
                continue
            lengths = dict.fromkeys(ROUTING_LAYERS, 0)
            vias = dict.fromkeys(CUT_LAYERS, 0)
            over = 0
            wire = net.getWire()
            if wire is not None:
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                previous = None
                previous_layer = None
                op = decoder.next()
                while op != decoder_ops.END_DECODE:
                    if op in path_ops:
                        previous = None
                    elif op in point_ops:
                        point = decoder.getPoint()
                        layer = decoder.getLayer().getName()
                        if previous is not None and layer == previous_layer:
                            length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                            if layer in lengths:
                                lengths[layer] += length
                            if layer == "M7" and blocks:
                                over += over_blocks(previous[0], previous[1], point[0], point[1])
                        previous = point
                        previous_layer = layer
                    elif op in (decoder_ops.VIA, decoder_ops.TECH_VIA):
                        via = decoder.getTechVia() if op == decoder_ops.TECH_VIA else decoder.getVia()
                        cut = via.getBottomLayer().getUpperLayer().getName()
                        if cut in vias:
                            vias[cut] += 1
                        previous_layer = decoder.getLayer().getName()
                    op = decoder.next()

            guides = dict.fromkeys(ROUTING_LAYERS, 0)
            guide_list = net.getGuides()
            for guide in guide_list:
                box = guide.getBox()
                name = guide.getLayer().getName()
                if name in guides:
                    width, height = box.dx(), box.dy()
                    guides[name] += max(width, height) - min(width, height)

            pins = len(net.getITerms()) + len(net.getBTerms())
            row = [net.getName().replace("\\", ""), kind, str(pins), str(int(len(guide_list) > 0))]
            row += [f"{lengths[name] / dbu:.3f}" for name in ROUTING_LAYERS]
            row += [str(vias[name]) for name in CUT_LAYERS]
            row += [f"{over / dbu:.3f}"]
            row += [f"{guides[name] / dbu:.3f}" for name in ROUTING_LAYERS]
            out.write("\t".join(row) + "\n")
            written += 1
    if written == 0:
        raise InputError(f"{odb_path} has no signal or clock nets")


def run_dump(odb_path, out_path):
    if not os.path.isfile(odb_path):
        raise InputError(f"no database {odb_path}")
    command = ["openroad", "-python", "-no_init", "-exit", "-threads", "4",
               os.path.abspath(__file__), "--wires", odb_path, out_path]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(out_path):
        lines = result.stdout.splitlines()
        errors = [line for line in lines if re.search(r"error|InputError|Signal", line, re.IGNORECASE)]
        detail = "\n".join((errors or lines)[:5])
        raise InputError(f"reading {odb_path} with openroad failed (exit {result.returncode}):\n{detail}")


def read_wires(path):
    if not os.path.isfile(path):
        raise InputError(f"no per-net file {path}")
    nets = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != WIRE_FIELDS:
            raise InputError(f"{path} is not a per-net wire file of this script")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(WIRE_FIELDS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, {len(WIRE_FIELDS)} expected")
            row = dict(zip(WIRE_FIELDS, fields))
            try:
                for key in WIRE_FIELDS[2:]:
                    row[key] = float(row[key])
            except ValueError as problem:
                raise InputError(f"{path} line {number}: {problem}")
            nets[row["net"]] = row
    if not nets:
        raise InputError(f"{path} has no nets")
    return nets


# SPEF side

UNIT_SCALE = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3, "NF": 1e6}


def spef_name(token, names):
    if token.startswith("*"):
        head, colon, tail = token.partition(":")
        token = names.get(head, head) + colon + tail
    return token.replace("\\", "")


def read_spef(path):
    """Each net's capacitance (fF) and the sum of its resistors (ohm)."""
    if not os.path.isfile(path):
        raise InputError(f"no SPEF {path}")
    names = {}
    nets = {}
    r_scale = c_scale = None
    section = None
    net = None
    with open(path, errors="replace") as source:
        first = source.readline()
        if not first.startswith("*SPEF"):
            raise InputError(f"{path} does not start with *SPEF")
        for number, line in enumerate(source, 2):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "*R_UNIT":
                    r_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*C_UNIT":
                    c_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*D_NET":
                    if r_scale is None or c_scale is None:
                        raise InputError(f"{path}: no *R_UNIT or *C_UNIT before the nets")
                    net = {"total": float(words[2]) * c_scale, "ground": 0.0, "coupling": 0.0, "res": 0.0}
                    nets[spef_name(words[1], names)] = net
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net = None
                    section = None
                elif section == "*CONN":
                    continue
                elif key.startswith("*") and not key[1:].isdigit():
                    if section == "names":
                        section = None
                elif section == "names":
                    names[key] = words[1]
                elif net is None:
                    continue
                elif section == "*CAP":
                    value = float(words[-1]) * c_scale
                    if len(words) == 4:
                        net["coupling"] += value
                    else:
                        net["ground"] += value
                elif section == "*RES":
                    net["res"] += float(words[3]) * r_scale
            except (IndexError, ValueError, KeyError) as problem:
                raise InputError(f"{path} line {number}: cannot read '{line.strip()}' ({problem})")
    if not nets:
        raise InputError(f"{path} has no *D_NET")
    return nets


# fitting

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                for j in range(column, size + 1):
                    rows[i][j] -= factor * rows[column][j]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def nnls(gram, moment, iterations=200):
    """Lawson-Hanson on the normal equations (A'A, A'b)."""
    size = len(moment)
    x = [0.0] * size
    passive = set()

    def gradient(point):
        return [moment[i] - sum(gram[i][j] * point[j] for j in range(size)) for i in range(size)]

    def restricted(indices):
        order = sorted(indices)
        sub = solve([[gram[i][j] for j in order] for i in order], [moment[i] for i in order])
        if sub is None:
            return None
        result = [0.0] * size
        for i, value in zip(order, sub):
            result[i] = value
        return result

    scale = max(abs(value) for row in gram for value in row) or 1.0
    for _ in range(iterations):
        w = gradient(x)
        free = [i for i in range(size) if i not in passive and w[i] > 1e-12 * scale]
        if not free:
            break
        passive.add(max(free, key=lambda i: w[i]))
        while True:
            z = restricted(passive)
            if z is None:
                passive.discard(max(passive))
                break
            if all(z[i] > 0 for i in passive):
                x = z
                break
            steps = [x[i] / (x[i] - z[i]) for i in passive if z[i] <= 0 and x[i] - z[i] > 0]
            alpha = min(steps) if steps else 0.0
            x = [x[i] + alpha * (z[i] - x[i]) for i in range(size)]
            passive = {i for i in passive if x[i] > 1e-15}
    return x


def fit(samples, columns):
    size = len(columns)
    gram = [[0.0] * size for _ in range(size)]
    moment = [0.0] * size
    for features, target in samples:
        for i in range(size):
            if features[i] == 0.0:
                continue
            moment[i] += features[i] * target
            for j in range(size):
                gram[i][j] += features[i] * features[j]
    active = [i for i in range(size) if gram[i][i] > 0]
    reduced = nnls([[gram[i][j] for j in active] for i in active], [moment[i] for i in active])
    values = [None] * size
    for i, value in zip(active, reduced):
        values[i] = value
    return values


def quality(samples, values):
    errors = []
    total_model = total_target = 0.0
    for features, target in samples:
        model = sum(f * (v or 0.0) for f, v in zip(features, values))
        total_model += model
        total_target += target
        if target > 0:
            errors.append((model - target) / target)
    errors.sort()
    middle = errors[len(errors) // 2] if errors else 0.0
    rms = math.sqrt(sum(e * e for e in errors) / len(errors)) if errors else 0.0
    return {"nets": len(samples), "sum_ratio": total_model / total_target if total_target else 0.0,
            "median": middle, "rms": rms}


def read_stock(path):
    stock = {}
    if path is None:
        return stock
    if not os.path.isfile(path):
        raise InputError(f"no platform RC file {path}")
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    with open(path) as source:
        for line in source:
            match = pattern.search(line)
            if match:
                kind, name, resistance, capacitance = match.groups()
                stock[name] = (float(resistance), float(capacitance) if capacitance else None)
    if not stock:
        raise InputError(f"{path} has no set_layer_rc line")
    return stock


def selected(row, selection):
    if selection == "all":
        return True
    if selection == "over-block-m7":
        return row["m7_over_block"] >= 20.0
    raise InputError(f"unknown selection {selection}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database")
    source.add_argument("--wires-file", help="per-net wire figures written by --nets on an earlier run")
    parser.add_argument("--spef", required=True, help="SPEF extracted from that database")
    parser.add_argument("--output", required=True, help="Tcl file of set_layer_rc lines")
    parser.add_argument("--nets", help="keep the per-net wire figures that --odb reads here")
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/setRC.tcl"),
                        help="platform RC file, kept for layers with too little wire to fit")
    parser.add_argument("--lengths", default="routed", choices=["routed", "guides"],
                        help="fit on the routed wires and vias, or on the global route's guides")
    # The estimate sees one via per layer change and the router puts two or three
    # times as many, most at the pins; the platform's higher M2 and M3 resistance
    # carries them, so its resistance is kept unless asked otherwise.
    parser.add_argument("--resistance", default="platform", choices=["platform", "fitted"],
                        help="write the platform's wire and via resistance, or the fitted")
    parser.add_argument("--select", default="all", choices=["all", "over-block-m7"],
                        help="nets to fit: all, or those with 20 um or more of M7 over a block")
    parser.add_argument("--min-length", type=float, default=1000.0,
                        help="least length (um) of a layer over the fitted nets for it to be fitted")
    arguments = parser.parse_args()

    if arguments.odb:
        if arguments.nets:
            run_dump(arguments.odb, arguments.nets)
            wires = read_wires(arguments.nets)
        else:
            with tempfile.TemporaryDirectory() as folder:
                wires_path = os.path.join(folder, "wires.tsv")
                run_dump(arguments.odb, wires_path)
                wires = read_wires(wires_path)
    else:
        wires = read_wires(arguments.wires_file)
    extracted = read_spef(arguments.spef)
    stock = read_stock(arguments.stock)

    # nets in both, with wire
    prefix = "len_" if arguments.lengths == "routed" else "guide_"
    layers = ROUTING_LAYERS
    cuts = CUT_LAYERS if arguments.lengths == "routed" else []
    capacitance_samples = []
    resistance_samples = []
    lengths = dict.fromkeys(layers, 0.0)
    counts = dict.fromkeys(cuts, 0.0)
    matched = 0
    for name, row in wires.items():
        net = extracted.get(name)
        if net is None:
            continue
        matched += 1
        features = [row[prefix + layer] for layer in layers]
        if sum(features) <= 0 or not selected(row, arguments.select):
            continue
        for layer, value in zip(layers, features):
            lengths[layer] += value
        for cut in cuts:
            counts[cut] += row["via_" + cut]
        capacitance_samples.append((features, net["ground"] + net["coupling"]))
        resistance_samples.append((features + [row["via_" + cut] for cut in cuts], net["res"]))
    if matched < 0.9 * len(wires):
        raise InputError(f"only {matched} of {len(wires)} nets of the database are in {arguments.spef}")
    if len(capacitance_samples) < 2 * len(layers):
        raise InputError(f"{len(capacitance_samples)} nets to fit, too few")

    capacitance = fit(capacitance_samples, layers)
    resistance = fit(resistance_samples, layers + cuts)

    # Tcl, in the platform's units of kohm/um, fF/um and kohm a cut
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/fit_layer_rc.py"] + sys.argv[1:])
    lines = [f"# Generated by scripts/fit_layer_rc.py, do not edit: {command}"]
    lines.append(f"# fitted on {len(capacitance_samples)} nets ({arguments.select}, {arguments.lengths} lengths), "
                 f"resistance {arguments.resistance}")

    report_rows = []
    for index, layer in enumerate(layers):
        r_value = resistance[index]
        c_value = capacitance[index]
        base = stock.get(layer)
        enough = lengths[layer] >= arguments.min_length and r_value is not None and c_value is not None
        report_rows.append((layer, base, r_value, c_value, lengths[layer], enough))
        if base is None:
            continue
        if not enough:
            if lengths[layer] > 0:
                lines.append(f"# {layer} kept at the platform's values: {lengths[layer]:.0f} um of wire")
            continue
        # A value fitted to zero keeps the platform's, which a zero in the estimate would only hide.
        r_written = r_value / 1000.0 if r_value > 0 and arguments.resistance == "fitted" else base[0]
        c_written = c_value if c_value > 0 else (base[1] or 1e-10)
        lines.append(f"set_layer_rc -layer {layer} -resistance {r_written:.5E} -capacitance {c_written:.5E}")
    via_rows = []
    for index, cut in enumerate(cuts):
        value = resistance[len(layers) + index]
        base = stock.get(cut)
        via_rows.append((cut, base, value, counts[cut]))
        if value is None or value <= 0 or counts[cut] < 100 or arguments.resistance == "platform":
            continue
        lines.append(f"set_layer_rc -via {cut} -resistance {value / 1000.0:.5E}")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")

    # summary
    print(f"nets: {len(wires)} in the database, {matched} in the SPEF, {len(capacitance_samples)} fitted "
          f"({arguments.select}, {arguments.lengths} lengths)")
    print(f"{'layer':6} {'length um':>11} {'setRC ohm/um':>13} {'setRC fF/um':>12} {'fit ohm/um':>11} {'fit fF/um':>10}")
    for layer, base, r_value, c_value, length, enough in report_rows:
        if length == 0:
            continue
        base_r = f"{1000 * base[0]:.2f}" if base else "-"
        base_c = f"{base[1]:.4f}" if base and base[1] is not None else "-"
        fit_r = f"{r_value:.2f}" if r_value is not None else "-"
        fit_c = f"{c_value:.4f}" if c_value is not None else "-"
        note = "" if enough else "  (kept)"
        print(f"{layer:6} {length:11.0f} {base_r:>13} {base_c:>12} {fit_r:>11} {fit_c:>10}{note}")
    for cut, base, value, count in via_rows:
        if count == 0:
            continue
        base_r = f"{1000 * base[0]:.2f}" if base else "-"
        fit_r = f"{value:.2f}" if value is not None else "-"
        print(f"{cut:6} {count:9.0f} v {base_r:>13} {'':>12} {fit_r:>11}")
    for label, samples, values in (("capacitance", capacitance_samples, capacitance),
                                   ("resistance", resistance_samples, resistance)):
        figures = quality(samples, values)
        print(f"{label}: fitted/extracted summed over nets {figures['sum_ratio']:.3f}, "
              f"per-net error median {100 * figures['median']:+.1f}%, rms {100 * figures['rms']:.1f}%")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "--wires":
            dump_wires(sys.argv[2], sys.argv[3])
        else:
            main()
    except InputError as problem:
        print(f"fit_layer_rc: {problem}", file=sys.stderr)
        sys.exit(1)
