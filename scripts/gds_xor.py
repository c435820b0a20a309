#!/usr/bin/env python3
"""Mask list: the layers on which two GDS files of one chip differ"""
import argparse
import hashlib
import re
import sys

import klayout.db as kdb

# Layers that a metal-only change may alter: the routing metals and their vias, in every
# purpose (drawing, pin, text, fill)
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def layer_names(lyp):
    """Layer and purpose names of the kit, by GDS layer and datatype"""
    with open(lyp) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    return names


def cell_digest(layout, cell, cache):
    """Hash of a cell's own shapes and of its instances, with the child cells' hashes"""
    index = cell.cell_index()
    if index in cache:
        return cache[index]
    digest = hashlib.sha256()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = sorted(str(shape) for shape in cell.shapes(layer_index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}:".encode())
            digest.update("\n".join(shapes).encode())
    children = sorted(
        f"{cell_digest(layout, layout.cell(inst.cell_index), cache)} {inst.cplx_trans} {inst.size()}"
        for inst in cell.each_inst()
    )
    digest.update("\n".join(children).encode())
    cache[index] = digest.hexdigest()
    return cache[index]


def top_content(layout):
    """The top cell's instances, keyed by the child's digest and placement, and its layers"""
    top = layout.top_cell()
    cache = {}
    instances = {}
    for inst in top.each_inst():
        key = (cell_digest(layout, layout.cell(inst.cell_index), cache), str(inst.cplx_trans), str(inst.array_a if inst.is_regular_array() else ""),
               str(inst.array_b if inst.is_regular_array() else ""), inst.na if inst.is_regular_array() else 1,
               inst.nb if inst.is_regular_array() else 1)
        instances.setdefault(key, []).append(inst)
    return top, instances


def region(layout, top, layer_index, extra_instances):
    """Top-level shapes of one layer, with the flattened shapes of the given instances"""
    result = kdb.Region(top.shapes(layer_index))
    for inst in extra_instances:
        child = layout.cell(inst.cell_index)
        flat = kdb.Region(child.begin_shapes_rec(layer_index))
        if inst.is_regular_array():
            for i in range(inst.na):
                for j in range(inst.nb):
                    displacement = inst.a * i + inst.b * j
                    result += flat.transformed(kdb.ICplxTrans(kdb.Trans(displacement)) * inst.cplx_trans)
        else:
            result += flat.transformed(inst.cplx_trans)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"gds_xor: read {path}, top cell {layout.top_cell().name}")
    if layouts[0].dbu != layouts[1].dbu:
        print("gds_xor: FAIL the two files have different database units")
        return 1

    # pair the top cell's instances that are equal in content and place
    (top_a, inst_a), (top_b, inst_b) = (top_content(layout) for layout in layouts)
    lone_a = []
    lone_b = []
    for key in set(inst_a) | set(inst_b):
        count_a = len(inst_a.get(key, []))
        count_b = len(inst_b.get(key, []))
        if count_a > count_b:
            lone_a += inst_a[key][count_b:]
        elif count_b > count_a:
            lone_b += inst_b[key][count_a:]
    print(f"gds_xor: {sum(len(v) for v in inst_a.values())} and {sum(len(v) for v in inst_b.values())} top instances, "
          f"{len(lone_a)} and {len(lone_b)} without an equal partner")

    # XOR each layer of both files
    layers = {}
    for side, layout in enumerate(layouts):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = layer_index
    rows = []
    for (layer, datatype), (index_a, index_b) in sorted(layers.items()):
        region_a = region(layouts[0], top_a, index_a, lone_a) if index_a is not None else kdb.Region()
        region_b = region(layouts[1], top_b, index_b, lone_b) if index_b is not None else kdb.Region()
        difference = region_a ^ region_b
        if difference.is_empty():
            continue
        name = names.get((layer, datatype), "unnamed")
        area = difference.area() * layouts[0].dbu ** 2
        box = difference.bbox().to_dtype(layouts[0].dbu)
        base = name.split(".")[0] not in METAL_LAYERS
        rows.append((f"{layer}/{datatype}", name, area, box, base))

    with open(args.output, "w") as out:
        out.write(f"{'layer':8} {'name':22} {'xor_um2':>12}  {'extent (um)':40} kind\n")
        for source, name, area, box, base in rows:
            kind = "base" if base else "metal"
            out.write(f"{source:8} {name:22} {area:12.3f}  {str(box):40} {kind}\n")
    for source, name, area, box, base in rows:
        print(f"gds_xor: {name} ({source}) differs over {area:.3f} um2 within {box}")
    base_rows = [row for row in rows if row[4]]
    print(f"gds_xor: {len(rows)} layers differ, {len(base_rows)} of them outside the routing metals and vias; list in {args.output}")
    if base_rows:
        print(f"gds_xor: FAIL layers outside the routing metals and vias differ: {', '.join(row[1] for row in base_rows)}")
        return 1
    print("gds_xor: PASS only routing metals and vias differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
