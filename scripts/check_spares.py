#!/usr/bin/env python3
"""Measures the spare-cell clusters of a final kiruna_drs layout against their mix, placement and ties."""

import argparse
import collections
import csv
import math
import re
import sys

MIX = {"sg13g2_sdfrbpq_1": 2, "sg13g2_a22oi_1": 2, "sg13g2_nand2_1": 2, "sg13g2_o21ai_1": 2,
       "sg13g2_inv_1": 2, "sg13g2_nor2_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_xnor2_1": 1, "sg13g2_buf_4": 2}
DELAY_CELL = "sg13g2_dlygate4sd3_1"
TIE_CELL = "sg13g2_tielo"
TIE_PIN = "L_LO"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_BUFFER = "sg13g2_buf_4"
SHARE_LIMITS = (3.0, 4.5)
DELAY_REACH = 150.0

FILL = "sg13g2_fill"
NO_LOGIC = ("sg13g2_antenna", "sg13g2_decap", "sg13g2_tiehi", "sg13g2_tielo")
WEST_COLUMN = "RM_IHPSG13_1P_"
EAST_COLUMN = "RM_IHPSG13_2P_"
REGISTER_CLOCK_PINS = {"sg13g2_sdfrbp": "CLK", "sg13g2_dllrq": "GATE_N"}

DOMAINS = ("clk_core", "clk_rx", "clk_tx", "clk_cfg")
SCAN_CLOCK = "scan_clk"
CLOCK_THROUGH = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y"), "sg13g2_slgcp": ("CLK", "GCLK")}
CLOCK_MUX = ("sg13g2_mux2", ("A0", "A1"), "X")
CLOCK_GATE = ("sg13g2_slgcp", "GATE")

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
ROUTING = ("NEW ", "+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


class Unreadable(Exception):
    pass


def read_lef(paths):
    cells, sites = {}, {}
    for path in paths:
        macro = name = pin = site = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    name, pin = words[1], None
                    macro = cells.setdefault(name, {"size": None, "class": None, "pins": {}})
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "END" and len(words) > 1:
                    if words[1] == site:
                        site = None
                    elif words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == name:
                        macro = None
                elif key == "SIZE" and pin is None:
                    size = (float(words[1]), float(words[3]))
                    if site:
                        sites[site] = size
                    elif macro is not None:
                        macro["size"] = size
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key in ("DIRECTION", "USE") and pin:
                    macro["pins"][pin][key.lower()] = words[1]
    return cells, sites


def read_def(path):
    design = {"components": {}, "nets": {}, "clock_nets": set(), "rows": [], "blockages": []}
    declared, section, entry, ended = {}, None, [], False
    net, header, in_header = None, [], False
    component_pattern = re.compile(
        r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?")
    connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()

            # nets: connections and USE from the lines ahead of the wiring
            if section == "NETS":
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if stripped.startswith("- "):
                    net, header, in_header = stripped.split(None, 2)[1], [stripped], True
                elif net is None:
                    raise Unreadable(f"line {number} belongs to no net")
                elif in_header and stripped.startswith(("(", "+")) and not stripped.startswith(ROUTING):
                    header.append(stripped)
                else:
                    in_header = False
                if stripped.endswith(";"):
                    connections, _, attributes = " ".join(header).rstrip(";").partition(" + ")
                    design["nets"][net] = connection_pattern.findall(connections)
                    if re.search(r"\bUSE CLOCK\b", attributes):
                        design["clock_nets"].add(net)
                    net = None
                continue

            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                entry.append(stripped)
                if stripped.endswith(";"):
                    text, entry = " ".join(entry), []
                    match = component_pattern.match(text)
                    if not match:
                        raise Unreadable(f"component at line {number}: {text[:80]}")
                    name, master, x, y, orient = match.groups()
                    if x is None and re.search(r"\+ (PLACED|FIXED|COVER)\b", text):
                        raise Unreadable(f"component at line {number}: {text[:80]}")
                    place = (int(x), int(y), orient) if x is not None else None
                    design["components"][name] = (master, place)
                continue

            # placement blockages of the floorplan, partial ones too
            if section == "BLOCKAGES" and stripped.startswith("- PLACEMENT"):
                match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if not match:
                    raise Unreadable(f"blockage at line {number}: {stripped}")
                design["blockages"].append(tuple(int(v) for v in match.groups()))
                continue

            if section:
                if stripped.startswith("END " + section):
                    section = None
                continue

            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["unit"] = int(words[3])
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", stripped)
                if not match:
                    raise Unreadable(f"row at line {number}: {stripped}")
                site, x, y, count, step = match.groups()
                design["rows"].append((site, int(x), int(y), int(x) + int(count) * int(step)))
            elif words[0] in DEF_SECTIONS and (len(words) == 1 or words[-1] == ";"):
                section = words[0]
                declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            elif words[:2] == ["END", "DESIGN"]:
                ended = True

    if not ended or section:
        raise Unreadable("the file ends before END DESIGN")
    if "unit" not in design or not design["rows"]:
        raise Unreadable("no UNITS or no ROW lines")
    for key, found in (("COMPONENTS", len(design["components"])), ("NETS", len(design["nets"]))):
        if declared.get(key) != found:
            raise Unreadable(f"{key} declares {declared.get(key)} entries and {found} were read")
    return design


def bare(name):
    return name.replace("\\", "")


def prefixed(master, table):
    return next((value for prefix, value in table.items() if master.startswith(prefix)), None)


def box_of(place, size, unit):
    x, y, orient = place
    width, height = (round(v * unit) for v in size)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance_to_box(x, y, box):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def signal_pins(cells, master, direction):
    return [pin for pin, entry in sorted(cells[master]["pins"].items())
            if entry["direction"] == direction and entry["use"] not in ("POWER", "GROUND")]


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def forbidden_regions(macros, core, keepout, channel, corridor, blockages):
    west = [box for master, box in macros if master.startswith(WEST_COLUMN)]
    east = [box for master, box in macros if master.startswith(EAST_COLUMN)]
    if not west or not east:
        raise Unreadable("the latency-buffer column or the east macro column is missing")
    left, bottom, right, top = core
    east_edge = min(b[0] for b in east)
    return {
        "keep-out": [(b[0] - keepout, b[1] - keepout, b[2] + keepout, b[3] + keepout) for _, b in macros],
        "west corridor": [(left, min(b[1] for b in west) - channel, min(b[0] for b in west), top)],
        "east corridor": [(east_edge - corridor, bottom, east_edge, max(b[3] for b in east) + channel)],
        "east mouth": [(b[2] - channel, b[3], right, b[3] + channel) for b in east],
        "floorplan blockage": list(blockages),
    }


def channel_bands(macros, channel):
    """Every macro has its pins on its bottom edge, so a flipped one faces north."""
    bands = []
    for orient, box in macros:
        if orient in ("N", "FN"):
            bands.append((box[0], box[1] - channel, box[2], box[1]))
        else:
            bands.append((box[0], box[3], box[2], box[3] + channel))
    return bands


def clock_leaves(design, cells, drivers, pin_net, prefix, gates=None):
    """Gives each register clock net on a tree with the domain whose port it traces back to, and
    fills gates, where given, with the clock gates between each net and that port, nearest first."""
    components, nets = design["components"], design["nets"]
    domains = {}
    above = {} if gates is None else gates

    def trace(net, visiting):
        if net in domains:
            return domains[net]
        if net is None or net in visiting:
            return None
        visiting = visiting | {net}
        ports = [pin for component, pin in nets.get(net, []) if component == "PIN"]
        driven = drivers.get(net, [])
        found = None
        chain = ()
        if ports:
            found = next((p for p in ports if p in DOMAINS or p == SCAN_CLOCK), ports[0])
        elif len(driven) == 1:
            component, pin = driven[0]
            master = components[component][0]
            through = prefixed(master, CLOCK_THROUGH)
            if through and pin == through[1]:
                source = pin_net.get((component, through[0]))
                found = trace(source, visiting)
                chain = ((component,) if master.startswith(CLOCK_GATE[0]) else ()) + above.get(source, ())
            elif master.startswith(CLOCK_MUX[0]) and pin == CLOCK_MUX[2]:
                traced = {p: trace(pin_net.get((component, p)), visiting) for p in CLOCK_MUX[1]}
                sources = set(traced.values())
                sources.discard(SCAN_CLOCK)
                found = sources.pop() if len(sources) == 1 else None
                chain = next((above.get(pin_net.get((component, p)), ()) for p in CLOCK_MUX[1]
                              if found is not None and traced[p] == found), ())
        domains[net] = found
        above[net] = chain
        return found

    leaves, lost = [], []
    for net, connections in nets.items():
        clocked = any(component in components and not component.startswith(prefix)
                      and prefixed(components[component][0], REGISTER_CLOCK_PINS) == pin
                      for component, pin in connections)
        if not clocked:
            continue
        driven = drivers.get(net, [])
        from_buffer = len(driven) == 1 and prefixed(components[driven[0][0]][0], CLOCK_THROUGH)
        if net not in design["clock_nets"] and not from_buffer:
            continue
        domain = trace(net, frozenset())
        if domain in DOMAINS:
            sinks = sum(1 for connection in connections if connection not in driven)
            leaves.append((net, domain, sinks))
        else:
            lost.append(net)
    return leaves, lost


def read_usable(paths, scenes):
    """Gives each clock net of the tables its domain, whether it is gated, its sinks and, in each mode
    and corner, the window of its domain and the arrivals of a spare flip-flop on it, directly or
    through one buffer, at no extra wire with the delay per um of wire. Each clock tap gets its
    domain, its net and whether it lands within its domain's window in every mode and corner."""
    wanted = {"mode", "corner", "net", "domain", "kind", "gated", "sinks", "window_earliest", "window_latest",
              "direct_earliest", "buffered_earliest", "direct_latest_zero", "buffered_latest_zero",
              "latest_per_um", "direct", "tap"}
    found = collections.defaultdict(dict)
    for path in paths:
        header = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.rstrip("\n").split("\t")
                if words[0] == "mode":
                    header = {name: index for index, name in enumerate(words)}
                    if not wanted <= set(header):
                        raise Unreadable(f"{path} line {number} lacks {', '.join(sorted(wanted - set(header)))}")
                    continue
                if header is None or len(words) != len(header):
                    raise Unreadable(f"{path} line {number} does not match its header")
                row = {name: words[index] for name, index in header.items()}
                scene = f"{row['mode']}:{row['corner']}"
                tap = row["kind"] == "tap"
                if row["direct"] not in ("yes", "no") or row["gated"] not in ("yes", "no") \
                        or not row["sinks"].isdigit() or tap == (row["tap"] == "-"):
                    raise Unreadable(f"{path} line {number} has no yes or no, no sink count, or a tap "
                                     "name that does not match its kind")
                try:
                    figures = tuple(float(row[name]) for name in (
                        "window_earliest", "window_latest", "direct_earliest", "direct_latest_zero",
                        "buffered_earliest", "buffered_latest_zero", "latest_per_um"))
                except ValueError:
                    raise Unreadable(f"{path} line {number} has a figure that is not a number")
                key = ("tap", row["tap"]) if tap else ("net", row["net"])
                if key in found[scene]:
                    raise Unreadable(f"{path} line {number} repeats {row['tap'] if tap else row['net']} in {scene}")
                found[scene][key] = ((row["domain"], row["gated"] == "yes", int(row["sinks"]),
                                      row["net"] if tap else None), figures, row["direct"] == "yes")
    missing = [scene for scene in scenes if not found.get(scene)]
    if missing:
        raise Unreadable(f"no rows for {', '.join(missing)} in {', '.join(paths)}")
    keys = set().union(*(set(found[scene]) for scene in scenes))
    uneven = sorted(key for key in keys if any(key not in found[scene] for scene in scenes))
    if uneven:
        raise Unreadable(f"{plural(len(uneven), uneven[0][0])} not in every mode and corner, such as {uneven[0][1]}")
    nets, taps = {}, {}
    for key in keys:
        entries = [found[scene][key] for scene in scenes]
        fixed = entries[0][0]
        if any(entry[0] != fixed for entry in entries):
            raise Unreadable(f"{key[1]} changes its domain, gating, sinks or net between modes and corners")
        if key[0] == "tap":
            taps[key[1]] = (fixed[0], fixed[3], not fixed[1] and all(entry[2] for entry in entries))
        else:
            nets[key[1]] = (fixed[0], fixed[1], fixed[2], [entry[1] for entry in entries])
    return nets, taps


def lands(figures, wire):
    """Whether a spare flip-flop at the end of wire um lands within the window in every mode and
    corner, directly or through its buffer."""
    for earliest, latest, direct_earliest, direct_zero, buffered_earliest, buffered_zero, per_um in figures:
        if not ((direct_earliest >= earliest and direct_zero + per_um * wire <= latest)
                or (buffered_earliest >= earliest and buffered_zero + per_um * wire <= latest)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--keepout", type=float, required=True, help="um around each macro")
    parser.add_argument("--channel", type=float, required=True, help="height of a macro channel, um")
    parser.add_argument("--east-corridor", type=float, required=True, help="strip west of the east column, um")
    parser.add_argument("--radius", type=float, default=150.0, help="Manhattan reach of a cluster, um")
    parser.add_argument("--spread", type=float, default=20.0, help="cell outline to cluster centre, um")
    parser.add_argument("--long-spread", type=float, default=30.0, help="the same along the rows, um")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--csv", help="cluster table for the integration notes")
    parser.add_argument("--gated-apart", action="store_true",
                        help="count clock access to ungated leaves only and list gated leaves apart")
    parser.add_argument("--usable", nargs="+", metavar="TSV",
                        help="usable-clock tables of the layout, together holding every mode and corner; clock "
                             "access then counts only ungated nets with room that are usable in all of them, for "
                             "every domain with a register within the radius")
    parser.add_argument("--scenes", nargs="+", default=["func:slow", "func:typ", "func:fast", "shift:slow",
                                                       "shift:typ", "shift:fast"],
                        help="modes and corners that the usable-clock tables must hold")
    args = parser.parse_args()

    failed = []

    def fail(check, text):
        failed.append(f"FAIL spares {check}: {text}")

    def verdict():
        for line in failed:
            print(line)
        return 1 if failed else 0

    try:
        cells, sites = read_lef(args.lef)
        design = read_def(args.layout)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        fail("input", str(error))
        return verdict()
    usable = None
    if args.usable:
        try:
            usable, taps = read_usable(args.usable, args.scenes)
        except (OSError, Unreadable) as error:
            fail("usable clocks", str(error))
            return verdict()
    unit = design["unit"]
    components, nets = design["components"], design["nets"]

    # masters, sites and placement
    missing = sorted({m for m, _ in components.values() if not cells.get(m, {}).get("size")}
                     | ({row[0] for row in design["rows"]} - set(sites)))
    if missing:
        fail("input", f"{plural(len(missing), 'master or site')} not in the LEF files, such as {missing[0]}")
    unplaced = sorted(n for n, (m, place) in components.items() if place is None and not m.startswith(FILL))
    if unplaced:
        fail("input", f"{plural(len(unplaced), 'cell')} not placed, such as {bare(unplaced[0])}")
    if failed:
        return verdict()

    # nets by pin, drivers by the LEF directions
    pin_net, drivers = {}, {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component == "PIN":
                continue
            entry = cells[components[component][0]]["pins"].get(pin) if component in components else None
            if entry is None:
                fail("input", f"net {bare(net)} names {bare(component)} {pin}, which the DEF and LEF lack")
                return verdict()
            if entry["direction"] == "OUTPUT":
                drivers.setdefault(net, []).append((component, pin))

    # core, macros and regions
    row_height = round(max(sites[row[0]][1] for row in design["rows"]) * unit)
    core = (min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[3] for row in design["rows"]), max(row[2] for row in design["rows"]) + row_height)
    boxes = {name: box_of(place, cells[master]["size"], unit)
             for name, (master, place) in components.items() if place}
    macros = [name for name, (master, _) in components.items() if cells[master]["class"] == "BLOCK"]
    try:
        regions = forbidden_regions([(components[n][0], boxes[n]) for n in macros], core,
                                    round(args.keepout * unit), round(args.channel * unit),
                                    round(args.east_corridor * unit), design["blockages"])
    except Unreadable as error:
        fail("input", str(error))
        return verdict()
    bands = channel_bands([(components[n][1][2], boxes[n]) for n in macros], round(args.channel * unit))

    # cells by kind
    cluster_pattern = re.compile(rf"^{re.escape(args.prefix)}c(\d+)_")
    clusters = collections.defaultdict(list)
    strays, logic, registers = [], [], []
    standard_area = spare_area = 0.0
    for name, (master, _) in components.items():
        if cells[master]["class"] == "BLOCK" or master.startswith(FILL):
            continue
        area = cells[master]["size"][0] * cells[master]["size"][1]
        standard_area += area
        if name.startswith(args.prefix):
            spare_area += area
            match = cluster_pattern.match(name)
            if match:
                clusters[match.group(1)].append(name)
            else:
                strays.append(name)
        elif not master.startswith(NO_LOGIC):
            logic.append(name)
            if prefixed(master, REGISTER_CLOCK_PINS):
                registers.append(name)
    share = 100.0 * spare_area / standard_area
    print(f"standard cells without fill {standard_area:,.1f} um2, spares and their ties {spare_area:,.1f} um2 "
          f"({share:.2f}%)")
    if strays:
        fail("names", f"{plural(len(strays), 'cell')} named {args.prefix} without a cluster index, "
             f"such as {bare(strays[0])}")
    if not clusters:
        fail("clusters", f"no instance is named {args.prefix}c<NN>_ in {args.layout}")
        return verdict()
    if not logic or not registers:
        fail("input", "no logic cells or no registers")
        return verdict()
    order = sorted(clusters, key=int)
    cluster_of = {name: key for key in order for name in clusters[key]}

    # centre and spread of each cluster
    summary = {}
    for key in order:
        members = clusters[key]
        x = (min(boxes[n][0] for n in members) + max(boxes[n][2] for n in members)) / 2
        y = (min(boxes[n][1] for n in members) + max(boxes[n][3] for n in members)) / 2
        summary[key] = {
            "x": x, "y": y,
            "spread": (max(max(abs(boxes[n][0] - x), abs(boxes[n][2] - x)) for n in members),
                       max(max(abs(boxes[n][1] - y), abs(boxes[n][3] - y)) for n in members)),
            "reach": min(distance_to_box(x, y, band) for band in bands),
            "types": collections.Counter(components[n][0] for n in members),
        }

    # where the free sites near a point are too few, a cluster may reach further along the rows
    wide = sorted((max(s["spread"]), k) for k, s in summary.items()
                  if s["spread"][1] > args.spread * unit or s["spread"][0] > args.long_spread * unit)
    if wide:
        fail("spread", f"{plural(len(wide), 'cluster')} wider than {args.spread:g} um from the centre "
             f"({args.long_spread:g} um along the rows), widest c{wide[-1][1]} at {wide[-1][0] / unit:.1f} um")
    long = sorted(k for k, s in summary.items() if s["spread"][0] > args.spread * unit)
    print(f"{plural(len(long), 'cluster')} over {args.spread:g} um along the rows"
          + (f": {', '.join('c' + k for k in long)}" if long else ""))

    # mix and area share
    wanted_total, placed_total = collections.Counter(), collections.Counter()
    per_cluster = collections.defaultdict(list)
    differing = []
    for key in order:
        types = summary[key]["types"]
        wanted = collections.Counter(MIX)
        # the stage chooses the mix at the cluster's point, which the centre can miss by the spread
        reach = summary[key]["reach"]
        if abs(reach - DELAY_REACH * unit) <= args.spread * unit:
            wanted[DELAY_CELL] = types[DELAY_CELL]
        else:
            wanted[DELAY_CELL] = 1 if reach < DELAY_REACH * unit else 0
        tied = sum(count * len(signal_pins(cells, m, "INPUT")) for m, count in types.items() if m != TIE_CELL)
        wanted[TIE_CELL] = math.ceil(tied / args.fanout)
        wanted_total.update(wanted)
        placed_total.update(types)
        for master in set(wanted) | set(types):
            per_cluster[master].append(types[master])
        differences = [f"{types[m]} of {wanted[m]} {m}" for m in sorted(set(wanted) | set(types))
                       if types[m] != wanted[m]]
        if differences:
            differing.append(f"c{key} has {', '.join(differences)}")
    if differing:
        fail("mix", f"{plural(len(differing), 'cluster')} off the mix, first {differing[0]}")
    low, high = SHARE_LIMITS
    if not low <= share <= high:
        fail("area", f"spares take {share:.2f}% of {standard_area:,.1f} um2, outside {low}% to {high}%")

    # keep-outs, corridors and channel mouths
    for where, areas in regions.items():
        inside = [n for key in order for n in clusters[key] if any(overlap(boxes[n], a) for a in areas)]
        if inside:
            fail(where, f"{plural(len(inside), 'spare')} inside, such as {inside[0]} of "
                 f"c{cluster_of[inside[0]]}")

    # reach of the clusters
    limit = args.radius * unit
    centres = [(summary[k]["x"], summary[k]["y"], k) for k in order]
    nearest_logic = {k: (math.inf, None) for k in order}
    reach = {}
    for name in logic:
        x, y = centre(boxes[name])
        best, best_key = math.inf, None
        for cx, cy, key in centres:
            distance = abs(cx - x) + abs(cy - y)
            if distance < best:
                best, best_key = distance, key
            if distance < nearest_logic[key][0]:
                nearest_logic[key] = (distance, name)
        reach[name] = (best, best_key)
    farthest = {}
    for kind, names in (("logic cell", logic), ("register", registers)):
        worst = max(names, key=lambda n: reach[n][0])
        farthest[kind] = worst
        beyond = sum(1 for n in names if reach[n][0] > limit)
        if beyond:
            fail("coverage", f"{plural(beyond, kind)} beyond {args.radius:g} um of a cluster centre, "
                 f"{bare(worst)} {reach[worst][0] / unit:.1f} um from c{reach[worst][1]}")
    lonely = [k for k in order if nearest_logic[k][0] > limit]
    if lonely:
        distance, name = nearest_logic[lonely[0]]
        fail("coverage", f"{plural(len(lonely), 'cluster')} with no logic within {args.radius:g} um, "
             f"c{lonely[0]} nearest {bare(name)} at {distance / unit:.1f} um")

    # ties, open outputs and scan
    tie_nets = {}
    for name, key in cluster_of.items():
        if components[name][0] == TIE_CELL and (name, TIE_PIN) in pin_net:
            tie_nets[pin_net[(name, TIE_PIN)]] = key
    tie_faults, connected, chained = [], [], []
    for net, key in sorted(tie_nets.items()):
        driven = drivers.get(net, [])
        loads = [c for c, p in nets[net] if (c, p) not in driven]
        strangers = [c for c in loads if cluster_of.get(c) != key]
        if len(driven) != 1:
            tie_faults.append(f"tie net {bare(net)} has {plural(len(driven), 'driver')}")
        if len(loads) > args.fanout:
            tie_faults.append(f"tie net {bare(net)} has {len(loads)} loads, over {args.fanout}")
        if strangers:
            tie_faults.append(f"tie net {bare(net)} of c{key} reaches {bare(strangers[0])}")
        if not net.startswith(f"{args.prefix}c{key}_low_"):
            tie_faults.append(f"tie net {bare(net)} of c{key} is not named {args.prefix}c{key}_low_<k>")
    for name, key in sorted(cluster_of.items()):
        master = components[name][0]
        if master == TIE_CELL:
            continue
        for pin in signal_pins(cells, master, "INPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                tie_faults.append(f"{name} {pin} is on no net")
            elif tie_nets.get(net) != key:
                tie_faults.append(f"{name} {pin} is on {bare(net)}, not a tie net of c{key}")
                if master == SPARE_FLOP and pin == "SCD":
                    chained.append(f"{name} SCD on {bare(net)}")
        for pin in signal_pins(cells, master, "OUTPUT"):
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                connected.append(f"{name} {pin} on {bare(net)}")
    if tie_faults:
        fail("ties", f"{plural(len(tie_faults), 'fault')}, {tie_faults[0]}")
    if connected:
        fail("outputs", f"{plural(len(connected), 'spare output')} connected, {connected[0]}")
    if chained:
        fail("scan", f"{plural(len(chained), 'spare flip-flop')} in a scan chain, {chained[0]}")

    # clock leaves with room
    limit_access = args.radius * unit
    gates = {} if args.gated_apart else None
    leaves, lost = clock_leaves(design, cells, drivers, pin_net, args.prefix, gates)
    if lost:
        fail("clock leaves", f"{plural(len(lost), 'leaf net')} without a clock port, such as {bare(lost[0])}")
    counted = collections.Counter(domain for _, domain, _ in leaves)
    for domain in DOMAINS:
        if not counted[domain]:
            fail("clock leaves", f"no leaf net traces to {domain}")
    open_points = collections.defaultdict(list)
    for net, domain, sinks in leaves:
        if sinks < args.fanout and not (gates and gates.get(net)):
            open_points[domain] += [centre(boxes[c]) for c, _ in nets[net] if c in boxes]
    for key in order:
        x, y = summary[key]["x"], summary[key]["y"]
        summary[key]["access"] = {
            domain: min((abs(px - x) + abs(py - y) for px, py in open_points[domain]), default=None)
            for domain in DOMAINS}

    # usable clock nets and clock taps
    # a spare flip-flop can take a net only where it lands within its domain's window in every mode
    # and corner, and where the net has room. the extra wire runs from the net's nearest pin to the
    # farthest spare flip-flop or buffer of the cluster, and the distance shown is the cluster
    # centre's. a clock tap within the radius serves a cluster without a usable net, since a fix
    # takes the tap itself. only the domains with a register within the radius of a cluster count
    # for it, and the table shows these figures in place of the leaves' above.
    if usable is not None:
        strangers = sorted(net for net in usable if net not in nets)
        leaf_nets = {net for net, _, _ in leaves}
        unlisted = sorted(leaf_nets - set(usable))
        if strangers:
            fail("usable clocks", f"{plural(len(strangers), 'net')} of the tables not in {args.layout}, "
                 f"such as {bare(strangers[0])}")
        if unlisted:
            fail("usable clocks", f"{plural(len(unlisted), 'clock leaf net')} of the layout not in the tables, "
                 f"such as {bare(unlisted[0])}")
        lost_taps = sorted(tap for tap, (_, net, _) in taps.items()
                           if tap not in boxes or (tap, "CLK") not in pin_net or bare(pin_net[(tap, "CLK")]) != net)
        if lost_taps:
            fail("usable clocks", f"{plural(len(lost_taps), 'clock tap')} of the tables not in {args.layout} "
                 f"on the net they name, such as {bare(lost_taps[0])}")
        if failed:
            return verdict()
        candidates = collections.defaultdict(list)
        usable_count = collections.Counter()
        for net, (domain, gated, sinks, figures) in usable.items():
            if not gated and sinks < args.fanout and lands(figures, 0.0):
                usable_count[domain] += 1
                candidates[domain].append(([centre(boxes[c]) for c, _ in nets[net] if c in boxes], figures))
        tap_points = collections.defaultdict(list)
        for tap, (domain, _, fits) in taps.items():
            if fits:
                tap_points[domain].append(centre(boxes[tap]))
        domain_registers = collections.defaultdict(list)
        for net, domain, _ in leaves:
            domain_registers[domain] += [centre(boxes[c]) for c, p in nets[net] if c in boxes
                                         and not c.startswith(args.prefix)
                                         and prefixed(components[c][0], REGISTER_CLOCK_PINS) == p]

        def nearest(points, x, y):
            return min(abs(px - x) + abs(py - y) for px, py in points)

        far = []
        served = collections.defaultdict(collections.Counter)
        farthest_served = collections.defaultdict(dict)
        for key in order:
            x, y = summary[key]["x"], summary[key]["y"]
            ends = [centre(boxes[c]) for c in clusters[key] if components[c][0] in (SPARE_FLOP, SPARE_BUFFER)]
            needed = [d for d in DOMAINS if any(abs(px - x) + abs(py - y) <= limit_access
                                                for px, py in domain_registers[d])]
            summary[key]["needed"] = needed
            summary[key]["usable"] = dict.fromkeys(DOMAINS)
            summary[key]["by tap"] = set()
            for domain in needed:
                by_net = None
                for pins, figures in candidates[domain]:
                    distance = nearest(pins, x, y)
                    if distance > limit_access or (by_net is not None and distance >= by_net):
                        continue
                    wire = max((nearest(pins, ex, ey) for ex, ey in ends), default=distance)
                    if wire <= limit_access and lands(figures, wire / unit):
                        by_net = distance
                by_tap = nearest(tap_points[domain], x, y) if tap_points[domain] else None
                if by_net is not None:
                    summary[key]["usable"][domain] = by_net
                    served[domain]["net"] += 1
                    kind = "net"
                elif by_tap is not None and by_tap <= limit_access:
                    summary[key]["usable"][domain] = by_tap
                    summary[key]["by tap"].add(domain)
                    served[domain]["tap"] += 1
                    kind = "tap"
                else:
                    summary[key]["usable"][domain] = by_tap
                    far.append((math.inf if by_tap is None else by_tap, key, domain))
                    continue
                distance = summary[key]["usable"][domain]
                if distance > farthest_served[domain].get(kind, (-1, None))[0]:
                    farthest_served[domain][kind] = (distance, key)
        if far:
            distance, key, domain = max(far)
            fail("clock access", f"{plural(len({k for _, k, _ in far}), 'cluster')} farther than "
                 f"{args.radius:g} um from a usable net or clock tap of a domain with a register within "
                 f"{args.radius:g} um ({len(far)} of {sum(len(summary[k]['needed']) for k in order)} cluster "
                 f"domains), farthest c{key} "
                 + (f"{domain} {distance / unit:.1f} um from a tap" if distance < math.inf
                    else f"{domain} without any usable net or tap"))

    # gated leaves with room
    # a spare flip-flop on a gated leaf loads only while that gate is open, so these leaves are
    # kept out of the access figures above and listed with the gate nearest the leaf and its enable
    if gates is not None:
        enables, gated_points, every_point = {}, [], collections.defaultdict(list)
        for net, domain, sinks in leaves:
            chain = gates.get(net, ())
            for gate in chain:
                enable = pin_net.get((gate, CLOCK_GATE[1]))
                enables[gate] = enable if enable is not None and len(nets[enable]) > 1 else None
            if sinks < args.fanout:
                points = [centre(boxes[c]) for c, _ in nets[net] if c in boxes]
                every_point[domain] += points
                if chain:
                    gated_points += [(px, py, domain, net, chain) for px, py in points]
        open_gates = sorted(gate for gate, enable in enables.items() if enable is None)
        if open_gates:
            fail("clock gates", f"{plural(len(open_gates), 'clock gate')} without an enable net on "
                 f"{CLOCK_GATE[1]}, such as {bare(open_gates[0])}")
        nested = sorted({chain[1] for _, _, _, _, chain in gated_points if len(chain) > 1})
        for key in order:
            x, y = summary[key]["x"], summary[key]["y"]
            summary[key]["gated"] = min(((abs(px - x) + abs(py - y), domain, net, chain[0])
                                         for px, py, domain, net, chain in gated_points), default=None)
            summary[key]["lost"] = {
                domain: summary[key]["access"][domain] is None or any(
                    abs(px - x) + abs(py - y) < summary[key]["access"][domain] for px, py in every_point[domain])
                for domain in DOMAINS if every_point[domain]}

    # cluster table
    print()
    print(f"{'cluster':8} {'x':>7} {'y':>7} {'spread x':>8} {'spread y':>8} {'cells':>5} {'delay':>5}  "
          + " ".join(f"{d:>8}" for d in DOMAINS)
          + (f" {'gated':>8} {'domain':8} gate and enable" if gates is not None else ""))
    rows = []
    for key in order:
        entry = summary[key]
        shown = entry["access"] if usable is None else entry["usable"]
        access = ["" if shown[d] is None else f"{shown[d] / unit:.1f}" for d in DOMAINS]
        if usable is not None:
            access = [a if a or d not in entry["needed"] else "none" for a, d in zip(access, DOMAINS)]
        rows.append([f"c{key}", f"{entry['x'] / unit:.1f}", f"{entry['y'] / unit:.1f}",
                     f"{max(entry['spread']) / unit:.1f}", len(clusters[key]),
                     "yes" if entry["types"][DELAY_CELL] else "no"] + access)
        marked = access if usable is None else [
            a + " t" if a and d in entry["by tap"] else a for a, d in zip(access, DOMAINS)]
        line = (f"{rows[-1][0]:8} {rows[-1][1]:>7} {rows[-1][2]:>7} {entry['spread'][0] / unit:8.1f} "
                f"{entry['spread'][1] / unit:8.1f} {rows[-1][4]:5} {rows[-1][5]:>5}  "
                + " ".join(f"{a or ('-' if usable is not None else 'none'):>8}" for a in marked))
        if gates is not None:
            gated = entry["gated"]
            apart = ["", "", "", ""] if gated is None else [
                f"{gated[0] / unit:.1f}", gated[1], bare(gated[3]), bare(enables[gated[3]] or "")]
            rows[-1] += apart
            line += f" {apart[0] or 'none':>8} {apart[1]:8} {apart[2]} {apart[3]}".rstrip()
        print(line)
    if args.csv:
        try:
            with open(args.csv, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["cluster", "centre_x_um", "centre_y_um", "spread_um", "cells", "delay_cell"]
                                + [f"{d}_{'usable' if usable is not None else 'leaf'}_um" for d in DOMAINS]
                                + (["gated_leaf_um", "gated_domain", "gate", "enable"] if gates is not None else []))
                writer.writerows(rows)
        except OSError as error:
            fail("table", str(error))

    # types and figures
    print()
    print(f"{'type':22} {'mix':>8} {'placed per cluster':>18} {'wanted':>7} {'placed':>7}")
    for master in sorted(set(wanted_total) | set(placed_total)):
        mix = {DELAY_CELL: "0 or 1", TIE_CELL: f"inputs/{args.fanout}"}.get(master, str(MIX.get(master, 0)))
        counts = per_cluster[master]
        print(f"{master:22} {mix:>8} {f'{min(counts)} to {max(counts)}':>18} {wanted_total[master]:7} "
              f"{placed_total[master]:7}")
    print()
    for domain in DOMAINS:
        distances = [summary[k]["access"][domain] for k in order if summary[k]["access"][domain] is not None]
        if gates is None:
            with_room = sum(1 for _, d, sinks in leaves if d == domain and sinks < args.fanout)
            print(f"{domain}: {plural(counted[domain], 'leaf net')}, {with_room} under {args.fanout} sinks, "
                  "farthest from a cluster " + (f"{max(distances) / unit:.1f} um" if distances else "none"))
            continue
        gated = [(net, sinks) for net, d, sinks in leaves if d == domain and gates.get(net)]
        behind = {gates[net][0] for net, _ in gated}
        free = sum(1 for net, d, sinks in leaves if d == domain and sinks < args.fanout and not gates.get(net))
        lost = sum(1 for k in order if summary[k]["lost"].get(domain))
        print(f"{domain}: {plural(counted[domain], 'leaf net')}, {len(gated)} behind {plural(len(behind), 'gate')}, "
              f"{free} ungated and {sum(1 for _, sinks in gated if sinks < args.fanout)} gated under "
              f"{args.fanout} sinks, farthest from a cluster by an ungated leaf "
              + (f"{max(distances) / unit:.1f} um" if distances else "none")
              + f", {plural(lost, 'cluster')} whose nearest leaf with room is gated")
    if usable is not None:
        for domain in DOMAINS:
            nets_of = [entry for entry in usable.values() if entry[0] == domain]
            needing = sum(1 for k in order if domain in summary[k]["needed"])
            reached = {kind: f"{distance / unit:.1f} um (c{key})"
                       for kind, (distance, key) in farthest_served[domain].items()}
            print(f"{domain}: {plural(len(nets_of), 'tree net')}, {sum(1 for e in nets_of if not e[1])} ungated, "
                  f"{usable_count[domain]} ungated with room usable in {len(args.scenes)} modes and corners, "
                  f"{plural(sum(1 for e in taps.values() if e[0] == domain), 'clock tap')}; "
                  f"{needing} clusters with a register within {args.radius:g} um, {served[domain]['net']} served "
                  f"by a net (farthest {reached.get('net', 'none')}), {served[domain]['tap']} by a tap "
                  f"(farthest {reached.get('tap', 'none')}), "
                  f"{needing - served[domain]['net'] - served[domain]['tap']} unserved")
    if gates is not None and nested:
        print(f"{plural(len(nested), 'clock gate')} below another gate, such as {bare(nested[0])}")
    for kind, name in farthest.items():
        print(f"farthest {kind} {bare(name)} {reach[name][0] / unit:.1f} um from c{reach[name][1]}")
    print(f"{plural(len(tie_nets), 'tie net')}, at most "
          f"{max((len(nets[n]) - 1 for n in tie_nets), default=0)} loads each")

    if failed:
        return verdict()
    spread = max(max(s["spread"]) for s in summary.values())
    print(f"PASS spares: {len(order)} clusters of {sum(placed_total.values())} cells, {share:.2f}% of "
          f"{standard_area:,.0f} um2 of standard cells, spread {spread / unit:.1f} um, logic within "
          f"{reach[farthest['logic cell']][0] / unit:.1f} um and registers within "
          f"{reach[farthest['register']][0] / unit:.1f} um of a cluster centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())
