#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def topmetal2_layers(layer_properties):
    layers = []
    for properties in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = properties.findtext("name", "")
        source = properties.findtext("source", "")
        if name.split(".")[0] == "TopMetal2" and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers.append((name, int(layer), int(datatype)))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    args = parser.parse_args()

    try:
        layers = topmetal2_layers(args.lyp)
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL topmetal2: cannot read {args.lyp}: {error}")
        return 1
    if not any(name == "TopMetal2.drawing" for name, _, _ in layers):
        print(f"FAIL topmetal2: {args.lyp} has no TopMetal2.drawing layer")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL topmetal2: cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL topmetal2: {args.gds} has no cell {args.top}")
        return 1

    # shapes of the whole hierarchy, macros and cells included
    total = 0
    for name, layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            if count <= 5:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"{name} ({layer}/{datatype}) in {layout.cell(shapes.cell_index()).name}: "
                      f"{box.to_dtype(layout.dbu)}")
            shapes.next()
        if count:
            print(f"{name} ({layer}/{datatype}): {count} shape{'s' if count > 1 else ''}")
        total += count

    if total:
        print(f"FAIL topmetal2: {total} shape{'s' if total > 1 else ''} on TopMetal2 in {args.top}")
        return 1
    print(f"PASS topmetal2: 0 shapes on TopMetal2 in {args.top}, so the TM2.bR spacing rule "
          "holds with nothing to measure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
