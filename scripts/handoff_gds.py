#!/usr/bin/env python3
"""Writes the hand-off GDS from the final GDS without the dates of the run, and compares the
geometry of two GDS files cell by cell."""
import sys

import klayout.db as db


def fail(reason):
    print(f"FAIL hand-off GDS: {reason}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def write(source, target):
    layout = read(source)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # the library name is kept, and every date of the library and structure headers is zero
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"wrote {target} from {source} without dates, {layout.cells()} cells")


def compare(handoff, final):
    first = read(handoff)
    second = read(final)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"the database unit is {first.dbu} um in {handoff} and {second.dbu} um in {final}")
    names = [sorted(cell.name for cell in layout.top_cells()) for layout in (first, second)]
    if names[0] != names[1]:
        fail(f"the top cells are {names[0]} in {handoff} and {names[1]} in {final}")
    if first.cells() != second.cells():
        fail(f"{first.cells()} cells in {handoff} and {second.cells()} in {final}")

    # cells are matched by name and layers by number and datatype; shapes, texts and instances
    # must be equal in each cell
    difference = db.LayoutDiff()
    differences = []
    difference.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in {handoff}")
    difference.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in {final}")
    difference.on_polygon_in_a_only = lambda shape, tag: differences.append(f"polygon {shape} only in {handoff}")
    difference.on_polygon_in_b_only = lambda shape, tag: differences.append(f"polygon {shape} only in {final}")
    difference.on_box_in_a_only = lambda shape, tag: differences.append(f"box {shape} only in {handoff}")
    difference.on_box_in_b_only = lambda shape, tag: differences.append(f"box {shape} only in {final}")
    difference.on_path_in_a_only = lambda shape, tag: differences.append(f"path {shape} only in {handoff}")
    difference.on_path_in_b_only = lambda shape, tag: differences.append(f"path {shape} only in {final}")
    difference.on_text_in_a_only = lambda shape, tag: differences.append(f"text {shape} only in {handoff}")
    difference.on_text_in_b_only = lambda shape, tag: differences.append(f"text {shape} only in {final}")
    difference.on_instance_in_a_only = lambda instance, tag: differences.append(f"instance {instance} only in {handoff}")
    difference.on_instance_in_b_only = lambda instance, tag: differences.append(f"instance {instance} only in {final}")
    difference.on_layer_in_a_only = lambda layer: differences.append(f"layer {layer} only in {handoff}")
    difference.on_layer_in_b_only = lambda layer: differences.append(f"layer {layer} only in {final}")
    equal = difference.compare(first, second, db.LayoutDiff.Verbose)
    if not equal or differences:
        for line in differences[:10]:
            print(f"difference: {line}")
        fail(f"the geometry of {handoff} differs from {final} in {len(differences)} items")
    shapes = sum(first.cell(index).shapes(layer).size()
                 for index in range(first.cells()) for layer in first.layer_indexes())
    print(f"PASS hand-off GDS: {handoff} has the geometry of {final}, {first.cells()} cells and {shapes} shapes")


if len(sys.argv) != 4 or sys.argv[1] not in ("write", "compare"):
    fail("usage: handoff_gds.py write FINAL HANDOFF | compare HANDOFF FINAL")
if sys.argv[1] == "write":
    write(sys.argv[2], sys.argv[3])
else:
    compare(sys.argv[2], sys.argv[3])
