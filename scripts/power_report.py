#!/usr/bin/env python3
"""Sums a sign-off run's instance power of kiruna_drs by unit, by clock gate and by clock tree."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP = "sg13g2_sdfrbp"
LATCH = "sg13g2_dllrq"
GATE = "sg13g2_slgcp"
MUX = "sg13g2_mux2"
MACRO = "RM_IHPSG13_"
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {FLOP: ("CLK",), LATCH: ("GATE_N",), GATE: ("CLK",), MACRO: ("A_CLK", "B_CLK")}
PORT = "<port>"

DOMAINS = ("clk_core", "clk_rx", "clk_tx", "clk_cfg")
DOMAIN_MUX = re.compile(r"u_clock_mux_(\w+)/u_mux$")
SCAN_CLOCK = "scan_clk"

UNITS = [
    ("receive FIFOs", r"g_rx_fifo\[\d+\]\."),
    ("receive control and start", r"u_rx_control/|u_rx_start/"),
    ("BX timer", r"u_bx_timer/"),
    ("latency buffer", r"u_latency_buffer/"),
    ("accept queue", r"u_accept_queue/"),
    ("readout", r"u_readout/"),
    ("lane packer {}", r"g_lane\[(\d+)\]\.u_lane_packer/"),
    ("derandomizer {}", r"g_lane\[(\d+)\]\.u_derandomizer/"),
    ("predictor", r"u_occupancy_predictor/"),
    ("link scheduler", r"u_link_scheduler/"),
    ("uplink {}", r"g_uplink\[(\d+)\]\.u_uplink_tx/"),
    ("AXI slave", r"u_axi_slave/"),
    ("configuration registers", r"u_config_regs/"),
    ("counters", r"u_counters/"),
    ("clock muxes and reset synchronizers", r"u_clock_mux_\w+/|u_reset_sync_\w+/"),
]
PREFIX_ROWS = [
    ("spares", r"spare_"),
    ("scan lockups, scan enable tree, scan outputs", r"scan_lockup_|scan_en_tree_|scan_out_"),
    ("hold buffers", r"hold\d"),
    ("repair buffers", r"(load_slew|fanout|rebuffer|max_cap)\d"),
    ("port buffers", r"(input|output)\d"),
]
UNIT_PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]
PREFIX_PATTERNS = [(label, re.compile(pattern)) for label, pattern in PREFIX_ROWS]
PASSED_ROWS = ("hold buffers", "repair buffers", "port buffers")
NO_UNIT = "logic reaching no unit"
FILL_ROW = "fill, tie and antenna cells"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+(?::\d+)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]|\S")
CONSTANT = re.compile(r"\d+'")


class Unreadable(Exception):
    pass


def kind_of(cell):
    for kind in (FLOP, LATCH, GATE, MUX, MACRO):
        if cell.startswith(kind):
            return kind
    if cell.startswith(BUFFERS):
        return "buffer"
    return "logic"


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path} has no figure {', '.join(missing)}")
    return {name: figures[name] for name in FIGURES}


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    power = {}
    with open(path, newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise Unreadable(f"{path} ends inside a line")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise Unreadable(f"{path}:1: header is not {' '.join(TABLE_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: a power figure is not a number") from None
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise Unreadable(f"{path}:{number}: internal, switching and leakage do not add up to total")
        name = fields[0].replace("\\", "")
        if name in power:
            raise Unreadable(f"{path}:{number}: {name} appears twice")
        power[name] = (fields[1], internal, switching, leakage, total)
    return power


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def output(self, instance, pin_name):
        for pin, net in self.pins[instance]:
            if pin == pin_name:
                return net
        return None


def net_at(tokens, index, where):
    token = tokens[index]
    if CONSTANT.match(token):
        return None, index + 1
    if not re.match(r"\\|[A-Za-z_]", token):
        raise Unreadable(f"{where}: no net at '{token}'")
    name = token.replace("\\", "")
    if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
        return name + tokens[index + 1], index + 2
    return name, index + 1


def read_instance(tokens, where):
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise Unreadable(f"{where}: not an instance")
    pins = []
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise Unreadable(f"{where}: no pin at '{tokens[index]}'")
        pin = tokens[index + 1]
        index += 3
        nets = []
        if tokens[index] == "{":
            index += 1
            while True:
                net, index = net_at(tokens, index, where)
                nets.append(net)
                if tokens[index] == "}":
                    index += 1
                    break
                if tokens[index] != ",":
                    raise Unreadable(f"{where}: unparsed '{tokens[index]}' in {pin}")
                index += 1
        elif tokens[index] != ")":
            net, index = net_at(tokens, index, where)
            nets.append(net)
        if tokens[index] != ")":
            raise Unreadable(f"{where}: unparsed '{tokens[index]}' after {pin}")
        index += 1
        if tokens[index] == ",":
            index += 1
        elif index != len(tokens) - 1:
            raise Unreadable(f"{where}: no comma after {pin}")
        pins.extend((pin, net) for net in nets if net is not None)
    return tokens[0], tokens[1].replace("\\", ""), pins


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", handle.read())
    netlist = Netlist()
    modules = 0
    line = 1
    for statement in text.split(";"):
        start = len(statement) - len(statement.lstrip())
        where = f"{path}:{line + statement[:start].count(chr(10))}"
        line += statement.count("\n")
        tokens = TOKEN.findall(statement)
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout"):
            width = None
            for token in tokens[1:]:
                if token.startswith("["):
                    high, low = (int(bound) for bound in token[1:-1].split(":"))
                    width = range(min(high, low), max(high, low) + 1)
                elif token != ",":
                    names = [f"{token}[{bit}]" for bit in width] if width else [token]
                    for name in names:
                        if head == "input":
                            netlist.driver[name] = (PORT, name)
                        else:
                            netlist.loads[name].append((PORT, name))
        elif head == "wire":
            continue
        else:
            try:
                cell, name, pins = read_instance(tokens, where)
            except IndexError:
                raise Unreadable(f"{where}: instance cut short") from None
            if not cell.startswith(("sg13g2_", MACRO)):
                raise Unreadable(f"{where}: unknown cell {cell}")
            if name in netlist.cells:
                raise Unreadable(f"{where}: instance {name} appears twice")
            netlist.cells[name] = cell
            netlist.pins[name] = pins
            for pin, net in pins:
                if pin in OUTPUT_PINS:
                    if net in netlist.driver:
                        raise Unreadable(f"{where}: net {net} has a second driver {name}/{pin}")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, the flat netlist has one")
    floating = sorted(net for net in netlist.loads if net not in netlist.driver)
    if floating:
        raise Unreadable(f"{path}: nets with loads and no driver: {len(floating)}, first {floating[0]}")
    return netlist


def match_names(power, netlist):
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        raise Unreadable(f"netlist instances without a power row: {len(missing)}, first {missing[0]}")
    for name, cell in netlist.cells.items():
        if power[name][0] != cell:
            raise Unreadable(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")
    extra = [name for name in power if name not in netlist.cells and not power[name][0].startswith(PHYSICAL)]
    if extra:
        raise Unreadable(f"power rows of logic cells not in the netlist: {len(extra)}, first {extra[0]}")


class Tree:
    def __init__(self, name, domain, gate=None):
        self.name = name
        self.domain = domain
        self.gate = gate
        self.levels = collections.defaultdict(list)
        self.leaf_nets = []
        self.leaf_buffers = []
        self.sinks = collections.Counter()
        self.flops = []
        self.latches = []
        self.gates = []
        self.strays = []

    def buffers(self):
        return [buffer for level in sorted(self.levels) for buffer in self.levels[level]]


def trace(netlist, tree, root_net, owner):
    frontier = [(root_net, 0)]
    while frontier:
        net, level = frontier.pop()
        sinks = 0
        for instance, pin in netlist.loads.get(net, ()):
            kind = kind_of(netlist.cells.get(instance, ""))
            if kind == "buffer" and pin == "A":
                if instance in owner:
                    raise Unreadable(f"clock buffer {instance} lies on {owner[instance].name} and {tree.name}")
                owner[instance] = tree
                tree.levels[level].append(instance)
                output = next((net for pin, net in netlist.pins[instance] if pin in OUTPUT_PINS), None)
                if output is None:
                    tree.strays.append(f"{instance}/{pin}")
                else:
                    frontier.append((output, level + 1))
            elif pin in CLOCK_PINS.get(kind, ()) or (kind == MUX and pin in ("A0", "A1")):
                sinks += 1
                tree.sinks[kind] += 1
                if kind == FLOP:
                    tree.flops.append(instance)
                elif kind == LATCH:
                    tree.latches.append(instance)
                elif kind == GATE:
                    tree.gates.append(instance)
            else:
                tree.strays.append(f"{instance}/{pin}")
        if sinks:
            tree.leaf_nets.append(net)
            driver = netlist.driver[net][0]
            if driver in owner and owner[driver] is tree:
                tree.leaf_buffers.append(driver)


def trace_clocks(netlist):
    owner = {}
    trees = []
    muxes = {}
    for name, cell in netlist.cells.items():
        match = DOMAIN_MUX.search(name)
        if match and cell.startswith(MUX):
            muxes["clk_" + match.group(1)] = name
    for domain in DOMAINS:
        if domain not in muxes:
            raise Unreadable(f"no clock mux u_clock_mux_{domain[4:]}/u_mux in the netlist")
    for port in (SCAN_CLOCK,) + DOMAINS:
        if port not in netlist.driver:
            raise Unreadable(f"no clock port {port}")
        tree = Tree(f"{port} port" if port != SCAN_CLOCK else SCAN_CLOCK, port)
        trace(netlist, tree, port, owner)
        trees.append(tree)
    for domain in DOMAINS:
        mux = muxes[domain]
        tree = Tree(domain, domain)
        trace(netlist, tree, netlist.output(mux, "X"), owner)
        trees.append(tree)
    index = 0
    while index < len(trees):
        for gate in sorted(trees[index].gates, key=natural):
            tree = Tree(gate, trees[index].domain, gate)
            net = netlist.output(gate, "GCLK")
            if net is None:
                tree.strays.append(f"{gate}/GCLK")
            else:
                trace(netlist, tree, net, owner)
            trees.append(tree)
        index += 1
    return trees, owner


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name):
    for label, pattern in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def prefix_row(name):
    for label, pattern in PREFIX_PATTERNS:
        if pattern.match(name):
            return label
    return None


def attribute_logic(netlist, units, open_cells, through):
    # synthesis leaves its cells unnamed, so each is charged to the nearest unit cell that it feeds
    carried = {}
    frontier = sorted(units.items())
    while frontier:
        following = []
        for instance, unit in frontier:
            clock_pins = CLOCK_PINS.get(kind_of(netlist.cells[instance]), ())
            for pin, net in netlist.pins[instance]:
                if pin in OUTPUT_PINS or pin in clock_pins:
                    continue
                source = netlist.driver[net][0]
                if (source in open_cells or source in through) and source not in carried:
                    carried[source] = unit
                    following.append((source, unit))
        frontier = following
    return carried


def milliwatts(power, names):
    return sum(power[name][4] for name in names) * 1e3


def format_table(header, rows, digits=3):
    cells = [header] + [[value if isinstance(value, str) else f"{value:.{digits}f}" if isinstance(value, float)
                         else str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    text = [all(isinstance(row[column], str) for row in rows) for column in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if text[column] else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows([f"{value:.6f}" if isinstance(value, float) else value for value in row] for row in rows)


def classify(power, netlist, owner):
    row_of = {}
    units = {}
    open_cells = set()
    for name, (cell, *_figures) in power.items():
        kind = kind_of(cell)
        unit = unit_of(name)
        if unit:
            units[name] = unit
        if name.startswith("spare_"):
            row_of[name] = "spares"
        elif kind == MACRO:
            row_of[name] = f"macros {cell}"
        elif cell.startswith(PHYSICAL + TIES):
            row_of[name] = FILL_ROW
        elif name in owner:
            row_of[name] = f"clock tree {owner[name].domain}" + (" below gates" if owner[name].gate else "")
        elif unit:
            row_of[name] = unit
        elif prefix_row(name):
            row_of[name] = prefix_row(name)
        else:
            open_cells.add(name)
    through = {name for name, row in row_of.items() if row in PASSED_ROWS}
    carried = attribute_logic(netlist, units, open_cells, through)
    for name in sorted(open_cells - carried.keys()):
        sources = [netlist.driver[net][0] for pin, net in netlist.pins[name] if pin not in OUTPUT_PINS]
        unit = next((units[source] for source in sources if source in units), None)
        if unit:
            carried[name] = unit
    for name in open_cells:
        row_of[name] = carried.get(name, NO_UNIT)
    prefixes = collections.Counter(re.sub(r"\d+", "N", name.split("_")[0] or "_N_") for name in open_cells)
    note = (f"Synthesized cells charged by connectivity: {sum(1 for name in open_cells if name in carried)} of "
            f"{len(open_cells)} ({', '.join(f'{prefix} {count}' for prefix, count in prefixes.most_common())}). "
            f"Each goes to the unit of the nearest register, clock gate or macro that it feeds, through hold, "
            f"repair and port buffers, and the first unit found wins where several are equally near. A cell "
            f"that feeds only ports goes to the unit whose register drives it.")
    return row_of, note


def row_rank(row):
    groups = [label.split(" {}")[0] for label, _pattern in UNITS] + ["clock tree"]
    groups += [label for label, _pattern in PREFIX_ROWS] + [NO_UNIT, FILL_ROW, "macros"]
    return next(index for index, group in enumerate(groups) if row.startswith(group)), natural(row)


def unit_table(power, row_of):
    totals = collections.defaultdict(collections.Counter)
    for name, row in row_of.items():
        part = {FLOP: "flops", LATCH: "flops", GATE: "gates"}.get(kind_of(power[name][0]), "other")
        totals[row]["cells"] += 1
        totals[row][part] += 1
        totals[row][part + " mW"] += power[name][4] * 1e3
        totals[row]["mW"] += power[name][4] * 1e3
    header = ["unit", "cells", "registers", "register mW", "gates", "gate mW", "other mW", "total mW"]
    rows = [[row] + [totals[row][key] for key in ("cells", "flops", "flops mW", "gates", "gates mW", "other mW", "mW")]
            for row in sorted(totals, key=row_rank)]
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(header))])
    return header, rows


def figure_table(power, owner, figures):
    # power is timed in the func mode, where scan_clk is no clock, so its buffers count as logic there
    clock_cells = {name for name, tree in owner.items() if tree.domain != SCAN_CLOCK}
    clock_cells |= {name for name in power if kind_of(power[name][0]) in (MUX, GATE)}
    summed = collections.Counter()
    for name, (cell, _internal, _switching, leakage, total) in power.items():
        kind = kind_of(cell)
        group = ("macro" if kind == MACRO else "clock" if name in clock_cells
                 else "sequential" if kind in (FLOP, LATCH) else "combinational")
        summed[f"{group}_power_mw"] += total * 1e3
        summed["power_mw"] += total * 1e3
        summed["leakage_power_mw"] += leakage * 1e3
    header = ["figure", "sign-off mW", "summed mW", "difference uW", "difference %"]
    rows = [[figure, figures[figure], summed[figure], 1e3 * (summed[figure] - figures[figure]),
             100.0 * (summed[figure] - figures[figure]) / figures[figure]] for figure in FIGURES]
    return header, rows


def group_table(power, netlist, trees):
    header = ["domain", "group", "enable net", "enable driver", "flip-flops", "flop mW", "gate mW",
              "tree buffers", "tree mW", "total mW"]
    rows = []
    shares = []
    for domain in DOMAINS:
        ungated = [tree for tree in trees if tree.domain == domain and not tree.gate]
        gated = [tree for tree in trees if tree.domain == domain and tree.gate]
        flops = [flop for tree in ungated for flop in tree.flops]
        buffers = [buffer for tree in ungated for buffer in tree.buffers()]
        rows.append([domain, "ungated", "", "", len(flops), milliwatts(power, flops), 0.0, len(buffers),
                     milliwatts(power, buffers), milliwatts(power, flops + buffers)])
        for tree in gated:
            net = next((net for pin, net in netlist.pins[tree.gate] if pin == "GATE"), "")
            driver = netlist.driver.get(net, ("", ""))[0]
            cells = tree.flops + tree.buffers() + [tree.gate]
            rows.append([domain, tree.gate, net, f"{driver} {netlist.cells.get(driver, 'port')}", len(tree.flops),
                         milliwatts(power, tree.flops), milliwatts(power, [tree.gate]), len(tree.buffers()),
                         milliwatts(power, tree.buffers()), milliwatts(power, cells)])
        behind = sum(len(tree.flops) for tree in gated)
        shares.append([domain, len(flops) + behind, behind])
    shares.append(["all", sum(row[1] for row in shares), sum(row[2] for row in shares)])
    for row in shares:
        row.append(100.0 * row[2] / max(1, row[1]))
    return header, rows, ["domain", "clocked flip-flops", "behind a gate", "share %"], shares


def ungated_table(power, trees, row_of):
    header = ["domain", "unit", "ungated flip-flops", "flop mW"]
    rows = []
    for domain in DOMAINS:
        by_unit = collections.defaultdict(list)
        for tree in trees:
            if tree.domain == domain and not tree.gate:
                for flop in tree.flops:
                    by_unit[row_of[flop]].append(flop)
        for unit, flops in sorted(by_unit.items(), key=lambda item: -milliwatts(power, item[1])):
            rows.append([domain, unit, len(flops), milliwatts(power, flops)])
    return header, rows


def tree_table(power, trees):
    header = ["tree", "level", "buffers", "buffer mW", "leaf nets", "leaf buffers", "leaf mW", "sinks"]
    rows = []
    printed = []
    for tree in trees:
        levels = sorted(tree.levels)
        for level in levels:
            leaves = [buffer for buffer in tree.leaf_buffers if buffer in set(tree.levels[level])]
            rows.append([tree.name, level, len(tree.levels[level]), milliwatts(power, tree.levels[level]),
                         "", len(leaves), milliwatts(power, leaves), ""])
        sinks = ", ".join(f"{count} {kind.replace('sg13g2_', '').rstrip('_')}"
                          for kind, count in sorted(tree.sinks.items()))
        total = [len(tree.buffers()), milliwatts(power, tree.buffers()), len(tree.leaf_nets),
                 len(tree.leaf_buffers), milliwatts(power, tree.leaf_buffers), sinks]
        rows.append([tree.name, "all"] + total)
        if tree.gate:
            printed.append([tree.name, "/".join(str(len(tree.levels[level])) for level in levels)] + total)
        else:
            printed.extend(rows[-len(levels) - 1:])
    return header, rows, printed


def trace_notes(power, netlist, trees, owner):
    physical = collections.Counter(power[name][0] for name in power if name not in netlist.cells)
    named = [name for name in power if name.startswith("clkbuf") and name not in owner]
    strays = [stray for tree in trees for stray in tree.strays]
    clocked = {register for tree in trees for register in tree.flops + tree.latches}
    unclocked = [name for name in power if kind_of(power[name][0]) in (FLOP, LATCH) and name not in clocked]
    design = [name for name in unclocked if not name.startswith("spare_")]
    notes = [
        f"{len(netlist.cells)} netlist instances have their power rows by name, and the {sum(physical.values())} "
        f"rows without an instance are {', '.join(f'{count} {cell}' for cell, count in physical.most_common())}",
        f"{len(owner)} buffers and inverters lie on the clock trees, and {len(named)} cells named clkbuf* lie "
        f"elsewhere" + (f", first {named[0]}" if named else ""),
        f"{len(strays)} loads of clock nets are neither buffers nor clock pins"
        + (f", first {strays[0]}" if strays else ""),
        f"{len(unclocked) - len(design)} spare and {len(design)} other flip-flops or latches are reached from "
        f"no clock root" + (f", first {design[0]}" if design else ""),
    ]
    return "\n".join(f"- {note}." for note in notes)


def report(power, netlist, figures, trees, owner, out):
    row_of, attribution = classify(power, netlist, owner)
    units = unit_table(power, row_of)
    compared = figure_table(power, owner, figures)
    group_header, groups, share_header, shares = group_table(power, netlist, trees)
    ungated = ungated_table(power, trees, row_of)
    tree_header, levels, printed = tree_table(power, trees)
    for name, (header, rows) in (("units", units), ("figures", compared), ("groups", (group_header, groups)),
                                 ("ungated", ungated), ("trees", (tree_header, levels))):
        write_csv(os.path.join(out, f"{name}.csv"), header, rows)

    sections = [
        "Power by unit\n\n" + format_table(*units) + "\n\nRegisters are the sdfrbp flip-flops and the dllrq lockup "
        "latches. " + attribution,
        "Sign-off figures against the instance sums\n\n" + format_table(*compared, digits=4) + "\n\n"
        "Summed here, clock is every buffer and inverter that the trace finds between a functional clock port "
        "and a register, the four clock muxes and the clock gates. The scan_clk buffers count as combinational, "
        "because the workload is timed in the func mode. Sequential is the flip-flops and latches, spares "
        "included.",
        "Register groups\n\n" + format_table(group_header, groups, digits=4) + "\n\n"
        + format_table(share_header, shares),
        "Ungated flip-flops by unit\n\n" + format_table(*ungated),
        "Clock trees by level (a gate's line gives its buffers per level)\n\n" + format_table(tree_header, printed)
        + "\n\nLevel 0 is driven by the port, the clock mux or the gate. A buffer's figure holds its internal "
        "power, its leakage and the switching of the net that it drives, so the leaf nets' wire and clock-pin "
        "load is counted here. The clock pins' own internal power is in the flip-flops' figures, and the "
        "switching of a mux's or a gate's output net is in its own figure.",
        "Trace\n\n" + trace_notes(power, netlist, trees, owner),
    ]
    text = "\n\n".join(sections) + "\n"
    with open(os.path.join(out, "power_report.txt"), "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--netlist", required=True, help="the final flat netlist of the same layout")
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()
    try:
        figures = read_figures(args.signoff)
        power = read_power(args.signoff)
        netlist = read_netlist(args.netlist)
        match_names(power, netlist)
        trees, owner = trace_clocks(netlist)
        os.makedirs(args.out, exist_ok=True)
        print(report(power, netlist, figures, trees, owner, args.out), end="")
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL power report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
