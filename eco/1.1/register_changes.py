#!/usr/bin/env python3
"""Registers of one unit that the ECO removes, adds or changes, found by comparing its two RTL versions."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def register_bits(module):
    """Each register bit by the name that the netlist gives it: the wire that the register drives,
    with the bit's place in the whole packed wire."""
    bits = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$aldff"):
            continue
        if not cell_name.startswith("$driver$"):
            sys.exit(f"register {cell_name} drives no named wire")
        base = re.sub(r"\[.*$", "", cell_name[len("$driver$"):])
        net = module["netnames"].get(base)
        if net is None:
            sys.exit(f"register {cell_name} has no wire {base}")
        width = len(net["bits"])
        for bit in cell["connections"]["Q"]:
            if bit not in net["bits"]:
                sys.exit(f"a bit of register {cell_name} is not on the wire {base}")
            index = net["bits"].index(bit) + net.get("offset", 0)
            bits.add(base if width == 1 else f"{base}[{index}]")
    return bits


def flatten(name, files, top, folder):
    json_file = folder / f"{name}.json"
    rtlil_file = folder / f"{name}.il"
    script = (f"read_slang {' '.join(files)} --top {top}; proc; flatten; opt_clean; rename {top} unit_{name}; "
              f"write_json {json_file}")
    subprocess.run(["yosys", "-q", "-l", str(folder / f"{name}.log"), "-p", script], check=True,
                   stdout=subprocess.DEVNULL)
    module = json.loads(json_file.read_text())["modules"][f"unit_{name}"]

    # only registers and ports keep their names, so that the comparison pairs nothing else and
    # each register's next state is compared as a function of registers and inputs alone
    kept = sorted({bit.split("[")[0] for bit in register_bits(module)})
    script = (f"read_slang {' '.join(files)} --top {top}; proc; flatten; opt_clean; rename {top} unit_{name}; "
              f"select -set kept {' '.join('w:' + wire for wire in kept)} i:* o:* %%; "
              f"rename -hide w:* @kept %d; async2sync; write_rtlil {rtlil_file}")
    subprocess.run(["yosys", "-q", "-l", str(folder / f"{name}_hidden.log"), "-p", script], check=True,
                   stdout=subprocess.DEVNULL)
    return module, rtlil_file


parser = argparse.ArgumentParser()
parser.add_argument("--old", nargs="+", required=True)
parser.add_argument("--new", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

folder = Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
old, old_rtlil = flatten("old", arguments.old, arguments.top, folder)
new, new_rtlil = flatten("new", arguments.new, arguments.top, folder)
old_bits = register_bits(old)
new_bits = register_bits(new)

# next state of every register that both versions hold, one step from equal registers
script = (f"read_rtlil {old_rtlil}; read_rtlil {new_rtlil}; equiv_make unit_old unit_new equiv; "
          "hierarchy -top equiv; equiv_simple -seq 2; equiv_status")
result = subprocess.run(["yosys", "-p", script], check=True, capture_output=True, text=True)
(folder / "equiv.log").write_text(result.stdout)
summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", result.stdout)
if not summary:
    sys.exit("equiv_status printed no summary")
changed = set()
for gold in re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", result.stdout):
    changed.add(gold)
if len(re.findall(r"Unproven \$equiv", result.stdout)) != int(summary.group(2)):
    sys.exit("an unproven point could not be read")

# a changed register is named by its bits
changed_bits = set()
for bit in sorted(old_bits & new_bits):
    base = bit.split("[")[0]
    if bit in changed or base in changed:
        changed_bits.add(bit)
registers = {bit.split("[")[0] for bit in old_bits | new_bits}
outputs = sorted(changed - registers)
if outputs:
    print(f"outputs whose function changed: {', '.join(outputs)}")

with open(arguments.out, "w") as out:
    for kind, bits in (("removed", old_bits - new_bits), ("added", new_bits - old_bits), ("changed", changed_bits)):
        for bit in sorted(bits):
            out.write(f"{kind} {bit}\n")
print(f"register changes of {arguments.top}: {len(old_bits - new_bits)} removed, {len(new_bits - old_bits)} added, "
      f"{len(changed_bits)} changed, {summary.group(1)} points equal")
