#!/usr/bin/env python3
"""Compares the port figures of flat timing on the hand-off SPEF with those on sign-off's own
extraction, scene by scene and port by port."""
import argparse
import csv
import re
import sys

LABEL = "hand-off SPEF"
ROW = re.compile(r"^(\S+) (input|output) ((?:setup|hold|arrival_max|arrival_min)_(?:rise|fall)) (-|-?[0-9]+\.[0-9]+)$")
HEADER = re.compile(r"^scene (\S+) (\S+) (\S+)$")

# a lower requirement, an earlier latest arrival and a later earliest arrival promise the chip more
LOWER_IS_OPTIMISTIC = ("setup", "hold", "arrival_max")


def fail(reason):
    print(f"FAIL {LABEL}: {reason}")
    sys.exit(1)


def read_figures(path, mode, corner):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header or header.group(1, 2) != (mode, corner):
        fail(f"{path} does not begin with the scene {mode} {corner}")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        row = ROW.match(line)
        if not row:
            fail(f"unread line {number} of {path}: {line!r}")
        port, _, figure, value = row.groups()
        if (port, figure) in figures:
            fail(f"{port} {figure} twice in {path}")
        figures[(port, figure)] = None if value == "-" else float(value)
    if not figures:
        fail(f"no port figure in {path}")
    return header.group(3), figures


def spoken(figure):
    return figure.replace("_", " ")


parser = argparse.ArgumentParser()
parser.add_argument("--scene", nargs=4, action="append", required=True,
                    metavar=("MODE", "CORNER", "HANDOFF", "SIGNOFF"))
parser.add_argument("--margin-ns", type=float, required=True)
parser.add_argument("--list-ns", type=float, required=True)
parser.add_argument("--table", required=True)
arguments = parser.parse_args()

rows = []
over = []
missing = []
untimed = 0
compared = 0
widest = None
for mode, corner, handoff_path, signoff_path in arguments.scene:
    handoff_spef, handoff = read_figures(handoff_path, mode, corner)
    signoff_spef, signoff = read_figures(signoff_path, mode, corner)
    if handoff_spef == signoff_spef:
        fail(f"both sides of {mode} {corner} were timed on {handoff_spef}")
    for key in sorted(set(handoff) ^ set(signoff)):
        side = "sign-off" if key in handoff else "hand-off"
        missing.append(f"{key[0]} {spoken(key[1])} in {mode} {corner} has no row on the {side} side")
    scene_widest = None
    for key in sorted(set(handoff) & set(signoff)):
        port, figure = key
        before, after = handoff[key], signoff[key]
        if before is None and after is None:
            untimed += 1
            continue
        if before is None or after is None:
            side = "hand-off" if before is None else "sign-off"
            missing.append(f"{port} {spoken(figure)} in {mode} {corner} is not timed on the {side} side")
            continue
        compared += 1
        difference = after - before
        lower = figure.rsplit("_", 1)[0] in LOWER_IS_OPTIMISTIC
        if difference == 0:
            optimistic = "neither"
        elif (difference > 0) == lower:
            optimistic = "hand-off"
        else:
            optimistic = "sign-off"
        row = (mode, corner, port, figure, before, after, difference, optimistic)
        if abs(difference) > arguments.list_ns:
            rows.append(row)
        if abs(difference) >= arguments.margin_ns:
            over.append(row)
        if scene_widest is None or abs(difference) > abs(scene_widest[6]):
            scene_widest = row
    if scene_widest is None:
        fail(f"no figure timed on both sides in {mode} {corner}")
    mode, corner, port, figure, before, after, difference, optimistic = scene_widest
    print(f"{mode} {corner}: widest difference {abs(difference):.3f} ns at {port} {spoken(figure)}"
          f" ({before:.3f} ns on the hand-off SPEF, {after:.3f} ns on sign-off's), {optimistic} the more optimistic")
    if widest is None or abs(difference) > abs(widest[6]):
        widest = scene_widest

rows.sort(key=lambda row: -abs(row[6]))
with open(arguments.table, "w", newline="") as stream:
    table = csv.writer(stream)
    table.writerow(["mode", "corner", "port", "figure", "handoff_ns", "signoff_ns", "difference_ns", "more_optimistic"])
    for row in rows:
        table.writerow(list(row[:4]) + [f"{value:.4f}" for value in row[4:7]] + [row[7]])

if missing:
    for line in missing[:10]:
        print(f"missing: {line}")
    fail(f"{len(missing)} port figure{'s' if len(missing) != 1 else ''} missing on one side, the first {missing[0]}")

mode, corner, port, figure, before, after, difference, optimistic = widest
where = f"{abs(difference):.3f} ns at {port} {spoken(figure)} in {mode} {corner} ({optimistic} the more optimistic)"
if over:
    fail(f"{len(over)} figure{'s' if len(over) != 1 else ''} at or over the margin of {arguments.margin_ns:.3f} ns, the widest {where},"
         f" {len(rows)} over {arguments.list_ns:.3f} ns in {arguments.table}")
scenes = len(arguments.scene)
print(f"PASS {LABEL}: {compared} figures in {scenes} scene{'s' if scenes != 1 else ''} within {arguments.margin_ns:.3f} ns"
      f" of sign-off's parasitics, the widest {where}, {len(rows)} over {arguments.list_ns:.3f} ns in"
      f" {arguments.table}, {untimed} untimed on both sides")
