#!/usr/bin/env python3
"""Layout picture of a placed or routed DEF: macros and blocks dark, standard cells
coloured by the first level of their hierarchy. Usage:
    layout_picture.py DEF PNG [--lef extra.lef ...] [--width 800]
"""
import argparse
import colorsys
import os
import re
import struct
import sys
import zlib


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("layout_picture: no COMPONENTS section in " + path)
    components = []
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, int(x), int(y), orient))
    return units, die, components


def colour_for(group, groups):
    if group not in groups:
        hue = (len(groups) * 0.61803) % 1.0
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.55, 0.95)
        groups[group] = (int(red * 255), int(green * 255), int(blue * 255))
    return groups[group]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs + args.lef)
    units, die, components = read_def(args.def_file)
    if not components:
        sys.exit("layout_picture: no placed components in " + args.def_file)

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = [[255] * (3 * width) for _ in range(height)]
    groups = {}
    missing = set()

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale)))
        for row in range(top, bottom):
            line = pixels[row]
            for column in range(left, right):
                line[3 * column:3 * column + 3] = colour

    # macros first, cells over them never overlap
    ordered = sorted(components, key=lambda item: sizes.get(item[1], (0, 0))[0] * sizes.get(item[1], (0, 0))[1], reverse=True)
    for name, master, x, y, orient in ordered:
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x1 = x + size_x * units
        y1 = y + size_y * units
        if master.startswith(("fake", "rfp_")):
            fill(x, y, x1, y1, (40, 50, 90))
            fill(x + 0.4 * units, y + 0.4 * units, x1 - 0.4 * units, y1 - 0.4 * units, (90, 110, 160))
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            group = name.replace("\\", "").split(".")[0].split("/")[0]
            if group.startswith("_") or "." not in name.replace("\\", "") and "/" not in name:
                colour = (170, 170, 170)
            else:
                colour = colour_for(group, groups)
            fill(x, y, x1, y1, colour)
    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))
    write_png(args.png, width, height, pixels)
    print(f"layout_picture: {len(components)} components, {len(groups)} groups, {width} x {height} -> {args.png}")


main()
