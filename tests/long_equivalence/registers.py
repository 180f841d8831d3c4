#!/usr/bin/env python3
import argparse
import json
import sys

CONTROLS = ("CLK", "ALOAD", "ARST", "SET", "CLR", "EN")
KIT_CELLS = ("sg13g2_", "RM_IHPSG13_")

# cells that the proof's solver skips as it skips the kit's boxes
UNMODELLED = ("$mem", "$print", "$check", "$dlatch", "$sr", "$fsm", "$specify", "$scopeinfo")


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(f"{name}[{index}]")
    return names


def describe(bit, names):
    if isinstance(bit, str):
        return bit
    return min(names.get(bit, {f"unnamed {bit}"}))


def registers(path, top):
    module = json.load(open(path))["modules"][top]
    names = bit_names(module)
    flops = {}
    boxes = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$"):
            if not kind.startswith(KIT_CELLS):
                sys.exit(f"FAIL registers: {cell_name} is a box of {kind}, not a kit cell, in {path}")
            boxes[cell_name] = kind
            continue
        if kind.startswith(UNMODELLED):
            sys.exit(f"FAIL registers: {cell_name} is a {kind} cell, which the proof does not model, in {path}")
        if "ff" not in kind:
            continue
        connections = cell["connections"]
        shared = {"cell": kind}
        for parameter, value in cell["parameters"].items():
            if parameter.endswith("POLARITY"):
                shared[parameter.lower()] = int(value, 2)
        for pin in CONTROLS:
            if pin in connections:
                shared[pin.lower()] = " ".join(describe(bit, names) for bit in connections[pin])
        for index, bit in enumerate(connections["Q"]):
            key = describe(bit, names)
            if key in flops:
                sys.exit(f"FAIL registers: {key} has two drivers in {path}")
            flops[key] = dict(shared)
            if "AD" in connections:
                flops[key]["reset value"] = describe(connections["AD"][index], names)
    return flops, boxes


parser = argparse.ArgumentParser()
parser.add_argument("--gold", nargs=2, metavar=("JSON", "TOP"), required=True)
parser.add_argument("--gate", nargs=2, metavar=("JSON", "TOP"), required=True)
arguments = parser.parse_args()

gold_flops, gold_boxes = registers(*arguments.gold)
gate_flops, gate_boxes = registers(*arguments.gate)
failures = []
for key in sorted(set(gold_flops) | set(gate_flops)):
    if key not in gate_flops:
        failures.append(f"register bit {key} only in release 2.0")
    elif key not in gold_flops:
        failures.append(f"register bit {key} only in the derivative")
    elif gold_flops[key] != gate_flops[key]:
        fields = sorted(set(gold_flops[key]) | set(gate_flops[key]))
        failures.append(f"register bit {key}: " + ", ".join(
            f"{field} {gold_flops[key].get(field)} against {gate_flops[key].get(field)}"
            for field in fields if gold_flops[key].get(field) != gate_flops[key].get(field)))
if gold_boxes != gate_boxes:
    for name in sorted(set(gold_boxes) | set(gate_boxes)):
        if gold_boxes.get(name) != gate_boxes.get(name):
            failures.append(f"box {name}: {gold_boxes.get(name)} against {gate_boxes.get(name)}")
if not gold_flops or not gold_boxes:
    failures.append("no registers or boxes were read")

for line in failures[:20]:
    print(f"FAIL {line}")
if failures:
    print(f"FAIL registers: {len(failures)} differences")
    sys.exit(1)
print(f"PASS registers: {len(gold_flops)} register bits paired with the same clock, enable, reset and reset "
      f"value, {len(gold_boxes)} boxes of the same names and cells")
