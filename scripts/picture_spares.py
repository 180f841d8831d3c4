#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

from spare_places import centre, clusters_of, fail, read_def, read_sizes

# the coverage bar: every logic cell and register has a cluster centre within this Manhattan distance
REACH_UM = 150.0

HIDDEN = r"FILLER_|ANTENNA_|macro_antenna|spare_"

CELL_COLOUR = 0xb8c8dc
MACRO_FILL = 0xe4e4e4
MACRO_FRAME = 0x505050
REACH_COLOUR = 0xf0a030
SPARE_COLOUR = 0xc81e1e
TEXT_COLOUR = 0x303030


def main():
    parser = argparse.ArgumentParser(description="picture of the spare clusters over the macros and cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=2000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, rows, components = read_def(args.def_file)
    clusters = clusters_of(components, sizes, units)
    missing = sorted({master for master, x, *_ in components.values() if x is not None and master not in sizes})
    if missing:
        fail(f"no size in the LEF files for {missing[:5]}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    die_layer = layout.layer(1, 0)
    row_layer = layout.layer(2, 0)
    cell_layer = layout.layer(3, 0)
    macro_layer = layout.layer(4, 0)
    reach_layer = layout.layer(5, 0)
    spare_layer = layout.layer(6, 0)
    text_layer = layout.layer(7, 0)
    text = db.TextGenerator.default_generator()

    top.shapes(die_layer).insert(db.Box(*die))
    for x, y, count, step in rows:
        top.shapes(row_layer).insert(db.Box(x, y, x + count * step, y + round(3.78 * units)))

    # cells of the design and the macros
    cells = 0
    for name, (master, x, y, orientation) in components.items():
        if x is None or re.match(HIDDEN, name):
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if not re.search(r"[/.]u_macro$", name):
            top.shapes(cell_layer).insert(box)
            cells += 1
            continue
        top.shapes(macro_layer).insert(box)
        match = re.search(r"u_(lb|dr|fb)_sram(\d*)", name)
        number = match.group(2) or re.search(r"\[(\d+)\]", name).group(1)
        label = text.text(f"{match.group(1)} sram {number}".upper(), layout.dbu, 40.0)
        top.shapes(text_layer).insert(label.moved(box.center() - label.bbox().center()))

    # clusters, each with the diamond of its reach and its number
    reach = round(REACH_UM * units)
    spares = 0
    for number, members in clusters.items():
        centre_x, centre_y = (round(value * units) for value in centre(members))
        diamond = db.Polygon([db.Point(centre_x - reach, centre_y), db.Point(centre_x, centre_y + reach),
                              db.Point(centre_x + reach, centre_y), db.Point(centre_x, centre_y - reach)])
        top.shapes(reach_layer).insert(db.Region(diamond) & db.Region(db.Box(*die)))
        for *_, box in members:
            top.shapes(spare_layer).insert(db.Box(*(round(value * units) for value in box)))
            spares += 1
        label = text.text(f"c{number}".upper(), layout.dbu, 24.0)
        top.shapes(text_layer).insert(label.moved(db.Vector(centre_x + round(14 * units), centre_y + round(14 * units))))

    # legend
    entries = [(f"cells of the design ({cells})", cell_layer),
               (f"spare and tie cells ({spares} in {len(clusters)} clusters)", spare_layer),
               (f"reach of a cluster ({REACH_UM:.0f} um)", reach_layer),
               ("SRAM macros", macro_layer)]
    swatch = round(45 * units)
    left = die[2] + round(80 * units)
    row = die[3]
    for words, layer in entries:
        row -= round(70 * units)
        top.shapes(layer).insert(db.Box(left, row, left + swatch, row + swatch))
        label = text.text(words.upper(), layout.dbu, 30.0)
        top.shapes(text_layer).insert(label.moved(db.Vector(left + swatch + round(20 * units), row + round(8 * units))))

    # drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    styles = {die_layer: (0xffffff, 0x000000, 0, 2), row_layer: (0xf0f0f0, 0xf0f0f0, 0, 0),
              cell_layer: (CELL_COLOUR, CELL_COLOUR, 0, 0), macro_layer: (MACRO_FILL, MACRO_FRAME, 0, 2),
              reach_layer: (REACH_COLOUR, REACH_COLOUR, 1, 1), spare_layer: (SPARE_COLOUR, SPARE_COLOUR, 0, 0),
              text_layer: (TEXT_COLOUR, TEXT_COLOUR, 0, 0)}
    view.clear_layers()
    for layer in (die_layer, row_layer, cell_layer, macro_layer, reach_layer, spare_layer, text_layer):
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.fill_color, properties.frame_color, properties.dither_pattern, properties.width = styles[layer]
        view.insert_layer(view.end_layers(), properties)
    box = top.bbox().enlarged(round(20 * units))
    view.zoom_box(box.to_dtype(layout.dbu))
    width = round(args.height * box.width() / box.height())
    view.save_image(args.out, width, args.height)
    print(f"{args.out}: {cells} cells, {spares} spare and tie cells in {len(clusters)} clusters, "
          f"{width} x {args.height} pixels")


if __name__ == "__main__":
    main()
