#!/usr/bin/env python3
"""Pin order of a routed level from its final DEF, written as reStructuredText.

Usage: python3 scripts/pin_order.py --revision NAME --def build/rfp/final.def --out doc/pin_order_NAME.rst
"""
import argparse
import re
import sys

from rst_document import write_document

EDGES = ("north", "east", "south", "west")

# DEF orientations as (x, y) maps of a shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        missing = [name for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", section)) if not found]
        raise DefError(f"{path} is not a DEF this script reads: no {', '.join(missing)} statement")
    dbu = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    pins = []
    current = None
    layer = None
    shapes = []
    for number, line in enumerate(section.group(2).splitlines(), start=1):
        text_line = line.strip()
        if not text_line:
            continue
        start = re.match(r"^- (\S+) \+ NET (\S+)(.*)$", text_line)
        if start:
            if current and not current["shapes"]:
                raise DefError(f"{path}: pin {current['name']} has no placed shape")
            attributes = start.group(3)
            direction = re.search(r"\+ DIRECTION (\w+)", attributes)
            use = re.search(r"\+ USE (\w+)", attributes)
            current = {
                "name": start.group(1),
                "direction": direction.group(1).lower() if direction else "",
                "use": use.group(1).lower() if use else "signal",
                "shapes": [],
            }
            pins.append(current)
            shapes = []
            continue
        if current is None:
            raise DefError(f"{path}: PINS line {number} comes before any pin: {text_line}")
        if text_line == "+ PORT":
            shapes = []
            continue
        shape = re.match(r"^\+ LAYER (\S+)(?: \+ \S+ \S+)? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)$", text_line)
        if shape:
            layer = shape.group(1)
            shapes.append((layer, *(int(value) for value in shape.groups()[1:])))
            continue
        place = re.match(r"^\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)\s*;$", text_line)
        if place:
            x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
            if orientation not in ORIENTATIONS:
                raise DefError(f"{path}: pin {current['name']} has orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer_name, x0, y0, x1, y1 in shapes:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                current["shapes"].append((layer_name, min(xs), min(ys), max(xs), max(ys)))
            shapes = []
            continue
        raise DefError(f"{path}: PINS line {number} not understood: {text_line}")
    if current and not current["shapes"]:
        raise DefError(f"{path}: pin {current['name']} has no placed shape")
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return design.group(1), dbu, die_box, pins


def edge_of(box, die):
    layer, x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die
    touching = [edge for edge, hit in (
        ("north", y1 == die_y1), ("east", x1 == die_x1), ("south", y0 == die_y0), ("west", x0 == die_x0)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin order of a level from its final DEF")
    parser.add_argument("--revision", required=True, help="revision name for the title, e.g. base")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        design, dbu, die, pins = read_def(args.def_file)
    except DefError as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 2

    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        for box in pin["shapes"]:
            edge = edge_of(box, die)
            if edge is None:
                print(f"pin_order: {args.def_file}: pin {pin['name']} touches no single die edge", file=sys.stderr)
                return 2
            layer, x0, y0, x1, y1 = box
            along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
            edges[edge].append((along / dbu, pin["name"], pin["direction"], layer))

    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    command = f"python3 scripts/pin_order.py --revision {args.revision} --def {args.def_file} --out {args.out}"
    title = f"Fluorspar-RFP pin order, {args.revision} revision"
    if design != "rfp":
        title += f" ({design})"
    signal_count = sum(len(entries) for entries in edges.values())
    lines = [
        f".. Generated by scripts/pin_order.py with: {command}",
        "",
        title,
        "=" * len(title),
        "",
        f"These tables list every port of ``{design}`` as placed in ``{args.def_file}``, the routed",
        f"database's DEF. The die is {width:.3f} x {height:.3f} um with its origin at the lower left",
        "corner. A position is the centre of the pin's shape along its edge, counted from the origin,",
        "so the north and south edges run from west to east and the east and west edges from south",
        "to north. Bus bits are listed one a row.",
        "",
    ]
    summary = [(edge, len(edges[edge]), ", ".join(sorted({entry[3] for entry in edges[edge]})) or "-") for edge in EDGES]
    summary.append(("all signal ports", signal_count, ""))
    lines += simple_table(("edge", "pins", "layers"), summary)
    lines.append("")

    for edge in EDGES:
        entries = sorted(edges[edge])
        if not entries:
            continue
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "-" * len(heading), ""]
        axis = "x (um)" if edge in ("north", "south") else "y (um)"
        rows = [(index, f"``{name}``", direction, layer, f"{along:.3f}")
                for index, (along, name, direction, layer) in enumerate(entries, start=1)]
        lines += simple_table(("order", "port", "direction", "layer", axis), rows)
        lines.append("")

    if supplies:
        heading = "Supply ports"
        lines += [heading, "-" * len(heading), "",
                  "The supply ports are the grid's straps and rails, not edge pins, and are listed with their shapes per layer.", ""]
        rows = []
        for pin in supplies:
            counts = {}
            for box in pin["shapes"]:
                counts[box[0]] = counts.get(box[0], 0) + 1
            rows.append((f"``{pin['name']}``", pin["use"], ", ".join(f"{layer} ({count})" for layer, count in sorted(counts.items()))))
        lines += simple_table(("port", "use", "shapes"), rows)
        lines.append("")

    write_document(args.out, lines)
    print(f"pin_order: {signal_count} signal ports and {len(supplies)} supply ports of {design} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
