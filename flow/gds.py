#!/usr/bin/env python3
# GDS merge and base-layer fill

import argparse
import os
import re
import sys

import klayout.db as db

# Layers of the kit
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
NO_METAL_FILL = (160, 0)
PR_BOUNDARY = (189, 4)

# Activ and GatPoly fill tiles, um: pitch, Activ box, GatPoly bars
# A 5 um tile holds a 4.5 um Activ square (AFil.a, AFil.b) crossed by two GatPoly bars of
# 1.5 um (GFil.a, GFil.b, GFil.c). The bars run to the tile's sides, so that they merge with
# the next tile's into strips that pass every Activ square by at least 0.25 um (GFil.j). That
# gives 81% Activ and 60% GatPoly where it fits, because the cells alone leave both layers
# under their global minimum (AFil.g, GFil.g), and the front end and its guard band take none.
# The room that the large tiles leave then takes 2.5 um tiles with one bar, kept 0.8 um from
# the large ones (GFil.c).
FILL_TILES = [(5.0, [(0.25, 0.25, 4.75, 4.75)], [(0.0, 0.6, 5.0, 2.1), (0.0, 2.9, 5.0, 4.4)]),
              (2.5, [(0.25, 0.25, 2.25, 2.25)], [(0.0, 0.85, 2.5, 1.65)])]
FILL_TILE_SPACE = 0.8
# The tiles keep 1.2 um from every cell (AFil.c, AFil.d, GFil.d, GFil.e), since the cells hold
# the Activ, GatPoly, contacts and wells that the rules space the fill from.
CELL_SPACE = 1.2

# Metal fill, Metal1 to Metal5: drawing layer, fill layer
METAL_LAYERS = [((8, 0), (8, 2), (8, 22)), ((10, 0), (10, 2), (10, 22)), ((30, 0), (30, 2), (30, 22)),
                ((50, 0), (50, 2), (50, 22)), ((67, 0), (67, 2), (67, 22))]
TOP_SIGNAL_LAYER = 67
# Squares of 2 um at a 3 um pitch where there is room, then 1 um squares in the gaps between
# wires, each 0.42 um from metal and from the other squares (MFil.b, MFil.c). The 2 um
# squares fill an empty area to 44%, under the 60% and 75% maximums (Mn.k, MFil.k).
METAL_FILL_SQUARES = [(2.0, 3.0), (1.0, 1.42)]
METAL_SPACE = 0.42

parser = argparse.ArgumentParser(description="Stream the routed design with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[], help="masters with no layout")
parser.add_argument("--allow-empty", default="", help="pattern of kit cells that may stay empty")
parser.add_argument("--guard-band", type=float, default=0.0, help="um around a black box kept free of fill")
parser.add_argument("--seal-ring", type=float, default=0.0, help="um at the die edge kept for the seal ring")
parser.add_argument("--pads", default="", help="pattern of pad ring cells that take no metal fill")
parser.add_argument("--macros", nargs="*", default=[], help="macros that take metal fill only above Metal4")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def progress(text):
    print(f"gds: {text}", flush=True)


# Read the DEF with the LEF views of its cells
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
# The reader finds relative LEF paths from the DEF's folder, so they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()
progress(f"read {args.def_file}, {layout.cells()} cells")

# Note the outline of each black box, from the SIZE of its LEF view
# The cell that the reader makes from a LEF view holds only a point, not the outline, so the
# fill went inside the front end on the first frozen layout (M3Fil.c, M4Fil.c and M5Fil.c
# against its pins).
def lef_size(name):
    for path in args.lef:
        with open(path) as lef:
            inside = False
            for line in lef:
                words = line.split()
                if words[:2] == ["MACRO", name]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
                elif inside and words[:2] == ["END", name]:
                    break
    sys.exit(f"gds: no SIZE for {name} in the LEF views")


outlines = {}
for name in args.black_box:
    if not layout.has_cell(name):
        sys.exit(f"gds: no black box {name} in the DEF")
    width, height = lef_size(name)
    outlines[name] = db.DBox(0, 0, width, height).to_itype(layout.dbu)

# Empty the cells that the LEF views drew, keeping the vias that the DEF placed
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Draw each black box as its outline, and keep the kit's metal fill out of it
# With no metal or diffusion drawn, the black box is still taken as one and judged by its
# LEF pins.
for name, outline in outlines.items():
    cell = layout.cell(name)
    cell.shapes(layout.layer(*PR_BOUNDARY)).insert(outline)
    cell.shapes(layout.layer(*NO_METAL_FILL)).insert(outline)
    progress(f"black box {name} kept as its outline, {outline.width() * layout.dbu:.2f} x {outline.height() * layout.dbu:.2f} um")

# Load the layouts of the cells into their empty cells
for path in args.gds:
    layout.read(path)
    progress(f"merged {path}")

# Copy the design alone into a new layout
out = db.Layout()
out.dbu = layout.dbu
top = out.create_cell(args.top)
top.copy_tree(layout.cell(top_index))

# Fail on cells with no layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = [cell.name for cell in out.each_cell()
           if cell.is_empty() and cell.name not in args.black_box and not (allowed and allowed.match(cell.name))]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# Find the room for Activ and GatPoly fill: inside the seal ring and clear of every cell
die = top.bbox()
inner = die.enlarged(-round(args.seal_ring / out.dbu))
blocked = db.Region()
guard = round(args.guard_band / out.dbu)
space = round(CELL_SPACE / out.dbu)
for instance in top.each_inst():
    name = out.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        continue
    box = instance.bbox()
    blocked.insert(box.enlarged(guard + space) if name in args.black_box else box.enlarged(space))
room = db.Region(inner) - blocked
progress(f"room for Activ and GatPoly fill: {room.area() * out.dbu ** 2 / 1e6:.3f} mm2")

# Fill that room with tiles of Activ and GatPoly, the large ones first
margin = round(FILL_TILE_SPACE / out.dbu)
for pitch, activ_boxes, gatpoly_boxes in FILL_TILES:
    step = round(pitch / out.dbu)
    tile = out.create_cell(f"base_layer_fill_{step}")
    for box in activ_boxes:
        tile.shapes(out.layer(*ACTIV_FILL)).insert(db.DBox(*box))
    for box in gatpoly_boxes:
        tile.shapes(out.layer(*GATPOLY_FILL)).insert(db.DBox(*box))
    parts = db.Region()
    untouched = db.Region()
    top.fill_region(room, tile.cell_index(), db.Box(0, 0, step, step), db.Vector(step, 0), db.Vector(0, step),
                    db.Point(inner.left, inner.bottom), parts, db.Vector(margin, margin), untouched)
    room = parts + untouched
    tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    activ = tiles * sum(db.DBox(*box).area() for box in activ_boxes)
    progress(f"{tiles} fill tiles of {pitch} um, {activ / 1e6:.3f} mm2 of Activ")

# Find the cells that take no metal fill
# The kit's metal fill keeps 2 um between its squares and leaves the rows of cells nearly
# bare, so on the first routed layout 800 um windows over the spine and the band above the
# columns fell under the 25% minimum of every signal layer (MFil.h). The pads, the black box
# and the macros' own layers take none here, and the kit's fill covers the pads after.
pads = re.compile(args.pads) if args.pads else None
keep_out = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = out.cell(instance.cell_index).name
    if name in args.black_box:
        keep_out.insert(instance.bbox().enlarged(round(METAL_SPACE / out.dbu)))
    elif pads and pads.match(name):
        keep_out.insert(instance.bbox())
    elif name in args.macros:
        macros.insert(instance.bbox())

# Fill each signal layer with squares, the large ones first
space = round(METAL_SPACE / out.dbu)
for drawing, pin, filler in METAL_LAYERS:
    metal = db.Region(top.begin_shapes_rec(out.layer(*drawing))) + db.Region(top.begin_shapes_rec(out.layer(*pin)))
    room = db.Region(inner) - keep_out - metal.sized(space)
    if drawing[0] != TOP_SIGNAL_LAYER:
        room -= macros
    squares = 0
    for size, pitch in METAL_FILL_SQUARES:
        side = round(size / out.dbu)
        step = round(pitch / out.dbu)
        square = out.create_cell(f"metal_fill_{drawing[0]}_{side}")
        square.shapes(out.layer(*filler)).insert(db.Box(0, 0, side, side))
        parts = db.Region()
        untouched = db.Region()
        top.fill_region(room, square.cell_index(), db.Box(0, 0, side, side), db.Vector(step, 0), db.Vector(0, step),
                        db.Point(inner.left, inner.bottom), parts, db.Vector(space, space), untouched)
        room = parts + untouched
        squares += sum(instance.size() for instance in top.each_inst() if instance.cell_index == square.cell_index())
    progress(f"layer {drawing[0]}: {squares} metal fill squares")

out.write(args.output)
progress(f"wrote {args.output}")
