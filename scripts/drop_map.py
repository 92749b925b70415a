#!/usr/bin/env python3
"""Static drop map of one supply net from a sign-off run, as a PNG, with the worst places listed.

usage: drop_map.py VOLTAGE_CSV NET_V SUPPLY_V OUT_PNG

NET_V is the net's ideal voltage (the supply for VDD, 0 for VSS).
"""

import csv
import struct
import sys
import zlib

BIN_UM = 0.54
SCALE = 3
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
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


def main():
    if len(sys.argv) != 5:
        fail("usage: drop_map.py VOLTAGE_CSV NET_V SUPPLY_V OUT_PNG")
    path, ideal, supply, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    reader = csv.reader(handle)
    if next(reader, None) != COLUMNS:
        fail(f"{path}:1: header is not {','.join(COLUMNS)}")
    points = []
    for number, row in enumerate(reader, start=2):
        if len(row) != len(COLUMNS):
            fail(f"{path}:{number}: {len(row)} fields")
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            fail(f"{path}:{number}: cannot parse")
        points.append((abs(ideal - volts), x, y, row[0]))
    if not points:
        fail(f"{path}: no pin")

    # worst drop in each bin, north up
    worst = max(drop for drop, _, _, _ in points)
    columns = int(max(x for _, x, _, _ in points) / BIN_UM) + 2
    rows = int(max(y for _, _, y, _ in points) / BIN_UM) + 2
    grid = [[-1.0] * columns for _ in range(rows)]
    for drop, x, y, _ in points:
        row, column = rows - 1 - int(y / BIN_UM), int(x / BIN_UM)
        grid[row][column] = max(grid[row][column], drop)
    pixels = []
    for line in grid:
        row = [(0, 0, 0) if drop < 0 else colour(drop / worst) for drop in line for _ in range(SCALE)]
        pixels += [row] * SCALE
    write_png(out, columns * SCALE, rows * SCALE, pixels)

    print(f"{len(points)} pins, worst drop {1e3 * worst:.2f} mV ({100 * worst / supply:.3f}%); worst places:")
    shown = []
    for drop, x, y, instance in sorted(points, reverse=True):
        if all(abs(x - sx) > 5 or abs(y - sy) > 5 for sx, sy in shown):
            shown.append((x, y))
            print(f"  {1e3 * drop:.2f} mV at ({x:.2f}, {y:.2f}) {instance}")
        if len(shown) == 5:
            break


if __name__ == "__main__":
    main()
