#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# units by the first part of an instance name
UNITS = [
    ("receive FIFOs and control", 0x1f77b4, r"g_rx_fifo|u_rx_start|u_rx_control"),
    ("BX timer", 0xbcbd22, r"u_bx_timer"),
    ("latency buffer capture", 0xff7f0e, r"u_latency_buffer"),
    ("accept queue", 0xd62728, r"u_accept_queue"),
    ("readout and lane packers", 0x2ca02c, r"u_readout|g_lane"),
    ("occupancy predictor", 0x9467bd, r"u_occupancy_predictor"),
    ("link scheduler and uplinks", 0x8c564b, r"u_link_scheduler|g_uplink"),
    ("AXI and configuration", 0xe377c2, r"u_axi_slave|u_config_regs|u_counters"),
    ("clocks, resets and scan", 0x17becf, r"clkbuf|clk_|scan_|u_clock_mux|u_reset_sync"),
]
REPAIR = ("repair buffers", 0xa0a0a0)
MACRO_FILL = 0xe4e4e4
MACRO_FRAME = 0x505050

# cells that the picture leaves out
HIDDEN = r"FILLER_|ANTENNA_|macro_antenna"

# buffers that repair added under names of its own
REPAIR_NAMES = r"(rebuffer|load_slew|fanout|hold|input|output|max_cap|remap|split)\d+$"


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    placed = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orientation in placed.findall(section):
        components[plain(name)] = (master, int(x), int(y), orientation)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        nets.append([(plain(name), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                     if name != "PIN"])
    return units, die, components, nets


def unit_of_name(name):
    first = name.split("/")[0]
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, first):
            return index
    return None


def assign_units(components, nets, outputs):
    units = {name: unit_of_name(name) for name in components}

    # synthesis flattens the logic, so a gate without a unit takes the unit of the cells that it
    # drives, or else of the cells that drive it, one stage at a time.
    drives = collections.defaultdict(list)
    driven_by = collections.defaultdict(list)
    for net in nets:
        drivers = [name for name, pin in net
                   if name in components and pin in outputs[components[name][0]]]
        loads = [name for name, pin in net if name in components and name not in drivers]
        for driver in drivers:
            drives[driver].extend(loads)
            for load in loads:
                driven_by[load].append(driver)
    for neighbours in (drives, driven_by):
        while True:
            found = {}
            for name, unit in units.items():
                if unit is not None:
                    continue
                votes = collections.Counter(units[other] for other in neighbours[name]
                                            if units[other] is not None)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            units.update(found)
    return units


def main():
    parser = argparse.ArgumentParser(description="picture of the placed standard cells by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=2000)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    dbu_per_micron, die, components, nets = read_def(args.def_file)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"no size in the LEF files for {missing[:5]}")
    units = assign_units(components, nets, outputs)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu_per_micron
    top = layout.create_cell("units")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    repair_layer = layout.layer(4, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    text = db.TextGenerator.default_generator()

    top.shapes(die_layer).insert(db.Box(*die))
    counts = collections.Counter()
    for name, (master, x, y, orientation) in components.items():
        if re.match(HIDDEN, name):
            continue
        width, height = (round(size * dbu_per_micron) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if re.search(r"[/.]u_macro$", name):
            top.shapes(macro_layer).insert(box)
            match = re.search(r"u_(lb|dr|fb)_sram(\d*)", name)
            number = match.group(2) or re.search(r"\[(\d+)\]", name).group(1)
            label = text.text(f"{match.group(1)} sram {number}".upper(), layout.dbu, 40.0)
            top.shapes(label_layer).insert(label.moved(box.center() - label.bbox().center()))
            continue
        unit = units[name]
        if unit is None or re.match(REPAIR_NAMES, name):
            top.shapes(repair_layer).insert(box)
            counts["repair"] += 1
            counts["unassigned"] += unit is None
        else:
            top.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1

    # legend
    entries = [(f"{name} ({counts[index]} cells)", layer)
               for index, ((name, _, _), layer) in enumerate(zip(UNITS, unit_layers))]
    entries.append((f"{REPAIR[0]} ({counts['repair']} cells)", repair_layer))
    entries.append(("SRAM macros", macro_layer))
    swatch = round(45 * dbu_per_micron)
    left = die[2] + round(80 * dbu_per_micron)
    row = die[3]
    for words, layer in entries:
        row -= round(70 * dbu_per_micron)
        top.shapes(layer).insert(db.Box(left, row, left + swatch, row + swatch))
        label = text.text(words.upper(), layout.dbu, 30.0)
        top.shapes(label_layer).insert(label.moved(db.Vector(left + swatch + round(20 * dbu_per_micron),
                                                             row + round(8 * dbu_per_micron))))

    # drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    styles = {die_layer: (0xffffff, 0x000000), macro_layer: (MACRO_FILL, MACRO_FRAME),
              label_layer: (0x303030, 0x303030), repair_layer: (REPAIR[1], REPAIR[1])}
    for (_, colour, _), layer in zip(UNITS, unit_layers):
        styles[layer] = (colour, colour)
    order = [die_layer, macro_layer, repair_layer] + unit_layers + [label_layer]
    view.clear_layers()
    for layer in order:
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.fill_color, properties.frame_color = styles[layer]
        properties.dither_pattern = 0
        properties.width = 2 if layer in (die_layer, macro_layer) else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(top.bbox().enlarged(round(20 * dbu_per_micron)).to_dtype(layout.dbu))
    box = top.bbox().enlarged(round(20 * dbu_per_micron))
    width = round(args.height * box.width() / box.height())
    view.save_image(args.out, width, args.height)
    print(f"{args.out}: {len(components)} cells, {sum(counts.values())} drawn, "
          f"{counts['repair']} as repair buffers ({counts['unassigned']} of them without a unit), "
          f"{width} x {args.height} pixels")


if __name__ == "__main__":
    main()
