#!/usr/bin/env python3
"""Congestion map of a global route, as a PNG: guided wires per gcell over the tracks that cross it.

usage: congestion_map.py GUIDE_FILE CONGESTION_REPORT OUT_PNG

Each gcell is coloured by the larger of its horizontal and vertical use: the wire guides that run through it
on the layers of that direction, over the tracks those layers have there. A guide of one gcell is a via or
a pin's access and is not counted. The gcell edges that the router's
report lists as full are drawn in white.
"""

import re
import struct
import sys
import zlib

# signal layers and their track pitch in um, as the platform's tracks give them
PITCH = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
SCALE = 3
DBU = 1000
BOX = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d+)$")
REPORT_BOX = re.compile(r"^\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer")


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(fraction):
    # blue through green and yellow to red, red from 100% of the tracks on
    stops = [(0.0, (20, 40, 160)), (0.5, (30, 170, 80)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_guides(path):
    boxes = []
    nets = 0
    state = "name"
    try:
        with open(path) as guides:
            for number, line in enumerate(guides, 1):
                line = line.strip()
                if not line:
                    continue
                if state == "name":
                    if line in "()":
                        fail(f"{path}:{number}: a net name was expected")
                    state = "open"
                elif state == "open":
                    if line != "(":
                        fail(f"{path}:{number}: '(' was expected")
                    state = "box"
                elif line == ")":
                    nets += 1
                    state = "name"
                else:
                    match = BOX.match(line)
                    if not match:
                        fail(f"{path}:{number}: cannot parse guide line '{line}'")
                    x0, y0, x1, y1 = (int(match[i]) for i in range(1, 5))
                    boxes.append((x0, y0, x1, y1, match[5]))
    except OSError as error:
        fail(str(error))
    if state != "name":
        fail(f"{path}: ends inside a net")
    if not boxes:
        fail(f"{path}: no guides")
    return nets, boxes


def read_full_edges(path):
    edges = []
    try:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                if line.lstrip().startswith("bbox"):
                    match = REPORT_BOX.match(line)
                    if not match:
                        fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                    edges.append(tuple(float(match[i]) for i in range(1, 5)))
    except OSError as error:
        fail(str(error))
    return edges


def main():
    if len(sys.argv) != 4:
        fail("usage: congestion_map.py GUIDE_FILE CONGESTION_REPORT OUT_PNG")
    nets, boxes = read_guides(sys.argv[1])
    edges = read_full_edges(sys.argv[2])

    # the gcell is the smallest guide box
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    origin_x = min(box[0] for box in boxes)
    origin_y = min(box[1] for box in boxes)
    columns = max((box[2] - origin_x + gcell - 1) // gcell for box in boxes)
    rows = max((box[3] - origin_y + gcell - 1) // gcell for box in boxes)
    demand = {direction: [[0] * columns for _ in range(rows)] for direction in ("h", "v")}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in PITCH:
            continue
        direction = "h" if layer in HORIZONTAL else "v"
        if (x1 - x0 if direction == "h" else y1 - y0) <= gcell:
            continue
        for row in range((y0 - origin_y) // gcell, (y1 - origin_y + gcell - 1) // gcell):
            for column in range((x0 - origin_x) // gcell, (x1 - origin_x + gcell - 1) // gcell):
                demand[direction][row][column] += 1
    size = gcell / DBU
    capacity = {
        "h": sum(size / PITCH[layer] for layer in PITCH if layer in HORIZONTAL),
        "v": sum(size / PITCH[layer] for layer in PITCH if layer not in HORIZONTAL),
    }

    pixels = [[(0, 0, 0)] * (columns * SCALE) for _ in range(rows * SCALE)]
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            use = max(demand[d][row][column] / capacity[d] for d in ("h", "v"))
            worst = max(worst, use)
            shade = colour(use)
            for dy in range(SCALE):
                line = pixels[(rows - 1 - row) * SCALE + dy]
                for dx in range(SCALE):
                    line[column * SCALE + dx] = shade
    for x0, y0, x1, y1 in edges:
        column = int((x0 * DBU - origin_x) // gcell)
        row = int((y0 * DBU - origin_y) // gcell)
        if 0 <= row < rows and 0 <= column < columns:
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[(rows - 1 - row) * SCALE + dy][column * SCALE + dx] = (255, 255, 255)
    write_png(sys.argv[3], columns * SCALE, rows * SCALE, pixels)
    print(f"congestion map: {nets} nets on {columns} x {rows} gcells of {size:.2f} um, "
          f"worst use {100 * worst:.0f}% of the tracks, {len(edges)} full edges, wrote {sys.argv[3]}")


if __name__ == "__main__":
    main()
