#!/usr/bin/env python3
"""Map of a metal-only change: its nets' wires and the spares it uses"""

import argparse
import math
import re
import sys

from spare_map import read_def, read_lef_sizes, write_png

COLOURS = {
    "background": (16, 16, 16),
    "core": (60, 60, 60),
    "sram": (120, 170, 90),
    "front end": (200, 90, 90),
    "spare": (110, 110, 110),
    "used": (255, 255, 255),
    "wires": [(240, 160, 40), (70, 160, 240), (230, 80, 200), (90, 220, 120), (240, 230, 80)],
}


def change_nets(path):
    """Nets that the change list creates, connects or moves loads onto"""
    nets = set()
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 2:
                continue
            if fields[0] == "net":
                nets.add(fields[1])
            elif fields[0] == "connect":
                nets.add(fields[3])
            elif fields[0] == "move":
                nets.add(fields[4])
    return nets


def net_segments(path, wanted):
    """Routed segments of the wanted nets, as lists of points in um"""
    units = None
    segments = {}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    start = content.find("\nNETS ")
    end = content.find("\nEND NETS", start)
    for block in content[start:end].split(";"):
        match = re.search(r"- (\S+)", block)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        name = match.group(1).replace("\\", "")
        for piece in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = x if px == "*" else float(px) / units
                y = y if py == "*" else float(py) / units
                points.append((x, y))
            if len(points) > 1:
                segments.setdefault(name, []).append(points)
    return segments


def main():
    parser = argparse.ArgumentParser(description="Map of a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change-list", required=True)
    parser.add_argument("--front-end", required=True)
    parser.add_argument("--pixels", type=int, default=900)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout and the change
    die, rows, macros, spares = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    wanted = change_nets(args.change_list)
    segments = net_segments(args.def_file, wanted)
    used = set()
    with open(args.change_list) as text:
        for line in text:
            if line.startswith("spare\t"):
                used.add(line.split("\t")[1])
    missing = sorted(wanted - set(segments))
    if missing:
        sys.exit(f"eco_map: FAIL change nets without wires in {args.def_file}: {' '.join(missing)}")
    print(f"eco_map: {len(segments)} change nets, {len(used)} used spares")

    # Scale the die to the picture
    scale = args.pixels / (die[2] - die[0])
    width = args.pixels
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(bytes(COLOURS["background"]) * (width * height))

    def fill(x1, y1, x2, y2, colour):
        px1 = max(0, int((x1 - die[0]) * scale))
        px2 = min(width, max(px1 + 1, int(math.ceil((x2 - die[0]) * scale))))
        py1 = max(0, int((die[3] - y2) * scale))
        py2 = min(height, max(py1 + 1, int(math.ceil((die[3] - y1) * scale))))
        for py in range(py1, py2):
            start = (py * width + px1) * 3
            pixels[start:(py * width + px2) * 3] = bytes(colour) * (px2 - px1)

    # Draw the core, the front end and the SRAMs
    row_height = min(sizes.get("sg13g2_inv_1", (0, 3.78))[1], 3.78)
    if rows:
        fill(min(x for x, _ in rows), min(y for _, y in rows), die[2] - (min(x for x, _ in rows) - die[0]),
             max(y for _, y in rows) + row_height, COLOURS["core"])
    for name, master, x, y in macros:
        if master in sizes and (master == args.front_end or master.startswith("RM_")):
            size_x, size_y = sizes[master]
            fill(x, y, x + size_x, y + size_y, COLOURS["front end" if master == args.front_end else "sram"])

    # Draw the change nets' wires, three pixels wide
    for index, name in enumerate(sorted(segments)):
        colour = COLOURS["wires"][index % len(COLOURS["wires"])]
        for points in segments[name]:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = 1.5 / scale
                fill(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, colour)
    # Draw every spare dim and the used ones bright, at least 5 pixels wide
    least = 2.5 / scale
    for name, (master, x, y) in spares.items():
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        half = least if name in used else 1.0 / scale
        cx, cy = x + size_x / 2, y + size_y / 2
        fill(cx - half, cy - half, cx + half, cy + half, COLOURS["used" if name in used else "spare"])

    write_png(args.output, width, height, pixels)
    print(f"eco_map: wrote {args.output}")


if __name__ == "__main__":
    main()
