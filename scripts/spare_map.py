#!/usr/bin/env python3
"""Spare cluster map"""

import argparse
import csv
import math
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (16, 16, 16),
    "core": (60, 60, 60),
    "sram": (120, 170, 90),
    "front end": (200, 90, 90),
    "guard band": (110, 45, 45),
    "reach": (95, 95, 95),
    "byte": (70, 130, 230),
    "esc": (80, 200, 120),
    "pix": (240, 160, 40),
    "mixed": (220, 80, 220),
    "strip": (240, 240, 240),
}


def read_def(path):
    """Die, core rows, macros and spare cells of a DEF, in um"""
    units = None
    die = None
    rows = []
    macros = []
    spares = {}
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]) / units, float(fields[4]) / units))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master = match.group(1), match.group(2)
                    x, y = float(match.group(3)) / units, float(match.group(4)) / units
                    if name.startswith("spare_c"):
                        spares[name] = (master, x, y)
                    elif not master.startswith("sg13g2_"):
                        macros.append((name, master, x, y))
    if units is None or die is None:
        raise SystemExit("spare_map: FAIL no units or die area in " + path)
    return die, rows, macros, spares


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Spare cluster map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-list", required=True, help="the spare list of the hand-off views, with each flip-flop's domain")
    parser.add_argument("--guard-band", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--front-end", required=True)
    parser.add_argument("--pixels", type=int, default=900)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout
    die, rows, macros, spares = read_def(args.def_file)
    with open(args.spare_list) as text:
        flop_domain = {row["name"]: row["domain"] for row in csv.DictReader(text) if row["kind"] == "flop"}
    sizes = read_lef_sizes(args.lef)
    if not spares:
        sys.exit("spare_map: FAIL no spare cells in " + args.def_file)
    print(f"spare_map: {len(spares)} spare cells, {len(macros)} macros")

    # Scale the die to the picture
    scale = args.pixels / (die[2] - die[0])
    width = args.pixels
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x1, y1, x2, y2, colour):
        px1 = max(0, int((x1 - die[0]) * scale))
        px2 = min(width, max(px1 + 1, int(math.ceil((x2 - die[0]) * scale))))
        py1 = max(0, int((die[3] - y2) * scale))
        py2 = min(height, max(py1 + 1, int(math.ceil((die[3] - y1) * scale))))
        for py in range(py1, py2):
            start = (py * width + px1) * 3
            pixels[start:(py * width + px2) * 3] = bytes(colour) * (px2 - px1)

    def ring(cx, cy, radius, colour):
        steps = int(2 * math.pi * radius * scale) + 1
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            fill(cx + radius * math.cos(angle), cy + radius * math.sin(angle),
                 cx + radius * math.cos(angle), cy + radius * math.sin(angle), colour)

    # Draw the rows, the front end with its guard band and the SRAMs
    row_height = min(sizes.get("sg13g2_inv_1", (0, 3.78))[1], 3.78)
    if rows:
        fill(min(x for x, _ in rows), min(y for _, y in rows), die[2] - (min(x for x, _ in rows) - die[0]),
             max(y for _, y in rows) + row_height, COLOURS["core"])
    for name, master, x, y in macros:
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if master == args.front_end:
            band = args.guard_band
            fill(x - band, y - band, x + size_x + band, y + size_y + band, COLOURS["guard band"])
            fill(x, y, x + size_x, y + size_y, COLOURS["front end"])
        elif master.startswith("RM_"):
            fill(x, y, x + size_x, y + size_y, COLOURS["sram"])

    # Group the spares by cluster and find each cluster's box and domains
    clusters = {}
    for name, (master, x, y) in spares.items():
        cluster = re.match(r"(spare_c\d+)_", name).group(1)
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        box = clusters.setdefault(cluster, [x, y, x + size_x, y + size_y, set()])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + size_x), max(box[3], y + size_y)
        if name in flop_domain:
            box[4].add(flop_domain[name])

    # Draw each cluster's reach, then the clusters, at least 7 pixels wide
    for x1, y1, x2, y2, _ in clusters.values():
        ring((x1 + x2) / 2, (y1 + y2) / 2, args.reach, COLOURS["reach"])
    least = 3.5 / scale
    for x1, y1, x2, y2, domains in clusters.values():
        if not domains:
            colour = COLOURS["strip"]
        elif len(domains) == 1:
            colour = COLOURS.get(next(iter(domains)), COLOURS["mixed"])
        else:
            colour = COLOURS["mixed"]
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        half_x = max((x2 - x1) / 2, least)
        half_y = max((y2 - y1) / 2, least)
        fill(cx - half_x, cy - half_y, cx + half_x, cy + half_y, colour)
    write_png(args.output, width, height, pixels)
    print(f"spare_map: {len(clusters)} clusters drawn in {args.output}")


if __name__ == "__main__":
    main()
