#!/usr/bin/env python3
"""Distance from a clock port to the first cell of its net, from a DEF, against a bound in um.

usage: root_distance.py DEF PORT BOUND_UM
"""

import re
import sys


def fail(message):
    sys.exit(f"root_distance: {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: root_distance.py DEF PORT BOUND_UM")
    path, port, bound = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE line")
    scale = float(units.group(1))

    pin = re.search(rf"^\s+- {re.escape(port)} \+ NET {re.escape(port)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                    text, re.M | re.S)
    if not pin:
        fail(f"{path}: no placed pin {port}")
    net = re.search(rf"^\s+- {re.escape(port)} \( PIN {re.escape(port)} \) \( (\S+) (\S+) \)", text, re.M)
    if not net:
        fail(f"{path}: net {port} has no cell after its pin")
    root = net.group(1)
    cell = re.search(rf"^\s+- {re.escape(root)} (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)
    if not cell:
        fail(f"{path}: no placed component {root}")

    pin_x, pin_y = int(pin.group(1)) / scale, int(pin.group(2)) / scale
    cell_x, cell_y = int(cell.group(2)) / scale, int(cell.group(3)) / scale
    distance = abs(cell_x - pin_x) + abs(cell_y - pin_y)
    verdict = "ok  " if distance <= bound else "FAIL"
    print(f"{verdict} {port} root {root} ({cell.group(1)}) at ({cell_x:.2f}, {cell_y:.2f}) um, "
          f"{distance:.1f} um from its pin at ({pin_x:.2f}, {pin_y:.2f}) um, bound {bound:g} um")
    sys.exit(0 if distance <= bound else 1)


main()
