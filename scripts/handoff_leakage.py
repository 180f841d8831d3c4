#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def fail(reason):
    print(f"FAIL leakage: {reason}")
    sys.exit(1)


def cell_leakage(paths):
    """Each cell's leakage in watts, from the cell_leakage_power of its Liberty file."""
    leakage = {}
    for path in paths:
        with open(path) as lib:
            text = lib.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text)
        if not unit or unit.group(1) not in UNITS:
            fail(f"{path} has no leakage unit that this script reads")
        scale = UNITS[unit.group(1)]
        for part in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
            name = part.split(")", 1)[0].strip().strip('"')
            value = re.search(r"^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", part, re.M)
            if value:
                leakage[name] = float(value.group(1)) * scale
    return leakage


def instances(path):
    """Cell of every instance in a flat netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no instance read from {path}")
    return cells


def total(cells, leakage, path):
    missing = sorted({cell for cell in cells.values() if cell not in leakage})
    if missing:
        fail(f"no cell_leakage_power for {missing[:5]} of {path}")
    by_kind = collections.Counter()
    for name, cell in cells.items():
        by_kind["spare" if name.startswith("spare_") else "design"] += leakage[cell]
    return by_kind


parser = argparse.ArgumentParser(description="leakage of two hand-off netlists at one corner")
parser.add_argument("--corner", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--old", required=True)
parser.add_argument("--new-name", required=True)
parser.add_argument("--old-name", required=True)
arguments = parser.parse_args()

leakage = cell_leakage(arguments.libs)
new_cells = instances(arguments.new)
old_cells = instances(arguments.old)
new = total(new_cells, leakage, arguments.new)
old = total(old_cells, leakage, arguments.old)
new_sum = sum(new.values()) * 1e6
old_sum = sum(old.values()) * 1e6
spares = sum(1 for name in new_cells if name.startswith("spare_"))
print(f"leakage {arguments.corner}: release {arguments.new_name} {new_sum:.3f} uW in {len(new_cells)} cells, "
      f"release {arguments.old_name} {old_sum:.3f} uW in {len(old_cells)} cells, "
      f"{new_sum - old_sum:+.3f} uW ({100.0 * (new_sum - old_sum) / old_sum:+.2f}%)"
      + (f", {new['spare'] * 1e6:.3f} uW of release {arguments.new_name} in {spares} spare and tie cells" if spares else ""))
