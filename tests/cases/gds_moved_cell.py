#!/usr/bin/env python3
"""Copy of a chip's GDS with one standard cell moved by two sites, a bad input for the mask list"""
import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.input)
top = layout.top_cell()

# move the first logic cell of the top by 0.96 um
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("sg13g2_") and "fill" not in name and "decap" not in name and not name.startswith("sg13g2_IO"):
        before = inst.dcplx_trans
        inst.transform(kdb.ICplxTrans(kdb.Trans(kdb.Vector(int(round(0.96 / layout.dbu)), 0))))
        print(f"gds_moved_cell: moved {name} from {before} by 0.96 um")
        break
else:
    raise SystemExit("gds_moved_cell: no logic cell in the top cell")

layout.write(args.output)
print(f"gds_moved_cell: wrote {args.output}")
