#!/usr/bin/env python3
"""Holds the floorplan and placed DEF files of kiruna_drs to the floorplan and scan targets."""

import argparse
import re
import sys

SIDES = [
    (r"rx_|clk_rx$|rst_rx_n$", "west"),
    (r"up_|throttle$|clk_tx$|rst_tx_n$", "east"),
    (r"fcmd_|s_axi_|clk_core$|clk_cfg$|rst_core_n$|rst_cfg_n$|scan_|test_mode$", "south"),
]
LATENCY_BUFFER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LONG_LATENCY_BUFFER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
FRAME_BUFFER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PASS_THROUGH = {"sg13g2_buf": ("A", "X"), "sg13g2_dlygate": ("A", "X"),
                "sg13g2_inv": ("A", "Y"), "sg13g2_dllrq": ("D", "Q")}
SCAN_OUT_GATE = ("sg13g2_and2", "A", "B", "X")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "driven": {}}
    text = open(path).read()
    design["unit"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = [v / design["unit"] for v in die]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count * step))
    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S).group(1)
    for entry in section("COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            place = (int(x), int(y), orient) if x is not None else None
            design["components"][name] = (master, place)
    for entry in section("PINS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match and "+ SPECIAL" not in entry:
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if layer and place:
                design["pins"][match.group(1)] = (int(place.group(1)), int(place.group(2)), layer.group(1))
            else:
                design["pins"][match.group(1)] = (-1, -1, "none")
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
            for connection in design["nets"][match.group(1)]:
                design["driven"][connection] = match.group(1)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section("SPECIALNETS")))
    return design


def bare(name):
    return name.replace("\\", "")


def core_of(design, row_height):
    """The core is the outline of the rows, which reach every edge even once cut round the macros."""
    unit = design["unit"]
    return (min(r[0] for r in design["rows"]) / unit, min(r[1] for r in design["rows"]) / unit,
            max(r[2] for r in design["rows"]) / unit,
            max(r[1] for r in design["rows"]) / unit + row_height)


def box_of(design, sizes, name):
    master, (x, y, orient) = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    unit = design["unit"]
    return (x / unit, y / unit, x / unit + width, y / unit + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def from_port(design, net, port):
    """Tells whether a net follows a port through buffers and an even number of inverters."""
    seen, inverted = set(), False
    while net and net not in seen:
        seen.add(net)
        connections = design["nets"].get(net, [])
        if ("PIN", port) in connections:
            return not inverted
        drivers = [(c, pin) for c, pin in connections
                   if (pin, design["components"].get(c, ("",))[0][:10]) in
                   (("X", "sg13g2_buf"), ("Y", "sg13g2_inv"))]
        if len(drivers) != 1:
            return False
        inverted ^= drivers[0][1] == "Y"
        net = design["driven"].get((drivers[0][0], "A"))
    return False


def trace_chain(design, start_net, flops):
    """Follows a chain from a net to scan_out through buffers, inverters, lockup latches and the
    output gate on scan_en, and gives its flip-flops in order and where it ends."""
    members, net, seen = [], start_net, set()
    while net and net not in seen:
        seen.add(net)
        sinks, ends, frontier = [], [], [net]
        while frontier:
            current = frontier.pop()
            for component, pin in design["nets"].get(current, []):
                master = design["components"].get(component, ("",))[0]
                through = next((io for prefix, io in PASS_THROUGH.items() if master.startswith(prefix)), None)
                if component == "PIN" and pin.startswith("scan_out"):
                    ends.append(pin)
                elif component in flops and pin == "SCD":
                    sinks.append(component)
                elif through and pin == through[0]:
                    frontier.append(design["driven"].get((component, through[1])))
                elif (master.startswith(SCAN_OUT_GATE[0]) and pin == SCAN_OUT_GATE[1]
                      and from_port(design, design["driven"].get((component, SCAN_OUT_GATE[2])), "scan_en")):
                    frontier.append(design["driven"].get((component, SCAN_OUT_GATE[3])))
        if ends and not sinks:
            return members, ends[0]
        if len(sinks) != 1:
            return members, f"{len(sinks)} next flip-flops"
        members.append(sinks[0])
        net = design["driven"].get((sinks[0], "Q"))
    return members, "a loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent at the floorplan")
    parser.add_argument("--placed-utilization", type=float, default=60.0, help="most percent once placed")
    parser.add_argument("--aspect", type=float, required=True, help="core height over width")
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--west-gap", type=float, required=True, help="latency buffers to the west edge")
    parser.add_argument("--east-gap", type=float, required=True, help="east column to the east edge")
    parser.add_argument("--grid", type=float, required=True, help="gcell on which the column edges lie")
    parser.add_argument("--east-corridor", type=float, required=True, help="strip west of the east column")
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--layers", nargs=2, required=True, metavar=("LOWEST", "HIGHEST"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare and tie cells")
    parser.add_argument("--macros-from", metavar="DEF",
                        help="a layout whose macros every macro must match in place and orientation")
    parser.add_argument("--long-latency", action="store_true",
                        help="the floorplan of kiruna_drs_long: derandomizers flush with the south and east "
                             "edges and the frame buffers in a column of their own above them")
    parser.add_argument("--pins-from", metavar="DEF",
                        help="a layout whose pins every pin must follow in side and order along its edge")
    parser.add_argument("--capture-reach", type=float, default=30.0,
                        help="most um from a latency-buffer read data pin to its capture register")
    args = parser.parse_args()
    if args.long_latency:
        global LATENCY_BUFFER
        LATENCY_BUFFER = LONG_LATENCY_BUFFER

    sizes = read_lef_sizes(args.lef)
    row_height = sizes["CoreSite"][1]
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # utilization and outline
    floorplan = read_def(args.floorplan)
    left, bottom, right, top = core_of(floorplan, row_height)
    core_area = (right - left) * (top - bottom)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in floorplan["components"].values())
    utilization = 100.0 * cell_area / core_area
    check(abs(utilization - args.utilization) <= 1.0,
          f"floorplan utilization {utilization:.1f}% against {args.utilization:.1f}%")
    aspect = (top - bottom) / (right - left)
    check(abs(aspect - args.aspect) <= 0.01,
          f"core {right - left:.1f} x {top - bottom:.1f} um, height over width {aspect:.3f}")

    design = read_def(args.placed)
    left, bottom, right, top = core_of(design, row_height)
    placed_area = sum(sizes[m][0] * sizes[m][1] for m, _ in design["components"].values()
                      if not m.startswith("sg13g2_fill"))
    placed = 100.0 * placed_area / core_area
    check(placed <= args.placed_utilization, f"placed utilization {placed:.1f}%")

    # macros
    macros = [n for n, (m, _) in design["components"].items() if m.startswith("RM_IHPSG13")]
    boxes = {name: box_of(design, sizes, name) for name in macros}
    for name in macros:
        master, (_, _, orient) = design["components"][name]
        box = boxes[name]
        facing = "N" if master == LATENCY_BUFFER else "FS"
        check(orient == facing, f"{bare(name)} placed {orient}, pins toward its channel as {facing}")
        if master == LATENCY_BUFFER:
            band = (box[0], box[1] - args.channel, box[2], box[1])
        else:
            band = (box[0], box[3], box[2], box[3] + args.channel)
        clear = all(not overlap(band, boxes[other]) for other in macros if other != name)
        inside = band[1] >= bottom and band[3] <= top
        check(clear and inside, f"{bare(name)} has a free {args.channel:.0f} um channel on its pin side")
    lb = [boxes[n] for n in macros if design["components"][n][0] == LATENCY_BUFFER]
    east = [boxes[n] for n in macros if design["components"][n][0] != LATENCY_BUFFER]
    west = min(b[0] for b in lb) - left
    check(all(args.west_gap <= b[0] - left < args.west_gap + args.grid for b in lb)
          and max(b[3] for b in lb) > top - row_height,
          f"latency buffers flush with the north edge, {west:.1f} um off the west edge")
    east_gap = right - max(b[2] for b in east)
    corridors = {
        "west of the latency buffers": (left, min(b[1] for b in lb) - args.channel, min(b[0] for b in lb), top),
    }
    if args.long_latency:
        dr = [boxes[n] for n in macros if design["components"][n][0] not in (LATENCY_BUFFER, FRAME_BUFFER)]
        fb = [boxes[n] for n in macros if design["components"][n][0] == FRAME_BUFFER]
        check(all(args.east_gap <= right - b[2] < args.east_gap + args.grid for b in east)
              and min(b[1] for b in dr) - bottom < 0.01,
              f"derandomizers flush with the south edge and, with the frame buffers, {east_gap:.1f} um off the east edge")
        dr_top = max(b[3] for b in dr) + args.channel
        check(min(b[1] for b in fb) >= dr_top and min(b[0] for b in fb) > max(b[2] for b in lb),
              f"frame buffers above the derandomizers' channels from y {min(b[1] for b in fb):.1f}, "
              f"clear of the latency buffers in x from {min(b[0] for b in fb):.1f}")
        corridors["west of the derandomizers"] = (min(b[0] for b in dr) - args.east_corridor, bottom,
                                                  min(b[0] for b in dr), dr_top)
        corridors["west of the frame buffers"] = (min(b[0] for b in fb) - args.east_corridor, min(b[1] for b in fb),
                                                  min(b[0] for b in fb), max(b[3] for b in fb) + args.channel)
    else:
        check(all(args.east_gap <= right - b[2] < args.east_gap + args.grid for b in east)
              and min(b[1] for b in east) - bottom < 0.01,
              f"derandomizers and frame buffers flush with the south edge, {east_gap:.1f} um off the east edge")
        corridors["west of the east column"] = (min(b[0] for b in east) - args.east_corridor, bottom,
                                                min(b[0] for b in east), max(b[3] for b in east) + args.channel)
    for where, corridor in corridors.items():
        # a cell that abuts the corridor must not count through rounding
        shrunk = (corridor[0] + 0.001, corridor[1] + 0.001, corridor[2] - 0.001, corridor[3] - 0.001)
        crowding = [name for name, (master, place) in design["components"].items()
                    if place and name not in boxes and not master.startswith("sg13g2_fill")
                    and overlap(box_of(design, sizes, name), shrunk)]
        check(not crowding, f"{len(crowding)} cells in the routing corridor {where}"
              + (f", such as {bare(crowding[0])}" if crowding else ""))
    halos = [(b[0] - args.keepout, b[1] - args.keepout, b[2] + args.keepout, b[3] + args.keepout)
             for b in boxes.values()]
    intruders = [name for name, (master, place) in design["components"].items()
                 if place and name not in boxes and not master.startswith("sg13g2_fill")
                 and any(overlap(box_of(design, sizes, name), halo) for halo in halos)]
    check(not intruders, f"{len(intruders)} cells inside the {args.keepout:.0f} um macro keep-outs")

    # macros held to an earlier layout
    if args.macros_from:
        earlier = read_def(args.macros_from)
        held = {n: c for n, c in earlier["components"].items() if c[0].startswith("RM_IHPSG13")}
        check(set(held) == set(macros),
              f"{len(macros)} macros, {len(held)} in {args.macros_from}"
              + "".join(f", {bare(n)} only in one" for n in sorted(set(held) ^ set(macros))))
        for name in sorted(set(held) & set(macros)):
            master, (x, y, orient) = design["components"][name]
            old_master, (old_x, old_y, old_orient) = held[name]
            place = (x / design["unit"], y / design["unit"])
            old_place = (old_x / earlier["unit"], old_y / earlier["unit"])
            check(master == old_master and orient == old_orient
                  and all(abs(a - b) < 0.0005 for a, b in zip(place, old_place)),
                  f"{bare(name)} at ({place[0]:.3f}, {place[1]:.3f}) {orient}, "
                  f"earlier layout ({old_place[0]:.3f}, {old_place[1]:.3f}) {old_orient}")

    # pins
    unit = design["unit"]
    die_width, die_height = design["die"][2], design["die"][3]
    lb_bottom = min(b[1] for b in lb) - args.channel
    frame = [boxes[n] for n in macros if design["components"][n][0] == FRAME_BUFFER]
    frame_span = (min(b[1] for b in frame), max(b[3] for b in frame) + args.channel)
    for pin, (x, y, layer) in sorted(design["pins"].items()):
        x, y = x / unit, y / unit
        side = ("west" if x < 1 else "east" if x > die_width - 1 else
                "south" if y < 1 else "north" if y > die_height - 1 else "inside")
        wanted = next((s for pattern, s in SIDES if re.match(pattern, pin)), None)
        ok = side == wanted and layer in SIGNAL_LAYERS
        if wanted == "west":
            ok = ok and y <= lb_bottom
        if wanted == "east":
            ok = ok and frame_span[0] <= y <= frame_span[1]
        if not ok:
            check(False, f"pin {pin} on {side} at ({x:.1f}, {y:.1f}) on {layer}, wanted {wanted}")
    check(True, f"{len(design['pins'])} pins checked by side and layer")

    # pins in the order of an earlier layout along each edge
    if args.pins_from:
        earlier = read_def(args.pins_from)

        def order(layout):
            width, height = layout["die"][2], layout["die"][3]
            edges = {}
            for pin, (x, y, layer) in layout["pins"].items():
                x, y = x / layout["unit"], y / layout["unit"]
                side = ("west" if x < 1 else "east" if x > width - 1 else
                        "south" if y < 1 else "north" if y > height - 1 else "inside")
                edges.setdefault(side, []).append((y if side in ("west", "east") else x, pin))
            return {side: [pin for _, pin in sorted(pins)] for side, pins in edges.items()}

        now, then = order(design), order(earlier)
        for side in sorted(set(now) | set(then)):
            check(now.get(side) == then.get(side),
                  f"{len(now.get(side, []))} pins on the {side} edge, {len(then.get(side, []))} in "
                  f"{args.pins_from}, in the same order" if now.get(side) == then.get(side) else
                  f"pins on the {side} edge differ from {args.pins_from} in set or order, first at "
                  + next((f"{a} against {b}" for a, b in zip(now.get(side, []), then.get(side, [])) if a != b),
                         "the end of the shorter list"))

    # capture registers at the latency buffers' read data pins
    if args.long_latency:
        far, loose = [], []
        for name in macros:
            if design["components"][name][0] != LATENCY_BUFFER:
                continue
            box = boxes[name]
            for net, connections in design["nets"].items():
                pins = [pin for component, pin in connections if component == name]
                if not any(pin.startswith("A_DOUT") for pin in pins):
                    continue
                # routed wires add coordinate pairs, and antenna diodes stand beside macro pins
                loads = [(c, pin) for c, pin in connections if c != name and c in design["components"]
                         and not design["components"][c][0].startswith("sg13g2_antenna")]
                if len(loads) != 1 or loads[0][1] != "D" or \
                        not design["components"].get(loads[0][0], ("",))[0].startswith("sg13g2_sdfrbp"):
                    loose.append(f"{bare(net)} ({len(loads)} loads)")
                    continue
                register = box_of(design, sizes, loads[0][0])
                middle = ((register[0] + register[2]) / 2, (register[1] + register[3]) / 2)
                distance = max(box[1] - middle[1], 0) + max(box[0] - middle[0], middle[0] - box[2], 0)
                if distance > args.capture_reach:
                    far.append(f"{bare(loads[0][0])} {distance:.1f} um")
        check(not loose, f"every latency-buffer read data pin drives one capture register's D pin alone"
              + (f", not {len(loose)} such as {loose[0]}" if loose else ""))
        check(not far, f"capture registers within {args.capture_reach:.0f} um below their macros"
              + (f", {len(far)} farther such as {far[0]}" if far else ""))

    # layers
    check(args.layers[0] in SIGNAL_LAYERS and args.layers[1] == "Metal5",
          f"signal routing from {args.layers[0]} to {args.layers[1]}")
    check("TopMetal2" not in design["special_layers"],
          f"supply shapes on {', '.join(sorted(design['special_layers']))}")

    # scan chains
    # spare flip-flops are counted apart, and none may be in a chain
    registers = {n for n, (m, _) in design["components"].items() if m.startswith("sg13g2_sdfrbp")}
    spares = {n for n in registers if bare(n).startswith(args.spare_prefix)}
    flops = registers - spares
    lengths, chained = [], set()
    for chain in range(args.chains):
        start = next((net for net, conns in design["nets"].items()
                      if ("PIN", f"scan_in[{chain}]") in conns), None)
        members, end = trace_chain(design, start, registers)
        lengths.append(len(members))
        chained.update(members)
        last = bare(members[-1]) if members else "-"
        check(end == f"scan_out[{chain}]" and not re.search(r"/stage_1(\[\d+\])?\$", last),
              f"chain {chain}: {len(members)} flip-flops from scan_in[{chain}] to {end}, last {last}")
    missing = sorted(flops - chained)
    held = f"{len(flops) - len(missing)} of the {len(flops)}" if missing else f"all {len(flops)}"
    check(max(lengths) - min(lengths) <= 1 and not missing,
          f"{args.chains} chains of {min(lengths)} to {max(lengths)} hold {held} flip-flops of the design"
          + (f", {len(missing)} left out, such as {bare(missing[0])}" if missing else ""))
    chained_spares = sorted(spares & chained)
    check(not chained_spares,
          f"{len(spares)} spare flip-flops ({args.spare_prefix}*), {len(chained_spares)} of them in a chain"
          + (f", such as {bare(chained_spares[0])}" if chained_spares else ""))

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
