#!/usr/bin/env python3
"""Writes the except list of the frozen check from the ECO's list of changes."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("changes")
parser.add_argument("out")
arguments = parser.parse_args()

groups = {"registers": [], "sinks": [], "clock": [], "logic": []}
for line in open(arguments.changes):
    fields = line.split()
    if fields[:2] == ["new", "register"]:
        groups["sinks"].append(fields[2].replace("/", "."))
        continue
    if fields[0] != "removed":
        continue
    name, master = fields[1], fields[2]
    printed = name.replace("/", ".")
    if re.match(r"sg13g2_s?dfrbp", master):
        groups["registers"].append(printed)
    elif name.startswith("clkbuf_"):
        groups["clock"].append(printed)
    else:
        groups["logic"].append(printed)

reasons = {
    "registers": "registers of the link rule of release 1.0, which release 1.1 removes",
    "sinks": "registers of the link rule of release 1.1, new sinks of the clk_core tree",
    "clock": "leaf clock buffers whose every sink was one of those registers",
    "logic": "gates, buffers, delay cells and diodes of the old next state of the changed registers, and those that fed only the removed ones",
}
with open(arguments.out, "w") as out:
    out.write("# written by eco/1.1/frozen_except.py from the list of changes of the release 1.1 ECO\n")
    out.write("[frozen]\nexcept = [\n")
    for group, names in groups.items():
        out.write(f"  # {reasons[group]}\n")
        for name in sorted(names):
            out.write(f'  "{name}",\n')
    out.write("]\n")
print(", ".join(f"{len(names)} {group}" for group, names in groups.items()))
