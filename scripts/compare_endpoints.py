#!/usr/bin/env python3
"""Compare the flow's endpoint slacks on the final layout with sign-off's, endpoint by endpoint.

An endpoint's figure is its worst slack of one kind (max or min) over all its rows. Sign-off
writes one row for each endpoint and path group, so a register input that is checked against
its own clock and under a set_max_delay from clk_rx has two max rows, and only the worse
counts. Setup, recovery, latch setup and output setup are all max checks, and hold, removal
and output hold are min checks, as in sign-off's own worst figures.
"""

import argparse
import csv
import glob
import math
import os
import sys

SETS = [
    ("func", "slow", "max"),
    ("shift", "slow", "max"),
    ("func", "slow", "min"),
    ("func", "typ", "min"),
    ("func", "fast", "min"),
    ("shift", "slow", "min"),
    ("shift", "typ", "min"),
    ("shift", "fast", "min"),
]
CHECK_NAMES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def read_slacks(path, other_kinds):
    """Worst row of each endpoint and kind. Rows of other_kinds are skipped; with None, any
    row that is not a slack or sink row is an error."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    worst = {"max": {}, "min": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                if other_kinds is None and fields[0] != "sink":
                    raise Unreadable(f"unread line {number} of {path}: {line.strip()}")
                continue
            if len(fields) != 7 or fields[1] not in worst:
                raise Unreadable(f"unread slack row {number} of {path}: {line.strip()}")
            _, kind, check, _, value, endpoint, startpoint = fields
            try:
                slack = float(value)
            except ValueError:
                slack = math.nan
            if not math.isfinite(slack):
                raise Unreadable(f"slack '{value}' in line {number} of {path} is not a number")
            if endpoint == "":
                raise Unreadable(f"no endpoint in line {number} of {path}")
            held = worst[kind].get(endpoint)
            if held is None or slack < held[0]:
                worst[kind][endpoint] = (slack, check, startpoint)
    for kind, rows in worst.items():
        if not rows:
            raise Unreadable(f"no {kind} slack rows in {path}")
    return worst


def signoff_file(root, mode, corner):
    matches = sorted(glob.glob(os.path.join(root, mode, corner + "_*", "sta.tsv")))
    if len(matches) != 1:
        raise Unreadable(f"{len(matches)} sign-off files match {root}/{mode}/{corner}_*/sta.tsv, not one")
    return matches[0]


def ranked(rows):
    return sorted(rows, key=lambda endpoint: (rows[endpoint][0], endpoint))


def compare_set(args, mode, corner, kind, cache, writer):
    label = f"{mode} {corner} {CHECK_NAMES[kind]}"
    try:
        signoff_path = signoff_file(args.signoff, mode, corner)
        flow_path = os.path.join(args.flow, f"{mode}_{corner}.tsv")
        for path, other_kinds in ((signoff_path, True), (flow_path, None)):
            if path not in cache:
                cache[path] = read_slacks(path, other_kinds)
        signoff = cache[signoff_path][kind]
        flow = cache[flow_path][kind]
    except Unreadable as error:
        print(f"FAIL endpoints {label}: {error}")
        writer.writerow([mode, corner, CHECK_NAMES[kind], "", "", "", "", "", "", "", "", "", "", "", str(error)])
        return False

    signoff_rank = {endpoint: rank for rank, endpoint in enumerate(ranked(signoff), 1)}
    flow_rank = {endpoint: rank for rank, endpoint in enumerate(ranked(flow), 1)}
    chosen = [endpoint for endpoint in signoff_rank if signoff_rank[endpoint] <= args.count]
    extra = [endpoint for endpoint in flow_rank if flow_rank[endpoint] <= args.count and
             (endpoint not in signoff_rank or signoff_rank[endpoint] > args.count)]
    extra.sort(key=lambda endpoint: (signoff_rank.get(endpoint, len(signoff_rank) + 1), endpoint))

    print(f"\n{label}: {len(signoff)} endpoints at sign-off ({signoff_path}), {len(flow)} in the flow ({flow_path})")
    print(f"{'rank':>5} {'flow':>5}  {'sign-off':>10} {'flow':>10} {'diff':>8}  {'check':<13} endpoint")
    missing = []
    over = []
    other_checks = 0
    widest = None
    for endpoint in chosen + extra:
        signoff_row = signoff.get(endpoint)
        flow_row = flow.get(endpoint)
        signoff_text = f"{signoff_row[0]:.3f}" if signoff_row else "-"
        flow_text = f"{flow_row[0]:.3f}" if flow_row else "-"
        check = signoff_row[1] if signoff_row else flow_row[1]
        if signoff_row and flow_row:
            difference = flow_row[0] - signoff_row[0]
            difference_text = f"{difference:+.3f}"
            if widest is None or abs(difference) > abs(widest[0]):
                widest = (difference, endpoint)
            if round(abs(difference), 6) > args.tolerance:
                over.append(endpoint)
                result = "over"
            else:
                result = "within"
            if signoff_row[1] != flow_row[1]:
                other_checks += 1
                check = f"{signoff_row[1]}/{flow_row[1]}"
        else:
            difference = None
            difference_text = "-"
            missing.append(endpoint)
            result = "missing at sign-off" if flow_row else "missing in the flow"
        marker = "" if endpoint in signoff_rank and signoff_rank[endpoint] <= args.count else " (flow's worst)"
        print(f"{signoff_rank.get(endpoint, '-'):>5} {flow_rank.get(endpoint, '-'):>5}  {signoff_text:>10} "
              f"{flow_text:>10} {difference_text:>8}  {check:<13} {endpoint}{marker}")
        writer.writerow([mode, corner, CHECK_NAMES[kind], signoff_rank.get(endpoint, ""), flow_rank.get(endpoint, ""),
                         endpoint, signoff_row[1] if signoff_row else "", flow_row[1] if flow_row else "",
                         f"{signoff_row[0]:.6f}" if signoff_row else "", f"{flow_row[0]:.6f}" if flow_row else "",
                         f"{difference:.6f}" if difference is not None else "",
                         signoff_row[2] if signoff_row else "", flow_row[2] if flow_row else "", result, ""])

    worst_signoff = ranked(signoff)[0]
    worst_flow = ranked(flow)[0]
    print(f"worst: sign-off {signoff[worst_signoff][0]:.3f} at {worst_signoff}, "
          f"flow {flow[worst_flow][0]:.3f} at {worst_flow}")
    widest_text = f"{widest[0]:+.3f} ns at {widest[1]}" if widest else "none"
    compared = len(chosen) + len(extra)
    if other_checks:
        print(f"note: {other_checks} endpoints have another check type on the two sides")
    if missing or over:
        reasons = []
        if over:
            reasons.append(f"{len(over)} more than {args.tolerance:.3f} ns apart")
        if missing:
            reasons.append(f"{len(missing)} missing on one side, first {missing[0]}")
        print(f"FAIL endpoints {label}: {', '.join(reasons)} of {compared}; widest {widest_text}")
        return False
    print(f"PASS endpoints {label}: {compared} endpoints within {args.tolerance:.3f} ns; widest {widest_text}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, holding MODE/CORNER_*/sta.tsv")
    parser.add_argument("--flow", required=True, help="folder of the flow's MODE_CORNER.tsv")
    parser.add_argument("--csv", required=True, help="table of every compared endpoint")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()

    cache = {}
    results = []
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "check", "signoff_rank", "flow_rank", "endpoint", "signoff_check",
                         "flow_check", "signoff_slack", "flow_slack", "difference", "signoff_startpoint",
                         "flow_startpoint", "result", "error"])
        for mode, corner, kind in SETS:
            results.append(compare_set(args, mode, corner, kind, cache, writer))

    print()
    passed = sum(results)
    if passed == len(SETS):
        print(f"PASS endpoints: {len(SETS)} sets, the {args.count} worst endpoints of each within {args.tolerance:.3f} ns")
        return 0
    print(f"FAIL endpoints: {len(SETS) - passed} of {len(SETS)} sets")
    return 1


if __name__ == "__main__":
    sys.exit(main())
