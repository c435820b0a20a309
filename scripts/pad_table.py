#!/usr/bin/env python3
# Package pin table

import argparse
import csv
import re
import sys

EDGES = ["west", "south", "east", "north"]
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"pad_table: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--pads", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--sites", type=int, required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--bondpad", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the pad list
pad_list = {}
with open(args.pads, newline="") as handle:
    for row in csv.DictReader(handle):
        site = (row["edge"], int(row["site"]))
        if site in pad_list:
            fail(f"the pad list puts two pads on {site[0]} site {site[1]}")
        pad_list[site] = row
print(f"pad_table: {len(pad_list)} pads in {args.pads}")

# Read the sizes of the pad cells and the bond pad
cells = {row["cell"] for row in pad_list.values()} | {args.bondpad}
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        if match.group(1) in cells:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
missing = cells - set(sizes)
if missing:
    fail(f"no LEF gives the size of {', '.join(sorted(missing))}")

# Read the die, the pad cells, the bond pads and the ports from the DEF
units = 1000.0
die = None
pads = []
bondpads = []
ports = {}
section = None
port_name = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END PINS"):
            break
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and match.group(2) in cells:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ROTATED:
                    width, height = height, width
                centre = (int(x) / units + width / 2, int(y) / units + height / 2)
                (bondpads if master == args.bondpad else pads).append((name, master, centre))
        elif section == "pins":
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                port_name = match.group(1)
                ports.setdefault(port_name, [])
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match and port_name:
                ports[port_name].append((int(match.group(1)) / units, int(match.group(2)) / units))
if die is None or die[0] != die[1]:
    fail(f"{args.def_file} has no square die")
print(f"pad_table: {len(pads)} pad cells, {len(bondpads)} bond pads and {len(ports)} ports in {args.def_file}")

# Find the edge and site of a point in the ring
ring_inner = (die[0] - args.sites * args.pitch) / 2
ring_outer = ring_inner + args.sites * args.pitch


def site_of(point):
    x, y = point
    distance = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    edge = min(distance, key=distance.get)
    along = {"north": x - ring_inner, "west": y - ring_inner, "south": ring_outer - x, "east": ring_outer - y}[edge]
    index = int(along // args.pitch) + 1
    if not 1 <= index <= args.sites:
        fail(f"the point ({x:.2f}, {y:.2f}) lies in no site of the {edge} edge")
    return edge, index


# Match each pad cell to its site and its bond pad
placed = {}
for name, master, centre in pads:
    site = site_of(centre)
    if site in placed:
        fail(f"{name} and {placed[site]['instance']} share {site[0]} site {site[1]}")
    placed[site] = {"instance": name, "cell": master}
for name, master, centre in bondpads:
    site = site_of(centre)
    if site not in placed:
        fail(f"bond pad {name} on {site[0]} site {site[1]} has no pad cell")
    if "bond" in placed[site]:
        fail(f"two bond pads on {site[0]} site {site[1]}")
    placed[site]["bond"] = centre

# Hold the layout to the pad list
for site, pad in sorted(placed.items()):
    listed = pad_list.get(site)
    if listed is None:
        fail(f"{pad['instance']} stands on {site[0]} site {site[1]}, which the pad list leaves empty")
    if listed["cell"] != pad["cell"]:
        fail(f"{site[0]} site {site[1]} holds a {pad['cell']}, the pad list says {listed['cell']}")
    if "bond" not in pad:
        fail(f"{pad['instance']} on {site[0]} site {site[1]} has no bond pad")
    x, y = pad["bond"]
    if not any(abs(x - px) < 0.001 and abs(y - py) < 0.001 for px, py in ports.get(listed["pin"], [])):
        fail(f"port {listed['pin']} has no terminal on the bond pad of {site[0]} site {site[1]} ({x:.3f}, {y:.3f})")
for site in pad_list:
    if site not in placed:
        fail(f"the pad list puts {pad_list[site]['pin']} on {site[0]} site {site[1]}, where the layout has no pad")
print(f"pad_table: every pad, bond pad and port agrees with {args.pads}")

# Number the package pins from the north-west corner, counter-clockwise seen from the top
# West sites count south to north, south sites east to west, east sites north to south and
# north sites west to east, so each edge's pins take its sites in falling order.
rows = []
for number, edge in enumerate(EDGES):
    for index in range(args.sites, 0, -1):
        pin = number * args.sites + args.sites + 1 - index
        pad = placed.get((edge, index))
        if pad:
            signal = pad_list[(edge, index)]["pin"]
            rows.append([pin, f"{edge} {index}", signal, pad["cell"], f"{pad['bond'][0]:.3f}", f"{pad['bond'][1]:.3f}", "yes"])
        else:
            rows.append([pin, f"{edge} {index}", "none", "none", "", "", "no"])
bonded = sum(1 for row in rows if row[6] == "yes")
print(f"pad_table: {len(rows)} package pins, {bonded} bonded")

# Collect the runs of panel pins along the ring, the RGB bits in runs and the rest alone
panel = re.compile(r"lcd_")
bus = re.compile(r"lcd_rgb\[")
runs = []
for row in rows:
    if panel.match(row[2]):
        last = runs[-1][-1] if runs else None
        if last and last[0] == row[0] - 1 and bus.match(last[2]) and bus.match(row[2]):
            runs[-1].append(row)
        else:
            runs.append([row])
pixel_clock = next(row for row in rows if row[2] == "pix_clk")
first_panel = runs[0][0]
last_panel = runs[-1][-1]
supply = {"VDD", "VSS", "IOVDD", "IOVSS"}
breaks = sorted({row[2] for row in rows if first_panel[0] < row[0] < last_panel[0] and not panel.match(row[2])})
if set(breaks) <= supply:
    broken = "broken only by supply pads"
else:
    broken = "broken by " + ", ".join(f"``{name}``" for name in breaks)


def pin_range(run):
    if len(run) == 1:
        return str(run[0][0])
    if len(run) == 2:
        return f"{run[0][0]} and {run[1][0]}"
    return f"{run[0][0]} to {run[-1][0]}"


def name_range(run):
    if len(run) == 1:
        return f"``{run[0][2]}``"
    return f"``{run[0][2]}`` to ``{run[-1][2]}``"


# Write the document
lines = [
    ".. Generated by scripts/pad_table.py from flow/pad_list.csv and the final DEF (make pad-table).",
    "",
    "Kathmandu-DSIRX package pins",
    "============================",
    "",
    f"Kathmandu-DSIRX is packaged in a 100-pin LQFP. Its die of {die[0]:g} x {die[1]:g} um has {args.sites} pad sites",
    f"of {args.pitch:g} um on each edge, {len(rows)} in all, and each site faces one package pin. {bonded} sites hold a pad and",
    f"its bond pad and are bonded. The other {len(rows) - bonded} sites hold only I/O filler, so their pins are not",
    "connected.",
    "",
    "Pin 1 is at the north-west corner of the die, at the north end of the west edge. Seen from the",
    "top, with the die's north edge toward the package's top side, the pins are numbered",
    "counter-clockwise: 1 to 25 down the west edge, 26 to 50 along the south edge from west to east,",
    "51 to 75 up the east edge and 76 to 100 along the north edge from east to west. The",
    "specification and the pad list fix only the pad sites, so this numbering is the project's own",
    "choice and must be kept in the package drawing.",
    "",
    "A site is named by its edge and its index in the pad list, which counts clockwise around",
    "the die: the north edge from west to east, the east edge from north to south, the south edge",
    "from east to west and the west edge from south to north. Bond pad centres are in um from the",
    "lower-left corner of the die, seal ring included, seen from the top.",
    "",
    "Panel outputs",
    "-------------",
    "",
    f"The panel outputs run in the connector's order from ``{first_panel[2]}`` at pin {first_panel[0]} to ``{last_panel[2]}``",
    f"at pin {last_panel[0]}, {broken}. ``pix_clk`` is at pin {pixel_clock[0]}, next to ``{last_panel[2]}``.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Pins",
    "     - Signals",
    "     - Edge",
]
for run in runs:
    edges = sorted({row[1].split()[0] for row in run}, key=EDGES.index)
    lines += [f"   * - {pin_range(run)}", f"     - {name_range(run)}", f"     - {' and '.join(edges)}"]
    following = next((row for row in rows if row[0] == run[-1][0] + 1), None)
    if following and following[2] in supply:
        gap = [row for row in rows if row[0] > run[-1][0] and row[2] in supply]
        pair = []
        for row in gap:
            if pair and row[0] != pair[-1][0] + 1:
                break
            pair.append(row)
        lines += [f"   * - {pin_range(pair)}",
                  f"     - {', '.join('``' + row[2] + '``' for row in pair)}",
                  f"     - {pair[0][1].split()[0]}"]
lines += [f"   * - {pixel_clock[0]}", f"     - ``{pixel_clock[2]}``", f"     - {pixel_clock[1].split()[0]}"]
lines += [
    "",
    "Pin table",
    "---------",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 8 14 22 26 12 12 8",
    "",
    "   * - Pin",
    "     - Site",
    "     - Signal",
    "     - Pad cell",
    "     - Bond pad x",
    "     - Bond pad y",
    "     - Bonded",
]
for row in rows:
    signal = row[2] if row[2] == "none" else f"``{row[2]}``"
    cell = row[3] if row[3] == "none" else f"``{row[3]}``"
    lines += [f"   * - {row[0]}", f"     - {row[1]}", f"     - {signal}", f"     - {cell}",
              f"     - {row[4]}", f"     - {row[5]}", f"     - {row[6]}"]
with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"pad_table: wrote {args.output}")
