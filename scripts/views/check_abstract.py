#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py: abstract LEF against the GDS in KLayout
# ----------------------------------------------------------------------------
# Run with a Python that has the klayout module. The LEF is read through the
# kit's KLayout technology, which gives its pins, labels, obstructions and
# outline the GDS layer numbers.
import argparse
import os
import sys

import klayout.db as db

from views_common import (PARTITION, TOP, CheckError, FLOW_HOME, gds_view, lef_view, reporter,
                          require_input)

TECHNOLOGY = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyt")
TECH_LEF   = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

METALS        = {f"M{index}": layer for index, layer in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1)}
DRAWING       = 0
LABEL         = 2
OBSTRUCTION   = 3
PIN           = 251
OUTLINE       = (235, 0)
SUPPLIES      = ("VDD", "VDD_PF", "VSS")
SIDE_MARGIN   = 0.001
LISTED        = 5


def layer_index(layout, layer, datatype):
    return layout.find_layer(db.LayerInfo(layer, datatype))


def read_lef(path):
    technology = db.Technology()
    technology.load(require_input(TECHNOLOGY, "KLayout technology"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.obstructions_datatype = OBSTRUCTION
    config.lef_files = [require_input(TECH_LEF, "technology LEF")]
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CheckError(f"KLayout could not read {path}: {str(error).splitlines()[0]}")
    return layout


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"KLayout could not read {path}: {str(error).splitlines()[0]}")
    return layout


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise CheckError(f"{path} has no cell {name}")
    return cell


def labelled_shapes(layout, cell, metal):
    """Label texts and pin shapes of one metal in the cell itself, by name."""
    pins = {}
    labels = layer_index(layout, METALS[metal], LABEL)
    shapes = layer_index(layout, METALS[metal], PIN)
    if labels is None:
        return pins
    boxes = []
    if shapes is not None:
        boxes = [shape.dbox for shape in cell.shapes(shapes).each() if not shape.is_text()]
    for shape in cell.shapes(labels).each():
        if shape.is_text():
            text = shape.dtext
            point = db.DPoint(text.x, text.y)
            pins.setdefault(text.string, []).append((point, [box for box in boxes if box.contains(point)]))
    return pins


def side(box, outline):
    sides = []
    if abs(box.top - outline.top) < SIDE_MARGIN:
        sides.append("north")
    if abs(box.bottom - outline.bottom) < SIDE_MARGIN:
        sides.append("south")
    if abs(box.left - outline.left) < SIDE_MARGIN:
        sides.append("west")
    if abs(box.right - outline.right) < SIDE_MARGIN:
        sides.append("east")
    return "/".join(sides) or "inside"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(report, lef, lef_cell, gds, gds_cell):
    lef_outline = lef_cell.dbbox_per_layer(layer_index(lef, *OUTLINE))
    die = layer_index(gds, *OUTLINE)
    if die is None or gds_cell.dbbox_per_layer(die).empty():
        raise CheckError("the GDS has no die area shape on 235/0")
    gds_outline = gds_cell.dbbox_per_layer(die)
    drawn = gds_cell.dbbox()
    passed = lef_outline == gds_outline and gds_outline.contains(drawn.p1) and gds_outline.contains(drawn.p2)
    report(passed, f"outline  LEF {lef_outline}, GDS die area {gds_outline}, GDS drawing {drawn}")
    return gds_outline


def check_pins(report, lef, lef_cell, gds, gds_cell, outline):
    lef_pins = {}
    gds_pins = {}
    for metal in METALS:
        for name, shapes in labelled_shapes(lef, lef_cell, metal).items():
            lef_pins.setdefault(name, {})[metal] = shapes
        for name, shapes in labelled_shapes(gds, gds_cell, metal).items():
            gds_pins.setdefault(name, {})[metal] = shapes
    if not lef_pins:
        raise CheckError("the LEF has no pin")

    # Every signal pin has one shape, on the same metal and at the same
    # place as its GDS pin, and the GDS has no pin that the LEF lacks
    misplaced = []
    sides = {}
    for name in sorted(set(lef_pins) - set(SUPPLIES)):
        metals = lef_pins[name]
        shapes = [(metal, point, boxes) for metal, found in metals.items() for point, boxes in found]
        if len(shapes) != 1 or len(shapes[0][2]) != 1:
            misplaced.append(f"{name} has {len(shapes)} LEF pin shapes")
            continue
        metal, point, boxes = shapes[0]
        gds_shapes = gds_pins.get(name, {}).get(metal, [])
        if not any(box == boxes[0] for _, gds_boxes in gds_shapes for box in gds_boxes):
            where = ", ".join(f"{gds_metal} {gds_point}" for gds_metal, found in gds_pins.get(name, {}).items()
                              for gds_point, _ in found) or "nowhere"
            misplaced.append(f"{name} on {metal} at {boxes[0]} in the LEF, labelled at {where} in the GDS")
            continue
        key = f"{side(boxes[0], outline)} {metal}"
        sides[key] = sides.get(key, 0) + 1
    extra = sorted(set(gds_pins) - set(lef_pins))
    summary = ", ".join(f"{key} {count}" for key, count in sorted(sides.items()))
    report(not misplaced and not extra,
           f"pins     {len(set(lef_pins) - set(SUPPLIES))} signal pins in the LEF, {len(misplaced)} not matching "
           f"the GDS, {len(extra)} only in the GDS; by side and layer: {summary}"
           + "".join(f"; {text}" for text in misplaced[:LISTED])
           + (f"; only in the GDS: {', '.join(extra[:LISTED])}" if extra else ""))

    # Supply pins: the same straps, by metal, in both
    for supply in SUPPLIES:
        lef_boxes = sorted((metal, str(box)) for metal, found in lef_pins.get(supply, {}).items()
                           for _, boxes in found for box in boxes)
        gds_boxes = sorted((metal, str(box)) for metal, found in gds_pins.get(supply, {}).items()
                           for _, boxes in found for box in boxes)
        metals = sorted({metal for metal, _ in lef_boxes})
        report(bool(lef_boxes) and lef_boxes == gds_boxes,
               f"supply   {supply}: {len(lef_boxes)} LEF pin shapes on {'/'.join(metals) or 'no layer'}, "
               f"{len(gds_boxes)} in the GDS")


def check_obstructions(report, lef, lef_cell, gds, gds_cell):
    # Each metal's drawing in the GDS lies inside the LEF's obstruction and
    # pins of that metal
    uncovered = []
    for metal, layer in METALS.items():
        drawing = layer_index(gds, layer, DRAWING)
        if drawing is None or gds_cell.dbbox_per_layer(drawing).empty():
            continue
        drawn = gds_cell.dbbox_per_layer(drawing)
        covered = db.DBox()
        for datatype in (OBSTRUCTION, PIN):
            index = layer_index(lef, layer, datatype)
            if index is not None:
                covered += lef_cell.dbbox_per_layer(index)
        if covered.empty() or not (covered.contains(drawn.p1) and covered.contains(drawn.p2)):
            uncovered.append(f"{metal} drawn over {drawn}, obstructed over {covered}")
    report(not uncovered, f"blocked  metal drawn in the GDS outside the LEF obstructions: "
                          f"{len(uncovered)} of {len(METALS)} metals" + "".join(f"; {text}" for text in uncovered))


def check_partition(report, gds, partition_path):
    # The partition's layout is merged into the top's GDS as it stands in
    # its own GDS
    partition = read_gds(partition_path)
    alone = top_cell(partition, PARTITION, partition_path)
    merged = gds.cell(PARTITION)
    if merged is None or merged.is_empty():
        report(False, f"merged   the top's GDS holds no drawn cell {PARTITION}")
        return
    differing = []
    for index in partition.layer_indexes():
        info = partition.get_info(index)
        merged_index = gds.find_layer(info)
        box = alone.dbbox_per_layer(index)
        merged_box = merged.dbbox_per_layer(merged_index) if merged_index is not None else db.DBox()
        if box != merged_box:
            differing.append(f"{info} {box} alone, {merged_box} merged")
    report(not differing, f"merged   {PARTITION} in the top's GDS, {merged.dbbox()}, layers differing from its own "
                          f"GDS: {len(differing)}" + "".join(f"; {text}" for text in differing[:LISTED]))


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF of the top level against its GDS")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--lef", help="LEF to check, default the views' own")
    args = parser.parse_args()

    failures = []
    report = reporter(failures)
    try:
        lef_path = require_input(args.lef or lef_view(args.views), "LEF")
        gds_path = require_input(gds_view(args.views, TOP), "GDS")
        lef = read_lef(lef_path)
        gds = read_gds(gds_path)
        lef_cell = top_cell(lef, TOP, lef_path)
        gds_cell = top_cell(gds, TOP, gds_path)
        outline = check_outline(report, lef, lef_cell, gds, gds_cell)
        check_pins(report, lef, lef_cell, gds, gds_cell, outline)
        check_obstructions(report, lef, lef_cell, gds, gds_cell)
        check_partition(report, gds, require_input(gds_view(args.views, PARTITION), "GDS"))
    except CheckError as error:
        report(False, f"could not run: {error}")
    print(f"VIEWS-ABSTRACT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
