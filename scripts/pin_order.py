#!/usr/bin/env python3
"""Write the signal pins of a DEF as CSV: port, edge, order along the edge, position and layer."""

import csv
import re
import sys

EDGES = ("north", "east", "south", "west")
RECT = re.compile(r"\+ LAYER (\S+)(?: [A-Z]+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    units = die = None
    pins = []
    statement = []
    inside = False
    with open(path) as definition:
        for number, line in enumerate(definition, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: only a rectangular die is read")
                die = values
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    pins.append((number, " ".join(statement)))
                    statement = []
    if units is None or die is None or not inside:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS")
    return units, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = [edge for edge, touches in zip(EDGES, (y1 == die[3], x1 == die[2], y0 == die[1], x0 == die[0])) if touches]
    return touching[0] if len(touching) == 1 else None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py DEF CSV")
    try:
        units, die, statements = read_pins(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    rows = []
    for number, statement in statements:
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        rect, place = RECT.search(statement), PLACE.search(statement)
        if not rect or not place or place[3] != "N":
            print(f"ERROR {sys.argv[1]}:{number}: pin {name} has no single shape placed in orientation N")
            return 2
        x, y = int(place[1]), int(place[2])
        box = (x + int(rect[2]), y + int(rect[3]), x + int(rect[4]), y + int(rect[5]))
        edge = edge_of(box, die)
        if edge is None:
            print(f"ERROR pin {name} does not touch exactly one edge of the die")
            return 2
        centre = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        rows.append((EDGES.index(edge), centre, name.replace("\\", ""), edge, rect[1]))
    rows.sort()
    with open(sys.argv[2], "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["port", "edge", "order", "position_um", "layer"])
        order = {}
        for _, centre, name, edge, layer in rows:
            order[edge] = order.get(edge, -1) + 1
            writer.writerow([name, edge, order[edge], f"{centre / units:.3f}", layer])
    counts = ", ".join(f"{order.get(edge, -1) + 1} {edge}" for edge in EDGES)
    print(f"pin order: {len(rows)} pins ({counts}) in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
