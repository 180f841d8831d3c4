#!/usr/bin/env python3
"""Compare the global-route stage's estimates with the extraction of the final layout.

Insertion delay: each clock domain's latest and earliest sink arrival, taken from the sink rows
of the two timing tables at one corner. R and C: the nets whose pins are the same in both
layouts, by instance, pin and the placed location and orientation of each instance, with each
net's sum of resistors and total capacitance from the two SPEF files. A net that the extraction
gives no resistor (its pins abut) has no ratio of R and is only counted; a net that the estimate
gives no resistor but the extraction does counts with a ratio of 0.
"""

import argparse
import csv
import math
import os
import statistics
import sys


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(stream, section, options):
    """Words of each statement of a DEF section, without its options unless asked for."""
    for line in stream:
        if line.startswith(section + " "):
            break
    else:
        raise Unreadable(f"no section {section}")
    words = []
    head = True
    for line in stream:
        if line.startswith("END " + section):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
                head = True
            elif head:
                if word == "+" and not options:
                    head = False
                else:
                    words.append(word)
    raise Unreadable(f"no END {section}")


def read_def(path):
    """Pins of every net, each with the placed location and orientation of its instance."""
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    places = {}
    nets = {}
    with open(path) as stream:
        for words in statements(stream, "COMPONENTS", True):
            if len(words) < 3 or words[0] != "-":
                raise Unreadable(f"unread component in {path}: {' '.join(words)}")
            place = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    try:
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except (IndexError, ValueError):
                        raise Unreadable(f"unread placement in {path}: {' '.join(words)}")
            places[plain(words[1])] = place
        for words in statements(stream, "NETS", False):
            if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
                raise Unreadable(f"unread net in {path}: {' '.join(words[:12])}")
            name = plain(words[1])
            pins = []
            for index in range(2, len(words), 4):
                opening, instance, pin, closing = words[index:index + 4]
                if opening != "(" or closing != ")":
                    raise Unreadable(f"unread connections of net {name} in {path}")
                instance = plain(instance)
                if instance == "PIN":
                    pins.append(("PIN", plain(pin), None))
                elif instance not in places:
                    raise Unreadable(f"net {name} in {path} reaches {instance}, which is not a component")
                else:
                    pins.append((instance, pin, places[instance]))
            nets[name] = frozenset(pins)
    if not nets:
        raise Unreadable(f"no nets in {path}")
    return nets


def number_of(word, number, path):
    try:
        value = float(word)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"'{word}' in line {number} of {path} is not a number")
    return value


def read_spef(path):
    """Sum of resistors in ohms and total capacitance in pF of every net."""
    if not os.path.isfile(path):
        raise Unreadable(f"no SPEF {path}")
    units = {}
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise Unreadable(f"unread unit in line {number} of {path}: {line.strip()}")
                units[keyword] = float(words[1]) * scale
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if len(words) != 3 or "*C_UNIT" not in units or "*R_UNIT" not in units:
                    raise Unreadable(f"unread net in line {number} of {path}: {line.strip()}")
                name = plain(names.get(words[1], words[1]))
                current = [0.0, number_of(words[2], number, path) * units["*C_UNIT"]]
                nets[name] = current
                section = None
            elif keyword in ("*CONN", "*CAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                section = None
                current = None
            elif section == "map" and keyword.startswith("*"):
                if len(words) != 2:
                    raise Unreadable(f"unread name in line {number} of {path}: {line.strip()}")
                names[keyword] = words[1]
            elif section == "res":
                if len(words) != 4 or current is None:
                    raise Unreadable(f"unread resistor in line {number} of {path}: {line.strip()}")
                current[0] += number_of(words[3], number, path) * units["*R_UNIT"]
            elif section is None and not keyword.startswith("*"):
                raise Unreadable(f"unread line {number} of {path}: {line.strip()}")
    if not nets:
        raise Unreadable(f"no nets in {path}")
    return nets


def read_sinks(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no timing table {path}")
    domains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                continue
            if fields[0] != "sink" or len(fields) < 4:
                raise Unreadable(f"unread line {number} of {path}: {line.strip()}")
            try:
                arrival = float(fields[3])
            except ValueError:
                arrival = math.nan
            if not math.isfinite(arrival):
                raise Unreadable(f"arrival '{fields[3]}' in line {number} of {path} is not a number")
            domains.setdefault(fields[1], {})[fields[2]] = arrival
    if not domains:
        raise Unreadable(f"no sink rows in {path}")
    return domains


def insertion(args, corner, grt_path, final_path, writer):
    results = []
    try:
        estimated = read_sinks(grt_path)
        extracted = read_sinks(final_path)
    except Unreadable as error:
        print(f"FAIL insertion {corner}: {error}")
        return [False]
    print(f"\nInsertion delay at {corner} (ns), the global-route estimate ({grt_path}) against the "
          f"extraction ({final_path})")
    print(f"{'domain':<9} {'sinks':>11} {'latest est':>10} {'extracted':>10} {'diff':>7}   "
          f"{'earliest est':>12} {'extracted':>10} {'diff':>7}")
    for domain in sorted(set(estimated) | set(extracted)):
        if domain not in estimated or domain not in extracted:
            side = "estimate" if domain not in estimated else "extraction"
            print(f"FAIL insertion {corner} {domain}: no sinks in the {side}")
            results.append(False)
            continue
        before = estimated[domain]
        after = extracted[domain]
        latest = (max(before.values()), max(after.values()))
        earliest = (min(before.values()), min(after.values()))
        difference = latest[0] - latest[1]
        common = len(set(before) & set(after))
        print(f"{domain:<9} {len(before):>5}/{len(after):<5} {latest[0]:>10.3f} {latest[1]:>10.3f} {difference:>+7.3f}   "
              f"{earliest[0]:>12.3f} {earliest[1]:>10.3f} {earliest[0] - earliest[1]:>+7.3f}")
        if common != len(before) or common != len(after):
            print(f"note: {domain} has {len(before) - common} sinks only in the estimate and "
                  f"{len(after) - common} only in the extraction")
        passed = round(abs(difference), 6) <= args.insertion_tolerance
        writer.writerow(["insertion", corner, domain, f"{latest[0]:.6f}", f"{latest[1]:.6f}", f"{difference:.6f}",
                         f"{earliest[0]:.6f}", f"{earliest[1]:.6f}", len(before), len(after),
                         "pass" if passed else "fail"])
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} insertion {corner} {domain}: latest sink {latest[0]:.3f} ns estimated, "
              f"{latest[1]:.3f} ns extracted, {difference:+.3f} ns against {args.insertion_tolerance:.3f} ns")
        results.append(passed)
    return results


def ratios(args, corner, unchanged, grt_spef, final_spef, writer):
    try:
        estimated = read_spef(grt_spef)
        extracted = read_spef(final_spef)
    except Unreadable as error:
        print(f"FAIL wires {corner}: {error}")
        return [False]
    nets = sorted(name for name in unchanged if name in estimated and name in extracted)
    lone = [name for name in unchanged if len(unchanged[name]) < 2]
    bare = sorted(name for name in unchanged if len(unchanged[name]) >= 2 and
                  (name not in estimated or name not in extracted))
    print(f"\nWires at {corner}: {len(nets)} of {len(unchanged)} nets with unchanged pins, "
          f"{len(lone)} with one pin, estimate {grt_spef}, extraction {final_spef}")
    if bare:
        side = "estimate" if bare[0] not in estimated else "extraction"
        print(f"FAIL wires {corner}: {len(bare)} nets with pins have no parasitics in one file, "
              f"first {bare[0]} in the {side}")
        return [False]
    if not nets:
        print(f"FAIL wires {corner}: no net to compare")
        return [False]
    resistance = []
    capacitance = []
    without_resistors = 0
    for name in nets:
        estimate = estimated[name]
        extraction = extracted[name]
        r_ratio = estimate[0] / extraction[0] if extraction[0] > 0 else None
        c_ratio = estimate[1] / extraction[1] if extraction[1] > 0 else None
        if r_ratio is None:
            without_resistors += 1
        else:
            resistance.append(r_ratio)
        if c_ratio is not None:
            capacitance.append(c_ratio)
        if args.nets:
            writer.writerow(["net", corner, name, f"{estimate[0]:.4f}", f"{extraction[0]:.4f}",
                             "" if r_ratio is None else f"{r_ratio:.4f}", f"{estimate[1]:.6f}",
                             f"{extraction[1]:.6f}", "" if c_ratio is None else f"{c_ratio:.4f}", "", ""])
    print(f"{without_resistors} nets have no resistor in the extraction and no ratio of R")
    results = []
    for label, values, tolerance in (("R", resistance, args.resistance_tolerance),
                                     ("C", capacitance, args.capacitance_tolerance)):
        if not values:
            print(f"FAIL wires {corner} {label}: no ratio")
            results.append(False)
            continue
        median = statistics.median(values)
        quartiles = statistics.quantiles(values, n=4) if len(values) > 1 else [median, median, median]
        passed = round(abs(median - 1.0), 6) <= tolerance
        total = sum(estimated[name][0 if label == "R" else 1] for name in nets)
        total_extracted = sum(extracted[name][0 if label == "R" else 1] for name in nets)
        writer.writerow(["wires", corner, label, f"{median:.4f}", f"{quartiles[0]:.4f}", f"{quartiles[2]:.4f}",
                         f"{total:.4f}", f"{total_extracted:.4f}", len(values), "", "pass" if passed else "fail"])
        unit = "ohm" if label == "R" else "pF"
        print(f"{label}: median ratio {median:.3f} (quartiles {quartiles[0]:.3f} and {quartiles[2]:.3f}) over "
              f"{len(values)} nets, totals {total:.1f} against {total_extracted:.1f} {unit}")
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} wires {corner} {label}: median ratio {median:.3f} against 1 +- {tolerance:.2f}")
        results.append(passed)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grt-def", required=True, help="layout of the global-route stage")
    parser.add_argument("--final-def", required=True, help="final layout")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "GRT_TSV", "GRT_SPEF", "FINAL_TSV", "FINAL_SPEF"),
                        help="one corner: its name, the estimate's sink table and SPEF, the final sink table and SPEF")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--nets", action="store_true", help="write every compared net into the table")
    parser.add_argument("--insertion-tolerance", type=float, default=0.10)
    parser.add_argument("--resistance-tolerance", type=float, default=0.10)
    parser.add_argument("--capacitance-tolerance", type=float, default=0.05)
    args = parser.parse_args()

    results = []
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["row", "corner", "name", "estimate", "extracted", "difference_or_ratio", "estimate_2",
                         "extracted_2", "ratio_2_or_count", "count", "result"])
        try:
            before = read_def(args.grt_def)
            after = read_def(args.final_def)
            unchanged = {name: pins for name, pins in before.items() if after.get(name) == pins}
            print(f"{len(unchanged)} of {len(before)} nets of the global-route layout keep their pins in the final "
                  f"layout ({len(after)} nets)")
        except Unreadable as error:
            print(f"FAIL wires: {error}")
            unchanged = None
            results.append(False)
        for corner, grt_tsv, grt_spef, final_tsv, final_spef in args.corner:
            results.extend(insertion(args, corner, grt_tsv, final_tsv, writer))
            if unchanged is not None:
                results.extend(ratios(args, corner, unchanged, grt_spef, final_spef, writer))

    print()
    if all(results):
        print(f"PASS estimates: {len(results)} figures within their limits")
        return 0
    print(f"FAIL estimates: {results.count(False)} of {len(results)} figures")
    return 1


if __name__ == "__main__":
    sys.exit(main())
