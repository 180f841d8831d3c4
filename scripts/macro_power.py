#!/usr/bin/env python3
"""Internal power of the SRAM macros from their accesses counted in a simulation of the workload run."""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

KINDS = ("write", "read", "both", "idle")
STATES = ("000", "001", "010", "011", "100", "101", "110", "111")
ENABLES = ("MEN", "WEN", "REN")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# the counted run and sign-off's run are one bench run, so their lengths agree to the last
# printed digit, and anything more is a different run
DURATION_TOLERANCE = 1e-6


class Failure(Exception):
    pass


def kind_of(state):
    enable, write, read = (bit == "1" for bit in state)
    if enable and write and read:
        return "both"
    if enable and write:
        return "write"
    if enable and read:
        return "read"
    return "idle"


# Liberty reader

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'[ \t\r\f]+|(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)')


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        newline, string, punctuation, word = match.groups()
        if newline:
            tokens.append(("newline", "\n", line))
            line += 1
        elif string is not None:
            tokens.append(("string", string[1:-1], line))
            line += string.count("\n")
        elif punctuation:
            tokens.append((punctuation, punctuation, line))
        elif word:
            tokens.append(("word", word, line))
        position = match.end()
    return tokens


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    # comments and line continuations keep their newlines so that lines stay countable
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = tokenize(text, path)

    root = Group("file", [], 0)
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if kind in ("newline", ";"):
            index += 1
            continue
        if kind == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{line}: '}}' without a group")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise Failure(f"{path}:{line}: expected a name, found '{value}'")
        name = value
        index += 1
        while index < len(tokens) and tokens[index][0] == "newline":
            index += 1
        if index >= len(tokens):
            raise Failure(f"{path}:{line}: '{name}' ends the file")
        kind, value, _ = tokens[index]
        if kind == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][0] not in ("newline", ";", "}"):
                words.append(tokens[index][1])
                index += 1
            if not words:
                raise Failure(f"{path}:{line}: attribute '{name}' has no value")
            stack[-1].attributes[name] = " ".join(words)
        elif kind == "(":
            index += 1
            args = [""]
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    args.append("")
                elif tokens[index][0] != "newline":
                    args[-1] += tokens[index][1]
                index += 1
            args = [arg for arg in args if arg]
            if index >= len(tokens):
                raise Failure(f"{path}:{line}: '{name}(' is never closed")
            index += 1
            while index < len(tokens) and tokens[index][0] == "newline":
                index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise Failure(f"{path}:{line}: '{name}' is followed by '{value}'")
    if len(stack) != 1:
        raise Failure(f"{path}: group '{stack[-1].kind}' of line {stack[-1].line} is never closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def find_cell(library, name, path):
    cells = [cell for cell in library.children("cell") if cell.args == [name]]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells named {name}")
    return cells[0]


def pin_groups(cell, directions=False):
    for group in cell.groups:
        if group.kind == "pin":
            yield (group, group.attributes.get("direction", "")) if directions else group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                direction = pin.attributes.get("direction", group.attributes.get("direction", ""))
                yield (pin, direction) if directions else pin


def scalar(group, path):
    if group.args != ["scalar"]:
        raise Failure(f"{path}:{group.line}: {group.kind} uses table {group.args}, not a scalar")
    values = group.complex.get("values", [])
    if len(values) != 1 or len(values[0]) != 1:
        raise Failure(f"{path}:{group.line}: {group.kind} has no single value")
    try:
        return float(values[0][0])
    except ValueError:
        raise Failure(f"{path}:{group.line}: {group.kind} value '{values[0][0]}' is not a number")


def energy_unit_pj(library, path):
    # internal power is capacitance times voltage squared per toggle
    capacitance = library.complex.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit", "").strip('"')
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"1V": 1.0, "1mV": 1e-3}
    if not capacitance or len(capacitance[0]) != 2 or capacitance[0][1].lower() not in farads or voltage not in volts:
        raise Failure(f"{path}: capacitive_load_unit or voltage_unit not read")
    return float(capacitance[0][0]) * farads[capacitance[0][1].lower()] * volts[voltage] ** 2 / 1e-12


def clock_entries(cell, pin_name, path):
    pins = [pin for pin in pin_groups(cell) if pin.args == [pin_name]]
    if len(pins) != 1:
        raise Failure(f"{path}: {len(pins)} pins named {pin_name}")
    entries = []
    for power in pins[0].children("internal_power"):
        when = power.attributes.get("when", "").strip('"')
        rise = [scalar(table, path) for table in power.children("rise_power")]
        fall = [scalar(table, path) for table in power.children("fall_power")]
        if not when or len(rise) != 1 or len(fall) > 1:
            raise Failure(f"{path}:{power.line}: internal_power of {pin_name} without one when and one rise_power")
        entries.append((when, rise[0], fall[0] if fall else 0.0, power.line))
    if not entries:
        raise Failure(f"{path}: {pin_name} has no internal_power")
    return entries


def clock_pins(cell):
    return [pin.args[0] for pin in pin_groups(cell)
            if pin.attributes.get("clock", "").strip('"') == "true" and pin.children("internal_power")]


# when conditions: !, &, |, parentheses

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|()]|\S", expression)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        token = take() if peek() else None
        if token == "!":
            return not primary()
        if token == "(":
            result = either()
            if take() != ")":
                raise Failure(f"unbalanced '{expression}'")
            return result
        if token in values:
            return values[token]
        raise Failure(f"'{token}' of '{expression}' is not a pin of the state")

    def both():
        result = primary()
        while peek() == "&":
            take()
            result = primary() and result
        return result

    def either():
        result = both()
        while peek() == "|":
            take()
            result = both() or result
        return result

    result = either()
    if position != len(tokens):
        raise Failure(f"'{expression}' not read past '{tokens[position]}'")
    return result


def state_energies(cell, pin_name, path):
    prefix = pin_name[:-len("CLK")]
    entries = clock_entries(cell, pin_name, path)
    energies = {}
    for state in STATES:
        values = {prefix + enable: bit == "1" for enable, bit in zip(ENABLES, state)}
        matched = [entry for entry in entries if evaluate(entry[0], values)]
        if len(matched) != 1:
            raise Failure(f"{path}: {len(matched)} internal_power entries of {pin_name} hold for "
                          f"{prefix}MEN,WEN,REN = {state}")
        when, rise, fall, _ = matched[0]
        energies[state] = (when, rise, fall)
    return energies


def input_pin_energies(cell, path):
    # every input pin group with internal power, by its bus or pin name
    groups = {}
    for pin, direction in pin_groups(cell, directions=True):
        powers = pin.children("internal_power")
        if not powers or pin.attributes.get("clock", "").strip('"') == "true":
            continue
        if direction.strip('"') != "input":
            # output toggles are not counted, so their tables must hold nothing
            if any(scalar(table, path) for power in powers for table in power.groups):
                raise Failure(f"{path}:{pin.line}: {direction} pin {pin.args[0]} has internal power")
            continue
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", pin.args[0])
        if not match:
            raise Failure(f"{path}:{pin.line}: pin name '{pin.args[0]}' not read")
        name = match.group(1)
        bits = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        if name in groups:
            raise Failure(f"{path}:{pin.line}: a second pin group with internal power for {name}")
        entries = []
        for power in powers:
            when = power.attributes.get("when", "").strip('"')
            rise = [scalar(table, path) for table in power.children("rise_power")]
            fall = [scalar(table, path) for table in power.children("fall_power")]
            if len(rise) > 1 or len(fall) > 1:
                raise Failure(f"{path}:{power.line}: internal_power of {name} with several tables")
            entries.append((when, rise[0] if rise else 0.0, fall[0] if fall else 0.0))
        groups[name] = {"bits": bits, "entries": entries, "line": pin.line}
    return groups


def toggle_energy(group, name, condition, record, path):
    # rise and fall energy in the Liberty's unit for each value of the condition pin
    energy = 0.0
    for value, rises, falls in ((True, record["rises"][1], record["falls"][1]),
                                (False, record["rises"][0], record["falls"][0])):
        matched = [entry for entry in group["entries"]
                   if not entry[0] or evaluate(entry[0], {condition: value})]
        if len(matched) != 1:
            raise Failure(f"{path}:{group['line']}: {len(matched)} internal_power entries of {name} hold for "
                          f"{condition} = {int(value)}")
        energy += matched[0][1] * rises + matched[0][2] * falls
    largest = max(max(entry[1], entry[2]) for entry in group["entries"])
    return energy, largest * group["bits"] * record["unknown_start"]


# inputs

def read_counts(path):
    counts = {"duration_ns": None, "edges": {}, "ports": {}, "toggles": {}, "checks": {}}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        try:
            if not fields:
                continue
            if fields[0] == "duration_ns" and len(fields) == 2:
                counts["duration_ns"] = float(fields[1])
            elif fields[0] == "edges" and len(fields) == 3:
                counts["edges"][fields[1]] = int(fields[2])
            elif fields[0] == "check" and len(fields) == 3:
                counts["checks"][fields[1]] = int(fields[2])
            elif fields[0] == "port" and len(fields) == 5 + len(STATES) + 2:
                values = [int(value) for value in fields[4:]]
                counts["ports"][(fields[1], fields[2])] = {
                    "clock": fields[3], "edges": values[0], "line": where,
                    "states": dict(zip(STATES, values[1:9])), "unknown_start": values[9], "unknown_late": values[10]}
            elif fields[0] == "toggles" and len(fields) == 11:
                values = [int(value) for value in fields[4:]]
                counts["toggles"][(fields[1], fields[2])] = {
                    "condition": fields[3], "bits": values[0], "rises": (values[2], values[1]),
                    "falls": (values[4], values[3]), "unknown_start": values[5], "unknown_late": values[6],
                    "line": where}
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{where}: line not read: '{line}'")
    if counts["duration_ns"] is None or not counts["ports"] or not counts["edges"]:
        raise Failure(f"{path}: no duration, clock edges or ports")
    return counts


def read_instances(signoff):
    path = os.path.join(signoff, "power", "instances.tsv")
    rows = {}
    total = 0.0
    try:
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            if next(reader, None) != TABLE_COLUMNS:
                raise Failure(f"{path}: columns are not {TABLE_COLUMNS}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(TABLE_COLUMNS):
                    raise Failure(f"{path}:{number}: {len(row)} columns")
                try:
                    internal, switching, leakage, row_total = (float(value) for value in row[2:])
                except ValueError:
                    raise Failure(f"{path}:{number}: power not read")
                total += row_total
                if row[1].startswith("RM_"):
                    rows[row[0]] = {"cell": row[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": row_total}
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not rows:
        raise Failure(f"{path}: no macro")
    return rows, total


def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        workload_ns = float(figures["workload_ns"])
        total_text = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the power figures of {path}: {error}")
    corner = re.search(r"corner (\S+)", total_text[0]) if total_text else None
    if not corner:
        raise Failure(f"{path}: the power check names no corner")
    return {"name": report.get("name", "?"), "power_mw": power_mw, "workload_ns": workload_ns,
            "corner": corner.group(1)}


# figures

def macro_figures(arguments):
    report = read_report(arguments.signoff)
    instances, table_total = read_instances(arguments.signoff)
    counts = read_counts(arguments.counts)
    lines = []
    failed = []
    passed = {}

    # a check of many items prints each failing item and one line for the items that pass
    def check(name, good, text, group=None):
        if not good:
            lines.append((name, False, text))
            failed.append(name)
        elif group:
            passed[group] = passed.get(group, 0) + 1
        else:
            lines.append((name, True, text))

    check("signoff-table", abs(table_total * 1e3 - report["power_mw"]) <= 1e-4 * report["power_mw"],
          f"instance table sums to {table_total * 1e3:.3f} mW, sign-off reports {report['power_mw']:.3f} mW")
    check("duration", abs(counts["duration_ns"] - report["workload_ns"]) <= DURATION_TOLERANCE * report["workload_ns"],
          f"simulated run {counts['duration_ns']:.3f} ns, sign-off's workload {report['workload_ns']:.3f} ns")

    for pattern, cell in arguments.expect_cell:
        matched = [name for name in instances if fnmatch.fnmatchcase(name, pattern)]
        wrong = [name for name in matched if instances[name]["cell"] != cell]
        check(f"cell {pattern}", matched and not wrong, f"{len(matched)} instances, {len(wrong)} not {cell}")

    counted = sorted({instance for instance, _ in counts["ports"]})
    missing = sorted(set(instances) - set(counted))
    extra = sorted(set(counted) - set(instances))
    check("macros", not missing and not extra,
          f"{len(instances)} macros in sign-off's table, {len(counted)} counted"
          + (f", not counted: {' '.join(missing)}" if missing else "")
          + (f", not in the table: {' '.join(extra)}" if extra else ""))

    libraries = {}
    rows = []
    pins = {}
    for instance in sorted(set(instances) & set(counted)):
        cell = instances[instance]["cell"]
        if cell not in libraries:
            path = os.path.join(arguments.liberty_dir, f"{cell}_{report['corner']}.lib")
            library = read_liberty(path)
            liberty_cell = find_cell(library, cell, path)
            libraries[cell] = (path, liberty_cell, energy_unit_pj(library, path), input_pin_energies(liberty_cell, path))
        path, liberty_cell, unit_pj, groups = libraries[cell]

        for pin in clock_pins(liberty_cell):
            port = counts["ports"].get((instance, pin))
            if port is None:
                check(f"counted {instance} {pin}", False, "no count for this clock pin")
                continue
            energies = state_energies(liberty_cell, pin, path)
            states = port["states"]
            edges = 0 if port["clock"] == "none" else counts["edges"].get(port["clock"])
            total = sum(states.values()) + port["unknown_start"] + port["unknown_late"]
            check(f"edges {instance} {pin}", total == port["edges"] == edges,
                  f"{total} states, {port['edges']} edges at the pin, {edges} edges of {port['clock']} ({port['line']})",
                  "edges")
            check(f"known {instance} {pin}", port["unknown_late"] == 0,
                  f"{port['unknown_late']} edges with an unknown enable after the enables were known ({port['line']})",
                  "known")
            by_kind = {kind: 0 for kind in KINDS}
            energy_pj = {kind: 0.0 for kind in KINDS}
            for state in STATES:
                by_kind[kind_of(state)] += states[state]
                energy_pj[kind_of(state)] += states[state] * sum(energies[state][1:]) * unit_pj
            # edges before the enables were first known are priced at the dearest state
            start_pj = port["unknown_start"] * max(sum(energy[1:]) for energy in energies.values()) * unit_pj
            rows.append({"instance": instance, "cell": cell, "pin": pin, "clock": port["clock"],
                         "edges": port["edges"], "counts": by_kind, "unknown_start": port["unknown_start"],
                         "energy_pj": energy_pj, "start_pj": start_pj,
                         "per_access": {kind: energy_pj[kind] / by_kind[kind] if by_kind[kind] else None
                                        for kind in KINDS}})

        pin_pj = 0.0
        start_pj = 0.0
        for name, group in sorted(groups.items()):
            record = counts["toggles"].get((instance, name))
            if record is None:
                check(f"toggles {instance} {name}", False, "no toggle count for this pin", "toggles")
                continue
            good = record["bits"] == group["bits"] and record["unknown_late"] == 0
            check(f"toggles {instance} {name}", good,
                  f"{record['bits']} bits counted of {group['bits']}, {record['unknown_late']} unknown "
                  f"samples after the pin was known ({record['line']})", "toggles")
            if not good:
                continue
            energy, start = toggle_energy(group, name, record["condition"], record, path)
            pin_pj += energy * unit_pj
            start_pj += start * unit_pj
        pins[instance] = {"energy_pj": pin_pj, "start_pj": start_pj}

    texts = {"edges": "clock pins whose states add up to their edges and to the edges of their clock",
             "known": "clock pins with no unknown enable after the enables were known",
             "toggles": "input pin groups counted at their full width with no unknown sample after they were known"}
    for group, text in texts.items():
        if group in passed and not any(name.startswith(group + " ") for name in failed):
            lines.append((group, True, f"{passed[group]} {text}"))

    lb_rows = [row for row in rows if "u_latency_buffer/" in row["instance"] and row["pin"] == "A_CLK"]
    slot_writes = counts["checks"].get("lb_slot_writes")
    check("lb-writes", slot_writes is not None and len(lb_rows) == 3
          and all(row["counts"]["write"] == slot_writes for row in lb_rows),
          f"writes of the three latency-buffer macros {[row['counts']['write'] for row in lb_rows]}, "
          f"write slots with receive running {slot_writes}")

    seconds = counts["duration_ns"] * 1e-9
    own = {instance: {"clock_mw": 0.0, "pins_mw": 0.0, "start_mw": 0.0} for instance in pins}
    for row in rows:
        row["power_mw"] = sum(row["energy_pj"].values()) * 1e-12 / seconds * 1e3
        own[row["instance"]]["clock_mw"] += row["power_mw"]
        own[row["instance"]]["start_mw"] += row["start_pj"] * 1e-12 / seconds * 1e3
    for instance, figures in pins.items():
        own[instance]["pins_mw"] = figures["energy_pj"] * 1e-12 / seconds * 1e3
        own[instance]["start_mw"] += figures["start_pj"] * 1e-12 / seconds * 1e3
    for figures in own.values():
        figures["total_mw"] = figures["clock_mw"] + figures["pins_mw"] + figures["start_mw"]
    signoff_internal_mw = sum(instances[name]["internal"] for name in instances) * 1e3
    own_total_mw = sum(figures["total_mw"] for figures in own.values())
    start_total_mw = sum(figures["start_mw"] for figures in own.values())
    corrected_mw = report["power_mw"] - signoff_internal_mw + own_total_mw
    return {"report": report, "instances": instances, "rows": rows, "own": own,
            "signoff_internal_mw": signoff_internal_mw, "own_total_mw": own_total_mw,
            "start_total_mw": start_total_mw, "corrected_mw": corrected_mw, "checks": lines,
            "failed": failed, "counts": counts}


def number(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def tables(result):
    report = result["report"]
    ports = [f"run {report['name']}, {result['counts']['duration_ns']:.3f} ns, Liberty corner {report['corner']}",
             "",
             "\t".join(["instance", "pin", "clock", "edges", "write", "read", "both", "idle", "unknown_start",
                        "write_pj", "read_pj", "both_pj", "idle_pj", "mw"])]
    for row in result["rows"]:
        counts = row["counts"]
        ports.append("\t".join([row["instance"], row["pin"], row["clock"], str(row["edges"])]
                               + [str(counts[kind]) for kind in KINDS] + [str(row["unknown_start"])]
                               + [number(row["per_access"][kind], 4) for kind in KINDS]
                               + [number(row["power_mw"], 4)]))
    macros = ["\t".join(["instance", "cell", "clock_pins_mw", "input_pins_mw", "unknown_start_mw", "own_mw",
                         "signoff_internal_mw"])]
    for instance, figures in sorted(result["own"].items()):
        macros.append("\t".join([instance, result["instances"][instance]["cell"], number(figures["clock_mw"], 4),
                                 number(figures["pins_mw"], 4), number(figures["start_mw"], 5),
                                 number(figures["total_mw"], 4),
                                 number(result["instances"][instance]["internal"] * 1e3, 4)]))
    macros.append("\t".join(["total", "", number(sum(f["clock_mw"] for f in result["own"].values()), 4),
                             number(sum(f["pins_mw"] for f in result["own"].values()), 4),
                             number(result["start_total_mw"], 5), number(result["own_total_mw"], 4),
                             number(result["signoff_internal_mw"], 4)]))
    return ports, macros


def write_file_list(arguments):
    # the design's RTL and bench as sign-off runs them, the macros' models and the monitor
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        files = design["files"] + design["bench"]["files"]
        macros = design["macros"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the files of {arguments.design}: {error}")
    lb = [macro for macro in macros if re.fullmatch(r"RM_IHPSG13_1P_(\d+)x64_c2_bm_bist", macro)]
    if len(lb) != 1:
        raise Failure(f"{arguments.design}: {len(lb)} latency-buffer macros among {macros}")
    rows = int(re.fullmatch(r"RM_IHPSG13_1P_(\d+)x64_c2_bm_bist", lb[0]).group(1))
    address_bits = rows.bit_length() - 1
    if 1 << address_bits != rows:
        raise Failure(f"{lb[0]}: {rows} rows is not a power of two")
    kinds = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"}
    models = [f"{arguments.models}/{macro}.v" for macro in macros]
    models += [f"{arguments.models}/{kinds[kind]}.v" for kind in sorted({macro.split("_")[2] for macro in macros})]
    monitor = [os.path.join(arguments.monitor, name) for name in ("macro_port_counter.sv", "macro_access_tb.sv")]
    needed = models + [arguments.cells, arguments.clock_gate] + files + monitor
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing {' '.join(missing)}")
    lines = ["+define+FUNCTIONAL", f"+define+LB_ADDRESS_BITS={address_bits}"]
    scopes = {"u_macro": [], "g_macro.u_macro": ["+define+LB_GENERATE_BLOCK"]}
    if arguments.lb_scope not in scopes:
        raise Failure(f"latency-buffer macro scope {arguments.lb_scope} is none of {' '.join(scopes)}")
    lines += scopes[arguments.lb_scope]
    lines += [f"-v {path}" for path in models + [arguments.cells]]
    lines += [arguments.clock_gate] + files + monitor
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS {arguments.label}:files: {len(files)} design and bench files of {arguments.design}, "
          f"latency buffer {lb[0]} with {address_bits} address bits in {arguments.lb_scope}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="file list of the workload run with the access monitor")
    files.add_argument("--design", required=True, help="design description with the RTL, bench and macros")
    files.add_argument("--models", required=True, help="folder of the macros' Verilog models")
    files.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    files.add_argument("--clock-gate", required=True, help="model of the clock gate")
    files.add_argument("--monitor", required=True, help="folder of the access monitor")
    files.add_argument("--lb-scope", default="u_macro", help="the macro's scope in the latency-buffer wrapper")
    files.add_argument("--out", required=True)
    files.add_argument("--label", default="macro-power")

    figures = commands.add_parser("figures", help="macro power from the counts of the workload run")
    figures.add_argument("--signoff", required=True, help="sign-off folder with report.json and power/")
    figures.add_argument("--counts", required=True, help="access counts of the workload run")
    figures.add_argument("--liberty-dir", required=True, help="folder of the macros' Liberty files")
    figures.add_argument("--expect-cell", action="append", default=[], type=lambda text: text.split("=", 1),
                         help="INSTANCE_PATTERN=CELL that sign-off's table must hold")
    figures.add_argument("--out", required=True, help="folder for the tables")
    figures.add_argument("--label", default="macro-power")
    arguments = parser.parse_args()
    label = arguments.label

    try:
        if arguments.command == "files":
            write_file_list(arguments)
            return 0
        result = macro_figures(arguments)
    except Failure as error:
        print(f"FAIL {label}: {error}")
        return 1

    for name, good, text in result["checks"]:
        print(f"{'PASS' if good else 'FAIL'} {label}:{name}: {text}")
    ports, macros = tables(result)
    os.makedirs(arguments.out, exist_ok=True)
    for name, table in (("ports.tsv", ports), ("macros.tsv", macros)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(table) + "\n")
    print(f"{'macro':44} {'clock pins':>10} {'input pins':>10} {'own':>8} {'sign-off':>8}  (mW)")
    for instance, figures in sorted(result["own"].items()):
        print(f"{instance:44} {figures['clock_mw']:10.4f} {figures['pins_mw']:10.4f} {figures['total_mw']:8.4f} "
              f"{result['instances'][instance]['internal'] * 1e3:8.4f}")
    summary = (f"macro internal power {result['own_total_mw']:.3f} mW against sign-off's "
               f"{result['signoff_internal_mw']:.3f} mW, block power {result['corrected_mw']:.2f} mW against "
               f"sign-off's {result['report']['power_mw']:.2f} mW")
    if result["failed"]:
        print(f"FAIL {label}: {len(result['failed'])} checks failed ({', '.join(result['failed'])}); {summary}")
        return 1
    print(f"PASS {label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
