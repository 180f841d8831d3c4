#!/usr/bin/env python3
"""Draws the routing demand of a global route against its adjusted capacity, gcell by gcell."""

import argparse
import re
import struct
import zlib
from collections import Counter

LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}
BLOCKED_OVER_MACROS = {"Metal2", "Metal3", "Metal4"}


def read_guides(path):
    boxes = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in LAYERS:
            boxes.append((*(int(w) for w in words[:4]), words[4]))
    return boxes


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (RM_IHPSG13\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text):
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + round(width * unit), int(y) + round(height * unit)))
    return unit, die, macros


def covered(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    """Black when empty, then blue, green, yellow and red towards full, white above it."""
    if ratio <= 0.0:
        return (0, 0, 0)
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 96)), (0.5, (0, 160, 0)), (0.8, (230, 210, 0)), (1.0, (230, 0, 0))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjustment", nargs=4, type=float, required=True,
                        metavar=("METAL2", "METAL3", "METAL4", "METAL5"))
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = read_guides(args.guide)
    if not boxes:
        raise SystemExit(f"FAIL congestion map: no guides in {args.guide}")
    unit, die, macros = read_macros(args.def_path, args.lef)
    gcell = Counter(x1 - x0 for x0, y0, x1, y1, _ in boxes).most_common(1)[0][0]
    columns = -(-die[2] // gcell)
    rows = -(-die[3] // gcell)
    adjustment = dict(zip(LAYERS, args.adjustment))

    # demand: one track on each gcell edge that a wire crosses, on its own layer
    # a horizontal layer's edges lie between a gcell and the next one east, a vertical layer's
    # between a gcell and the next one north. guides of one gcell are pin access or vias.
    demand = {layer: [0] * (columns * rows) for layer in LAYERS}
    for x0, y0, x1, y1, layer in boxes:
        first_column, last_column = x0 // gcell, (x1 - 1) // gcell
        first_row, last_row = y0 // gcell, (y1 - 1) // gcell
        if LAYERS[layer][0] == "H":
            for column in range(first_column, last_column):
                demand[layer][first_row * columns + column] += 1
        else:
            for row in range(first_row, last_row):
                demand[layer][row * columns + first_column] += 1

    # capacity: tracks across each edge, less the adjustment and the macros' obstructions
    worst = [0.0] * (columns * rows)
    for layer, (direction, pitch) in LAYERS.items():
        for row in range(rows):
            for column in range(columns):
                x0, y0 = column * gcell, row * gcell
                x1, y1 = min(x0 + gcell, die[2]), min(y0 + gcell, die[3])
                if direction == "H":
                    edge = (x1, y0, x1, y1)
                    length = y1 - y0
                else:
                    edge = (x0, y1, x1, y1)
                    length = x1 - x0
                free = length
                if layer in BLOCKED_OVER_MACROS:
                    for m in macros:
                        if direction == "H" and m[0] <= edge[0] <= m[2]:
                            free -= covered(edge[1], edge[3], m[1], m[3])
                        elif direction == "V" and m[1] <= edge[1] <= m[3]:
                            free -= covered(edge[0], edge[2], m[0], m[2])
                capacity = max(0, free) / (pitch * unit) * (1.0 - adjustment[layer])
                used = demand[layer][row * columns + column]
                ratio = used / capacity if capacity > 0.5 else (2.0 if used else 0.0)
                worst[row * columns + column] = max(worst[row * columns + column], ratio)

    # picture, north up, macro outlines in grey
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            rgb = colour(worst[row * columns + column])
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                start = (y * width + column * scale) * 3
                pixels[start:start + 3 * scale] = bytes(rgb) * scale
    for m in macros:
        left, right = m[0] * scale // gcell, min(width - 1, m[2] * scale // gcell)
        bottom, top = m[1] * scale // gcell, min(height - 1, m[3] * scale // gcell)
        for x in range(left, right + 1):
            for y in (bottom, top):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xa0\xa0\xa0"
        for y in range(bottom, top + 1):
            for x in (left, right):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xa0\xa0\xa0"
    write_png(args.out, width, height, pixels)

    over = sum(1 for r in worst if r > 1.0)
    full = sum(1 for r in worst if r > 0.9)
    peak = max(range(len(worst)), key=lambda i: worst[i])
    print(f"congestion map: {columns} x {rows} gcells of {gcell / unit:.1f} um, {over} over the adjusted "
          f"capacity, {full} over 90%, peak {100 * worst[peak]:.0f}% at "
          f"({peak % columns * gcell / unit:.1f}, {peak // columns * gcell / unit:.1f}) um, in {args.out}")


if __name__ == "__main__":
    main()
