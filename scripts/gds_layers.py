#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only change may touch, with their drawing (0), label (1), pin (2)
# and text (25) purposes, by the names of the kit's layer properties
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
PURPOSES = ("drawing", "label", "pin", "text")
SHAPES = ("box", "polygon", "path", "text", "edge", "edge_pair")


def read_names(path):
    names = {}
    for element in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
        name = element.findtext("name")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        raise SystemExit(f"{path}: no layer names")
    return names


def allowed(name):
    layer, _, purpose = (name or "").partition(".")
    return layer in METALS + VIAS and purpose in PURPOSES


def read(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"{path}: {len(layout.top_cells())} top cells")
    return layout


def compare(before, after):
    """Shapes and instances that differ, by layer, from a cell by cell comparison."""
    shapes = collections.defaultdict(lambda: [0, 0])
    placements = collections.defaultdict(lambda: [0, 0])
    masters = collections.defaultdict(lambda: [0, 0])
    below = {}
    faults = []
    diff = db.LayoutDiff()
    current = [None]

    def layers_below(layout, side, index):
        if (side, index) not in below:
            cell = layout.cell(index)
            below[(side, index)] = [(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                                    for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
        return below[(side, index)]

    def begin_layer(info, *_):
        current[0] = (info.layer, info.datatype)

    def shape(side):
        def count(*_):
            shapes[current[0]][side] += 1
        return count

    def instance(side, layout):
        def count(array, *_):
            masters[layout.cell(array.cell_index).name][side] += array.size()
            for layer in layers_below(layout, side, array.cell_index):
                placements[layer][side] += array.size()
        return count

    def whole_layer(side):
        def count(info):
            shapes[(info.layer, info.datatype)][side] += 1
        return count

    diff.on_begin_layer = begin_layer
    for kind in SHAPES:
        setattr(diff, f"on_{kind}_in_a_only", shape(0))
        setattr(diff, f"on_{kind}_in_b_only", shape(1))
    diff.on_instance_in_a_only = instance(0, before)
    diff.on_instance_in_b_only = instance(1, after)
    diff.on_layer_in_a_only = whole_layer(0)
    diff.on_layer_in_b_only = whole_layer(1)
    diff.on_dbu_differs = lambda a, b: faults.append(f"database unit {a} against {b}")
    # Without Verbose the comparison reports no shape or instance. Meta data such as the time
    # stamps is not compared, nor are properties, which make no mask.
    diff.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties)
    return shapes, placements, masters, faults


def main():
    parser = argparse.ArgumentParser(description="Layers that differ between two GDS files of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    arguments = parser.parse_args()

    names = read_names(arguments.layers)
    before = read(arguments.before)
    after = read(arguments.after)
    # cells are matched by name, so the comparison would find nothing under two top cells of other names
    if before.top_cell().name != after.top_cell().name:
        raise SystemExit(f"top cells {before.top_cell().name} and {after.top_cell().name}")
    shapes, placements, masters, faults = compare(before, after)

    print(f"{arguments.after} against {arguments.before}\n")
    line = "{:8} {:20} {:>12} {:>12} {:>16}"
    print(line.format("layer", "name", "shapes gone", "shapes new", "instances"))
    differing = sorted(set(shapes) | set(placements))
    for layer in differing:
        name = names.get(layer)
        moved = placements[layer][0] + placements[layer][1] if layer in placements else 0
        print(line.format(f"{layer[0]}/{layer[1]}", name or "unnamed", shapes[layer][0] if layer in shapes else 0,
                          shapes[layer][1] if layer in shapes else 0, moved))
        if not allowed(name):
            faults.append(f"{layer[0]}/{layer[1]} {name or '(no name in the kit)'} differs, "
                          "which a metal-only change leaves alone")
    if not differing:
        print("no layer differs")

    if masters:
        print("\ninstances that differ, by cell")
        for master, (gone, new) in sorted(masters.items()):
            print(f"  {master:40} {gone:6} gone {new:6} new")
    print(f"\n{len(differing)} {'layer differs' if len(differing) == 1 else 'layers differ'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("GDS LAYERS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
