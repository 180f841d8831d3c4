#!/usr/bin/env python3
import argparse
import re
import sys


def fail(reason):
    print(f"FAIL hand-off layout: {reason}")
    sys.exit(1)


def read_lef(path, dbu):
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ;").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"pins": {}, "size": None, "foreign": None, "class": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "FOREIGN" and pin is None:
                macro["foreign"] = (words[1], round(float(words[2]) * dbu), round(float(words[3]) * dbu))
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                if layer is None:
                    fail(f"{path} line {number}: a pin shape without a layer")
                box = [round(float(value) * dbu) for value in words[1:5]]
                pin["shapes"].add((layer, *box))
            elif pin is not None and key == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
                layer = None
    return macros


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        die = tuple(int(value) for value in match.groups())
    match = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not match:
        fail(f"{path} has no units, die area or pin section that this check can read")
    count = int(match.group(1))
    layer_shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unread pin entry '{' '.join(words[:6])}'")
        name = words[1]
        described = " ".join(words)
        shapes = layer_shape.findall(described)
        places = placement.findall(described)
        if len(shapes) != described.count("+ LAYER") or "POLYGON" in words or "VIA" in words:
            fail(f"{path}: pin {name} has a shape that this check cannot read")
        if len(places) != 1 or described.count("+ PORT") > 1:
            fail(f"{path}: pin {name} is not placed once, as this check expects")
        x, y, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
        if orientation != "N":
            fail(f"{path}: pin {name} has orientation {orientation}, which this check does not turn")
        direction = re.search(r"\+ DIRECTION (\S+)", described)
        use = re.search(r"\+ USE (\S+)", described)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": {(layer, int(x0) + x, int(y0) + y, int(x1) + x, int(y1) + y)
                       for layer, x0, y0, x1, y1 in shapes},
        }
    if len(pins) != count:
        fail(f"{path} declares {count} pins and lists {len(pins)}")
    return units, die, pins


def check_gds(path, top, die, dbu):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path} has the top cells {tops}, not {top} alone")
    box = layout.top_cell().bbox()
    scale = layout.dbu * dbu
    extent = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if extent != die:
        fail(f"{path} spans {extent}, the die {die}")


def main():
    parser = argparse.ArgumentParser(description="hold the abstract and the GDS to the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    dbu, die, def_pins = read_def(args.def_file)
    macros = read_lef(args.lef, dbu)
    if list(macros) != [args.top]:
        fail(f"{args.lef} holds the macros {list(macros)}, not {args.top} alone")
    macro = macros[args.top]

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    if macro["class"] != "BLOCK":
        fail(f"{args.top} is of class {macro['class']}, not BLOCK")
    if macro["size"] != (width, height):
        fail(f"the LEF size is {macro['size'][0] / dbu} by {macro['size'][1] / dbu} um, "
             f"the die {width / dbu} by {height / dbu} um")
    if macro["foreign"] != (args.top, die[0], die[1]):
        fail(f"the LEF's FOREIGN is {macro['foreign']}, not {args.top} at the die's origin")

    # pins
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        fail(f"pins of the DEF missing from the LEF {missing[:8]}, pins of the LEF not in the DEF {extra[:8]}")
    for name, pin in sorted(def_pins.items()):
        lef_pin = lef_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != pin[field]:
                fail(f"pin {name} has {field} {lef_pin[field]} in the LEF and {pin[field]} in the DEF")
        shifted = {(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                   for layer, x0, y0, x1, y1 in pin["shapes"]}
        if lef_pin["shapes"] != shifted:
            fail(f"pin {name} has {len(lef_pin['shapes'])} shapes in the LEF and {len(shifted)} in the DEF, "
                 f"and they differ: {sorted(lef_pin['shapes'] ^ shifted)[:2]}")

    if args.gds:
        check_gds(args.gds, args.top, die, dbu)

    print(f"PASS hand-off layout: {args.top} is {width / dbu} by {height / dbu} um in the LEF and the DEF, "
          f"{len(def_pins)} pins alike in name, direction and shape"
          + (", and the GDS has the same top cell and extent" if args.gds else ""))


if __name__ == "__main__":
    main()
