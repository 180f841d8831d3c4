#!/usr/bin/env python3
"""Compares the timing views of two hand-offs port by port, table entry by table entry."""
import argparse
import csv
import os
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text, unread=None):
    """Returns nested groups as (name, argument, attributes, children). Tokens that fit no group,
    attribute or statement are added to unread."""
    stack = [("root", "", {}, [])]
    items = tokens(text)
    position = 0
    while position < len(items):
        item = items[position]
        if item == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        name = item
        if position + 1 < len(items) and items[position + 1] == ":":
            value = items[position + 2].strip('"')
            stack[-1][2][name] = value
            position += 3
            while position < len(items) and items[position] == ";":
                position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "(":
            close = items.index(")", position)
            argument = " ".join(token.strip('"') for token in items[position + 2:close] if token != ",")
            position = close + 1
            if position < len(items) and items[position] == "{":
                stack.append((name, argument, {}, []))
                position += 1
            else:
                stack[-1][2].setdefault(name, argument)
                while position < len(items) and items[position] == ";":
                    position += 1
            continue
        if unread is not None:
            unread.append(item)
        position += 1
    if len(stack) != 1:
        sys.exit("FAIL views: unbalanced braces")
    return stack[0]


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in re.split(r"[ ,]+", text.strip()) if value]


def leakage(library):
    """The library's leakage unit, and the cell's cell_leakage_power and state values, if any."""
    unit = None
    total = None
    states = []
    for group in library[3]:
        unit = group[2].get("leakage_power_unit", unit)
        for cell in group[3]:
            if cell[0] != "cell":
                continue
            if "cell_leakage_power" in cell[2]:
                total = float(cell[2]["cell_leakage_power"])
            states += [float(child[2]["value"]) for child in cell[3]
                       if child[0] == "leakage_power" and "value" in child[2]]
    return unit, total, states


def leakage_text(figure):
    unit, total, states = figure
    if total is None and not states:
        return "none"
    unit = re.sub(r"^1(?=[a-zA-Z])", "", unit or "")
    text = f"{total:g} {unit}" if total is not None else "no cell_leakage_power"
    return text + (f" and {len(states)} state values from {min(states):g} to {max(states):g} {unit}" if states else "")


def figures(path, unread=None):
    """Each table as (index_1, index_2, values by rows), keyed by port, arc and table name."""
    library = parse(open(path).read(), unread)
    templates = {}
    found = {}
    pins = {}

    def walk(group, pin):
        name, argument, attributes, children = group
        if name == "pin":
            pin = argument
            pins[pin] = float(attributes.get("capacitance", "0"))
        arcs = {}
        for child in children:
            if child[0] == "timing":
                key = (child[2].get("related_pin"), child[2].get("timing_type", "combinational"),
                       child[2].get("timing_sense", ""), "sdf_cond" in child[2])
                arcs[key] = arcs.get(key, 0) + 1
                for table in child[3]:
                    if table[0] in TABLES:
                        template = templates.get(table[1], {})
                        index_1 = numbers(table[2].get("index_1", template.get("index_1", "")))
                        index_2 = numbers(table[2].get("index_2", template.get("index_2", "")))
                        values = numbers(table[2].get("values", ""))
                        found[(pin,) + key + (arcs[key], table[0])] = (index_1, index_2, values)
            else:
                walk(child, pin)

    for group in library[3]:
        for child in group[3]:
            if child[0] == "lu_table_template":
                templates[child[1]] = child[2]
        walk(group, None)
    return found, pins, leakage(library)


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if point <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (point - low) / (high - low) if high != low else 0.0
            return values[position] + share * (values[position + 1] - values[position])


def value_at(table, first, second):
    """A table's value at one point, by linear interpolation along each index."""
    index_1, index_2, values = table
    if not index_2:
        return interpolate(index_1 or [0.0], values, first)
    columns = len(index_2)
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(index_1))]
    return interpolate(index_1, [interpolate(index_2, row, second) for row in rows], first)


def points(new_table, old_table):
    """The old and the new value at every point of the old table's own index."""
    index_1, index_2, values = old_table
    if len(values) != max(len(index_1), 1) * max(len(index_2), 1):
        raise ValueError("a table's values do not fill its index")
    for row, first in enumerate(index_1 or [0.0]):
        for column, second in enumerate(index_2 or [0.0]):
            old_value = values[row * max(len(index_2), 1) + column]
            yield first, second, old_value, value_at(new_table, first, second)


def differences(new_table, old_table):
    """The new table against the old one at every point of the old table's own index."""
    for _, _, old_value, new_value in points(new_table, old_table):
        yield abs(new_value - old_value)


def arc_text(key):
    related, kind, early, number = key[1], key[2], key[4], key[5]
    text = kind + (f" from {related}" if related else "") + (" early" if early else "")
    return text + (f" {number}" if number > 1 else "")


parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True)
parser.add_argument("--old", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--tolerance-ns", type=float, required=True)
parser.add_argument("--tolerance-pct", type=float, required=True)
parser.add_argument("--tolerance-pf", type=float, required=True)
parser.add_argument("--list-ns", type=float, required=True)
parser.add_argument("--moves-table", help="CSV file that takes every figure over the bars in place of a failure, "
                    "for a name MODE_CORNER; lost or new ports and arcs and unread text still fail")
arguments = parser.parse_args()


def listed_comparison():
    """Figures over the bars go into the table, and anything that cannot be compared fails."""
    failures = []
    scene = arguments.name.rsplit("_", 1)
    if len(scene) != 2:
        failures.append(f"the name {arguments.name} is not MODE_CORNER")
        scene = [arguments.name, ""]

    views = []
    for path in (arguments.new, arguments.old):
        unread = []
        try:
            views.append(figures(path, unread))
        except ValueError as error:
            print(f"FAIL views against the earlier release, {arguments.name}: {path} does not read: {error}")
            sys.exit(1)
        if unread:
            failures.append(f"{len(unread)} unread tokens in {path}, such as {' '.join(unread[:6])}")
    (new, new_pins, new_leakage), (old, old_pins, old_leakage) = views
    if not new or not old:
        failures.append("no timing tables read")

    lost_ports = sorted(set(old_pins) - set(new_pins))
    new_ports = sorted(set(new_pins) - set(old_pins))
    if lost_ports:
        failures.append(f"ports lost {lost_ports[:5]}")
    if new_ports:
        failures.append(f"ports new {new_ports[:5]}")
    for what, keys in (("lost", set(old) - set(new)), ("new", set(new) - set(old))):
        if keys:
            ports = sorted({key[0] for key in keys})
            first = sorted(keys, key=str)[0]
            failures.append(f"arcs {what} at {', '.join(ports[:5])}: {len(keys)} tables, such as "
                            f"{first[0]} {arc_text(first)} {first[-1]}")

    rows = []
    count = 0
    widest = (0.0, None)
    for key in sorted(set(new) & set(old), key=str):
        try:
            compared = list(points(new[key], old[key]))
        except (ValueError, IndexError) as error:
            failures.append(f"{error or 'a table does not fill its index'} at {key[0]} {arc_text(key)} {key[-1]}")
            continue
        count += len(compared)
        first, second, old_value, new_value = max(compared, key=lambda point: abs(point[3] - point[2]))
        gap = abs(new_value - old_value)
        if gap > widest[0]:
            widest = (gap, key)
        if gap > arguments.tolerance_ns:
            index_2 = f"{second:g}" if old[key][1] else ""
            rows.append([key[0], arc_text(key), key[-1], *scene, f"{first:g}", index_2, f"{old_value:.4f}",
                         f"{new_value:.4f}", f"{new_value - old_value:+.4f}", "ns"])
    for pin in sorted(set(new_pins) & set(old_pins)):
        gap = abs(new_pins[pin] - old_pins[pin])
        if gap > max(arguments.tolerance_pf, abs(old_pins[pin]) * arguments.tolerance_pct / 100.0):
            rows.append([pin, "pin", "capacitance", *scene, "", "", f"{old_pins[pin]:.4f}", f"{new_pins[pin]:.4f}",
                         f"{new_pins[pin] - old_pins[pin]:+.4f}", "pF"])

    if new_leakage[1:] == (None, []) and old_leakage[1:] == (None, []):
        print(f"leakage {arguments.name}: neither view carries leakage, so the comparison leaves it out")
    else:
        print(f"leakage {arguments.name}: {leakage_text(new_leakage)} in the new view, {leakage_text(old_leakage)} "
              f"in the earlier one, reported and not compared")
    if failures:
        print(f"FAIL views against the earlier release, {arguments.name}: " + "; ".join(failures))
        sys.exit(1)

    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.moves_table)), exist_ok=True)
    with open(arguments.moves_table, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["port", "arc", "table", "mode", "corner", "index_1", "index_2", "old", "new", "moved", "unit"])
        writer.writerows(rows)
    ports = len({row[0] for row in rows})
    where = f"{widest[1][0]} {arc_text(widest[1])} {widest[1][-1]}" if widest[1] else "none"
    print(f"PASS views against the earlier release, {arguments.name}: {count} table entries of {len(new_pins)} ports "
          f"compared, the same ports and arcs in both, and {len(rows)} figures of {ports} ports over "
          f"{arguments.tolerance_ns:.3f} ns or the capacitance bar listed in {arguments.moves_table} (widest move "
          f"{widest[0]:.4f} ns, {where})")


if arguments.moves_table:
    listed_comparison()
    sys.exit(0)

new, new_pins, new_leakage = figures(arguments.new)
old, old_pins, old_leakage = figures(arguments.old)
failures = []
if not new or not old:
    failures.append("no timing tables read")
if set(new_pins) != set(old_pins):
    failures.append(f"ports differ: {sorted(set(new_pins) ^ set(old_pins))[:5]}")
if set(new) != set(old):
    failures.append(f"{len(set(new) ^ set(old))} arcs differ, such as {sorted(set(new) ^ set(old), key=str)[0]}")
widest = (0.0, None)
count = 0
moved = {}
for key in set(new) & set(old):
    try:
        gaps = list(differences(new[key], old[key]))
    except ValueError as error:
        failures.append(f"{error} at {key}")
        continue
    for gap in gaps:
        count += 1
        if gap > widest[0]:
            widest = (gap, key)
        arc = (key[0], key[2], key[-1])
        if gap > arguments.list_ns and gap > moved.get(arc, 0.0):
            moved[arc] = gap
# a pin's capacitance may move by the percentage or the absolute bar, whichever is larger
capacitance = max((abs(new_pins[pin] - old_pins[pin]), pin) for pin in set(new_pins) & set(old_pins))
over = [pin for pin in set(new_pins) & set(old_pins)
        if abs(new_pins[pin] - old_pins[pin]) > max(arguments.tolerance_pf,
                                                     abs(old_pins[pin]) * arguments.tolerance_pct / 100.0)]
if widest[0] > arguments.tolerance_ns:
    failures.append(f"{widest[0]:.4f} ns at {widest[1][0]} {widest[1][-1]} from {widest[1][1]}")
if over:
    pin = sorted(over)[0]
    failures.append(f"pin capacitance {abs(new_pins[pin] - old_pins[pin]):.5f} pF apart at {pin}, "
                    f"{len(over)} pins over {arguments.tolerance_pct:g}% and {arguments.tolerance_pf:g} pF")
where = f"{widest[1][0]} {widest[1][-1]}" if widest[1] else "none"

# leakage is reported apart and held to no bar, since spare cells add to it
if new_leakage[1:] == (None, []) and old_leakage[1:] == (None, []):
    print(f"leakage {arguments.name}: neither view carries leakage, so the comparison leaves it out")
else:
    print(f"leakage {arguments.name}: {leakage_text(new_leakage)} in the new view, {leakage_text(old_leakage)} "
          f"in the earlier one, reported and not compared")

if failures:
    for (port, kind, table), gap in sorted(moved.items(), key=lambda item: -item[1]):
        print(f"moved {arguments.name}: {port} {kind} {table} by {gap:.4f} ns")
    print(f"FAIL views against the earlier release, {arguments.name}: " + "; ".join(failures))
    sys.exit(1)
for (port, kind, table), gap in sorted(moved.items(), key=lambda item: -item[1]):
    print(f"moved {arguments.name}: {port} {kind} {table} by {gap:.4f} ns")
print(f"PASS views against the earlier release, {arguments.name}: {count} table entries of {len(new_pins)} ports "
      f"within {arguments.tolerance_ns:.3f} ns (widest gap {widest[0]:.4f} ns, {where}), pin capacitance within "
      f"{arguments.tolerance_pct:g}% or {arguments.tolerance_pf:g} pF (widest gap {capacitance[0]:.5f} pF, {capacitance[1]})")
