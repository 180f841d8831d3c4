#!/usr/bin/env python3
"""Compares two SPEF files of one layout net by net: the total capacitance and the summed
resistance of named nets, and the spread of the capacitance ratio over nets of each size."""
import argparse
import re
import statistics
import sys


def fail(reason):
    print(f"FAIL SPEF nets: {reason}")
    sys.exit(1)


def read(path):
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                if unit is None:
                    fail(f"{path} has no *C_UNIT line ahead of its nets")
                _, key, total = line.split()
                net = {"capacitance": float(total) * unit, "resistance": 0.0, "resistors": 0}
                nets[names.get(key, key)] = net
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*"):
                if section != "names":
                    section = None
            elif net is not None and section == "resistors" and line.strip():
                fields = line.split()
                net["resistance"] += float(fields[3])
                net["resistors"] += 1
    if not nets:
        fail(f"no net in {path}")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--net", action="append", default=[])
arguments = parser.parse_args()
first = read(arguments.first)
second = read(arguments.second)
common = sorted(set(first) & set(second))
print(f"{len(first)} nets in {arguments.first}, {len(second)} in {arguments.second}, {len(common)} in both")

print(f"{'net':<16} {'C first pF':>11} {'C second pF':>11} {'R first ohm':>11} {'R second ohm':>12}")
for name in arguments.net:
    if name not in first or name not in second:
        fail(f"net {name} is not in both files")
    a, b = first[name], second[name]
    print(f"{name:<16} {a['capacitance']:11.5f} {b['capacitance']:11.5f} {a['resistance']:11.1f} {b['resistance']:12.1f}")

capacitance = [first[name]["capacitance"] / second[name]["capacitance"] for name in common if second[name]["capacitance"] > 0]
resistance = [first[name]["resistance"] / second[name]["resistance"] for name in common if second[name]["resistance"] > 0]
print(f"capacitance first over second: median {statistics.median(capacitance):.4f}, total "
      f"{sum(first[name]['capacitance'] for name in common):.3f} pF against {sum(second[name]['capacitance'] for name in common):.3f} pF")
print(f"resistance first over second: median {statistics.median(resistance):.4f}, total "
      f"{sum(first[name]['resistance'] for name in common) / 1e3:.0f} kohm against {sum(second[name]['resistance'] for name in common) / 1e3:.0f} kohm")
for low, high in ((0, 0.002), (0.002, 0.005), (0.005, 0.01), (0.01, 0.03), (0.03, 0.1), (0.1, None)):
    ratios = [first[name]["capacitance"] / second[name]["capacitance"] for name in common
              if second[name]["capacitance"] >= low and (high is None or second[name]["capacitance"] < high)]
    span = f"{low * 1e3:.0f} fF and more" if high is None else f"{low * 1e3:.0f} to {high * 1e3:.0f} fF"
    if ratios:
        print(f"nets of {span} on the second: {len(ratios)}, capacitance ratio median {statistics.median(ratios):.4f}")
