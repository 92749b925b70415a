#!/usr/bin/env python3
"""Compare the outline, pins, memory macros and power grid of two DEF files, and with --cells every
component's master, status, place and orientation. With --derivative, the second DEF is a layout of the same
block on another outline, and only the pin edges and order, the macro lanes and the M7 supply straps are
compared."""

import argparse
import collections
import re
import sys
from fractions import Fraction

MACROS = ("fakeram7_256x32", "fakeregfile_128x64")
SUPPLIES = ("VDD", "VSS")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED")


class Unreadable(Exception):
    pass


def statements(lines, path, section):
    """Split a section's lines into statements of tokens, each ending at ';'."""
    tokens = []
    for number, line in lines:
        for token in line.split():
            if token == ";":
                if tokens:
                    yield number, tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield number, tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise Unreadable(f"{path}: {section} ends inside a statement")


def read_sections(path, wanted):
    """Header lines and the lines of each wanted section, with their line numbers."""
    header = []
    sections = {}
    current = None
    expected = {}
    try:
        with open(path, errors="strict") as definition:
            for number, line in enumerate(definition, 1):
                words = line.split()
                if not words:
                    continue
                if current is not None:
                    if words[:2] == ["END", current]:
                        current = None
                    else:
                        sections[current].append((number, line))
                    continue
                if words[0] in wanted and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    if current in sections:
                        raise Unreadable(f"{path}:{number}: second {current} section")
                    sections[current] = []
                    try:
                        expected[current] = int(words[1])
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: bad count in '{line.strip()}'")
                elif words[0] in ("UNITS", "DIEAREA", "ROW", "DESIGN"):
                    header.append((number, line))
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if current is not None:
        raise Unreadable(f"{path}: no END {current}")
    for section in wanted:
        sections.setdefault(section, [])
        expected.setdefault(section, 0)
    return header, sections, expected


class Reader:
    def __init__(self, path):
        self.path = path
        self.units = None

    def fail(self, number, message):
        raise Unreadable(f"{self.path}:{number}: {message}")

    def length(self, number, text):
        try:
            return Fraction(int(text), self.units)
        except ValueError:
            self.fail(number, f"'{text}' is no whole number")

    def point(self, number, tokens, index, previous=None):
        """A point '( x y )' at tokens[index]; '*' repeats the previous point's coordinate."""
        if tokens[index:index + 1] != ["("] or len(tokens) < index + 4 or tokens[index + 3] != ")":
            self.fail(number, f"expected a point at '{' '.join(tokens[index:index + 4])}'")
        values = []
        for axis, text in enumerate(tokens[index + 1:index + 3]):
            if text == "*":
                if previous is None:
                    self.fail(number, "'*' in the first point")
                values.append(previous[axis])
            else:
                values.append(self.length(number, text))
        return tuple(values), index + 4

    def header(self, lines):
        die = None
        rows = []
        for number, line in lines:
            words = line.replace(";", " ; ").split()
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                    self.fail(number, f"unreadable UNITS: {line.strip()}")
                self.units = int(words[3])
        if self.units is None:
            raise Unreadable(f"{self.path}: no UNITS")
        for number, line in lines:
            words = line.replace(";", " ; ").split()
            if words[0] == "DIEAREA":
                points = []
                index = 1
                while index < len(words) and words[index] == "(":
                    point, index = self.point(number, words, index, points[-1] if points else None)
                    points.append(point)
                if words[index:] != [";"] or len(points) < 2:
                    self.fail(number, f"unreadable DIEAREA: {line.strip()}")
                die = tuple(points)
            elif words[0] == "ROW":
                if len(words) < 7 or words[-1] != ";":
                    self.fail(number, f"unreadable ROW: {line.strip()}")
                x, y = self.length(number, words[3]), self.length(number, words[4])
                count_x = count_y = 1
                step_x = step_y = Fraction(0)
                rest = words[6:-1]
                if rest[:1] == ["DO"]:
                    if len(rest) < 4 or rest[2] != "BY":
                        self.fail(number, f"unreadable ROW: {line.strip()}")
                    count_x, count_y = int(rest[1]), int(rest[3])
                    if rest[4:5] == ["STEP"]:
                        step_x, step_y = self.length(number, rest[5]), self.length(number, rest[6])
                rows.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y))
        if die is None:
            raise Unreadable(f"{self.path}: no DIEAREA")
        if not rows:
            raise Unreadable(f"{self.path}: no ROW")
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        return die, core, len(rows)

    def pins(self, lines, expected):
        pins = {}
        for number, tokens in statements(lines, self.path, "PINS"):
            if tokens[0] != "-" or len(tokens) < 2:
                self.fail(number, f"unreadable pin: {' '.join(tokens[:6])}")
            name = tokens[1]
            attributes = {}
            ports = []
            port = None
            index = 2
            while index < len(tokens):
                if tokens[index] != "+":
                    self.fail(number, f"pin {name}: unexpected '{tokens[index]}'")
                keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
                index += 2
                if keyword == "PORT":
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                elif keyword in ("LAYER", "POLYGON", "VIA"):
                    if port is None:
                        port = {"shapes": [], "place": None}
                        ports.append(port)
                    start = index
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    port["shapes"].append(self.shape(number, name, keyword, tokens[start:index]))
                elif keyword in PLACEMENTS:
                    if port is None:
                        port = {"shapes": [], "place": None}
                        ports.append(port)
                    if keyword == "UNPLACED":
                        port["place"] = (keyword,)
                    else:
                        point, index = self.point(number, tokens, index)
                        if index >= len(tokens):
                            self.fail(number, f"pin {name}: no orientation")
                        port["place"] = (keyword, point, tokens[index])
                        index += 1
                elif keyword:
                    start = index
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    attributes[keyword] = " ".join(tokens[start:index])
                else:
                    self.fail(number, f"pin {name}: '+' without a keyword")
            if name in pins:
                self.fail(number, f"pin {name} listed twice")
            pins[name] = {
                "direction": attributes.get("DIRECTION", ""),
                "ports": sorted((tuple(sorted(port["shapes"])), port["place"] or ("none",)) for port in ports),
            }
        if len(pins) != expected:
            raise Unreadable(f"{self.path}: PINS announces {expected} pins and holds {len(pins)}")
        return pins

    def shape(self, number, name, keyword, tokens):
        layer = tokens[0] if tokens else ""
        index = 1
        extra = []
        while index < len(tokens) and tokens[index] != "(":
            extra.append(tokens[index])
            index += 1
        points = []
        while index < len(tokens):
            point, index = self.point(number, tokens, index, points[-1] if points else None)
            points.append(point)
        if not layer or not points:
            self.fail(number, f"pin {name}: unreadable {keyword} {' '.join(tokens)}")
        return (keyword, layer, tuple(extra), tuple(points))

    def components(self, lines, expected, cells=False):
        macros = {}
        count = 0
        for number, tokens in statements(lines, self.path, "COMPONENTS"):
            if tokens[0] != "-" or len(tokens) < 3:
                self.fail(number, f"unreadable component: {' '.join(tokens[:6])}")
            count += 1
            name, master = tokens[1], tokens[2]
            if master not in MACROS and not cells:
                continue
            place = None
            index = 3
            while index < len(tokens):
                if tokens[index] != "+" or index + 1 >= len(tokens):
                    self.fail(number, f"component {name}: unexpected '{tokens[index]}'")
                keyword = tokens[index + 1]
                index += 2
                if keyword in PLACEMENTS:
                    if keyword == "UNPLACED":
                        place = (keyword, None, None)
                    else:
                        point, index = self.point(number, tokens, index)
                        if index >= len(tokens):
                            self.fail(number, f"component {name}: no orientation")
                        place = (keyword, point, tokens[index])
                        index += 1
                else:
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
            if place is None:
                self.fail(number, f"macro {name} has no placement")
            macros[name] = (master,) + place
        if count != expected:
            raise Unreadable(f"{self.path}: COMPONENTS announces {expected} components and holds {count}")
        return macros

    def special_nets(self, lines, expected, every_net=False):
        nets = {}
        count = 0
        for number, tokens in statements(lines, self.path, "SPECIALNETS"):
            if tokens[0] != "-" or len(tokens) < 2:
                self.fail(number, f"unreadable special net: {' '.join(tokens[:6])}")
            count += 1
            name = tokens[1]
            if name not in SUPPLIES and not every_net:
                continue
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index) if ")" in tokens[index:] else -1
                if end < 0:
                    self.fail(number, f"special net {name}: open connection")
                connections.append(" ".join(tokens[index + 1:end]))
                index = end + 1
            attributes = []
            wires = collections.Counter()
            while index < len(tokens):
                if tokens[index] != "+" or index + 1 >= len(tokens):
                    self.fail(number, f"special net {name}: unexpected '{tokens[index]}'")
                keyword = tokens[index + 1]
                index += 2
                start = index
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1:index + 2] != ["SHAPE"]
                                                       and tokens[index + 1:index + 2] != ["STYLE"]
                                                       and tokens[index + 1:index + 2] != ["MASK"]):
                        index += 1
                    for wire in self.wiring(number, name, keyword, tokens[start:index]):
                        wires[wire] += 1
                elif keyword in ("RECT", "POLYGON"):
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    body = tokens[start:index]
                    points = []
                    at = 1
                    while at < len(body) and body[at] != "(":
                        at += 1
                    extra = tuple(body[1:at])
                    while at < len(body):
                        point, at = self.point(number, body, at, points[-1] if points else None)
                        points.append(point)
                    if not body or not points:
                        self.fail(number, f"special net {name}: unreadable {keyword}")
                    wires[(keyword, body[0], extra, tuple(points))] += 1
                else:
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    attributes.append(" ".join([keyword] + tokens[start:index]))
            nets[name] = {"connections": sorted(connections), "attributes": sorted(attributes), "wires": wires}
        if count != expected:
            raise Unreadable(f"{self.path}: SPECIALNETS announces {expected} nets and holds {count}")
        return nets

    def wiring(self, number, name, kind, tokens):
        """Each segment of a routed special wiring: layer, width, shape and the rest, '*' resolved."""
        segments = []
        current = []
        for token in tokens:
            if token == "NEW":
                segments.append(current)
                current = []
            else:
                current.append(token)
        segments.append(current)
        if kind == "SHIELD" and segments[0]:
            segments[0] = segments[0][1:]
        found = []
        for segment in segments:
            if len(segment) < 2:
                self.fail(number, f"special net {name}: unreadable segment '{' '.join(segment)}'")
            layer = segment[0]
            width = self.length(number, segment[1])
            options = []
            index = 2
            while index < len(segment) and segment[index] == "+":
                if index + 2 >= len(segment):
                    self.fail(number, f"special net {name}: unreadable segment option")
                options.append((segment[index + 1], segment[index + 2]))
                index += 3
            path = []
            previous = None
            while index < len(segment):
                token = segment[index]
                if token == "(":
                    point, index = self.point(number, segment, index, previous)
                    previous = point
                    path.append(point)
                elif token == "DO":
                    if index + 6 >= len(segment) or segment[index + 2] != "BY" or segment[index + 4] != "STEP":
                        self.fail(number, f"special net {name}: unreadable via array")
                    path.append(("array", int(segment[index + 1]), int(segment[index + 3]),
                                 self.length(number, segment[index + 5]), self.length(number, segment[index + 6])))
                    index += 7
                elif token in ("MASK",):
                    path.append(("mask", segment[index + 1]))
                    index += 2
                elif token[0].isalpha() or token[0] == "_":
                    path.append(("via", token))
                    index += 1
                    if index < len(segment) and segment[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        path.append(("orient", segment[index]))
                        index += 1
                else:
                    self.fail(number, f"special net {name}: unexpected '{token}'")
            if not path:
                self.fail(number, f"special net {name}: segment without points")
            found.append((kind, layer, width, tuple(sorted(options)), tuple(path)))
        return found


def read_def(path, cells=False, every_net=False):
    reader = Reader(path)
    header, sections, expected = read_sections(path, ("PINS", "COMPONENTS", "SPECIALNETS"))
    die, core, rows = reader.header(header)
    return {
        "counts": expected,
        "sites": {line.split()[2] for _, line in header if line.split()[0] == "ROW"},
        "units": reader.units,
        "die": die,
        "core": core,
        "rows": rows,
        "pins": reader.pins(sections["PINS"], expected["PINS"]),
        "macros": reader.components(sections["COMPONENTS"], expected["COMPONENTS"], cells),
        "supplies": reader.special_nets(sections["SPECIALNETS"], expected["SPECIALNETS"], every_net),
    }


def text(value):
    """Lengths in microns, everything else as it stands."""
    if isinstance(value, Fraction):
        return f"{float(value):g}"
    if isinstance(value, tuple):
        inner = " ".join(text(item) for item in value)
        return f"({inner})"
    return str(value)


def compare(a, b):
    differences = []

    def differ(what, left, right):
        differences.append(f"{what}: {text(left)} in A, {text(right)} in B")

    if a["die"] != b["die"]:
        differ("die area", a["die"], b["die"])
    if a["core"] != b["core"]:
        differ("core (extent of the rows)", a["core"], b["core"])
    if a["rows"] != b["rows"]:
        differ("row count", a["rows"], b["rows"])

    for name in sorted(set(a["pins"]) | set(b["pins"])):
        left, right = a["pins"].get(name), b["pins"].get(name)
        if left is None or right is None:
            differences.append(f"pin {name}: only in {'B' if left is None else 'A'}")
            continue
        if left["direction"] != right["direction"]:
            differ(f"pin {name} direction", left["direction"], right["direction"])
        if left["ports"] != right["ports"]:
            shapes = [sorted(port[0] for port in side["ports"]) for side in (left, right)]
            places = [sorted(port[1] for port in side["ports"]) for side in (left, right)]
            if shapes[0] != shapes[1]:
                differ(f"pin {name} shapes", tuple(shapes[0]), tuple(shapes[1]))
            if places[0] != places[1]:
                differ(f"pin {name} placement", tuple(places[0]), tuple(places[1]))
            if shapes[0] == shapes[1] and places[0] == places[1]:
                differences.append(f"pin {name}: its shapes sit under other placements")

    for name in sorted(set(a["macros"]) | set(b["macros"])):
        left, right = a["macros"].get(name), b["macros"].get(name)
        kind = "macro" if (left or right)[0] in MACROS else "cell"
        if left is None or right is None:
            differences.append(f"{kind} {name}: only in {'B' if left is None else 'A'}")
            continue
        for label, index in (("master", 0), ("status", 1), ("location", 2), ("orientation", 3)):
            if left[index] != right[index]:
                differ(f"{kind} {name} {label}", left[index], right[index])

    for name in SUPPLIES:
        left, right = a["supplies"].get(name), b["supplies"].get(name)
        if left is None or right is None:
            if left is not right:
                differences.append(f"supply net {name}: only in {'B' if left is None else 'A'}")
            continue
        if left["connections"] != right["connections"]:
            differ(f"supply net {name} connections", tuple(left["connections"]), tuple(right["connections"]))
        if left["attributes"] != right["attributes"]:
            differ(f"supply net {name} attributes", tuple(left["attributes"]), tuple(right["attributes"]))
        only_a = left["wires"] - right["wires"]
        only_b = right["wires"] - left["wires"]
        for wires, side in ((only_a, "A"), (only_b, "B")):
            for wire, count in sorted(wires.items(), key=lambda item: text(item[0])):
                kind, layer, *rest = wire
                times = f" ({count} times)" if count > 1 else ""
                differences.append(f"supply net {name}: wire only in {side}{times}: {kind} {layer} {text(tuple(rest))}")
    return differences


# derivative layout on another outline

EDGES = ("north", "east", "south", "west")
CAPTURE, TABLE = MACROS
# the pair index as PAIR_INSTANCES in flow/config.mk takes it, read from the name without its escapes
PAIR = re.compile(r"^[^.]*\[([0-9]+)\]\.")
LAYOUTS = ("base", "derivative")
# x and y after a DEF orientation, as (x, y) -> (a x + b y, c x + d y)
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_sizes(paths):
    """Width and height of every MACRO and SITE in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        try:
            with open(path) as lef:
                for number, line in enumerate(lef, 1):
                    words = line.split()
                    if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                        name = words[1]
                    elif name and words[:1] == ["SIZE"]:
                        if len(words) < 4 or words[2] != "BY":
                            raise Unreadable(f"{path}:{number}: unreadable SIZE")
                        sizes[name] = (Fraction(words[1]), Fraction(words[3]))
                    elif name and words == ["END", name]:
                        name = None
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise Unreadable(f"{path}: {error}")
    return sizes


def microns(value):
    return f"{float(value):g}"


def pin_boxes(pin):
    """Bounding boxes of a pin's shapes on the die, None when a port is not placed."""
    boxes = []
    for shapes, place in pin["ports"]:
        if place[0] in ("none", "UNPLACED") or place[2] not in TURNS:
            return None
        (x, y), (a, b, c, d) = place[1], TURNS[place[2]]
        for keyword, layer, extra, corners in shapes:
            if keyword != "VIA":
                moved = [(x + a * px + b * py, y + c * px + d * py) for px, py in corners]
                boxes.append((min(point[0] for point in moved), min(point[1] for point in moved),
                              max(point[0] for point in moved), max(point[1] for point in moved)))
    return boxes


def pin_sides(layout, where, failures):
    """Edge and position along the edge of every pin, from the die edges its shapes touch."""
    points = layout["die"]
    west, south = min(point[0] for point in points), min(point[1] for point in points)
    east, north = max(point[0] for point in points), max(point[1] for point in points)
    sides = {}
    for name, pin in layout["pins"].items():
        boxes = pin_boxes(pin)
        if not boxes:
            failures.append(f"pin {name} in the {where} has no placed shape")
            continue
        touching = {}
        for box in boxes:
            for edge, touches in zip(EDGES, (box[3] == north, box[2] == east, box[1] == south, box[0] == west)):
                if touches:
                    touching.setdefault(edge, []).append(box)
        position = None
        if len(touching) == 1:
            edge, hits = next(iter(touching.items()))
            axis = 0 if edge in ("north", "south") else 1
            position = (min(box[axis] for box in hits) + max(box[axis + 2] for box in hits)) / 2
        sides[name] = (" and ".join(touching) or "none", position)
    return sides


def on(edge):
    return "no edge" if edge == "none" else f"the {edge} edge"


def pairs_of(layout, where, failures):
    pairs = {}
    for name, (master, status, point, orientation) in layout["macros"].items():
        match = PAIR.match(name.replace("\\", ""))
        if point is None:
            failures.append(f"macro {name} in the {where} is not placed")
        elif not match:
            failures.append(f"macro {name} in the {where} belongs to no pair")
        else:
            pairs.setdefault(int(match[1]), []).append(name)
    return pairs


def straps_of(layout, where, failures):
    """Place and width of the M7 straps of each supply, and the other nets with M7 wiring."""
    straps = {name: [] for name in SUPPLIES}
    others = set()
    for name, net in layout["supplies"].items():
        for wire, count in net["wires"].items():
            if wire[1] != "M7":
                continue
            if name not in SUPPLIES:
                others.add(name)
                continue
            path = wire[4] if wire[0] not in ("RECT", "POLYGON") else ()
            if len(path) != 2 or not all(isinstance(point[0], Fraction) for point in path) or path[0][0] != path[1][0]:
                failures.append(f"{name} in the {where} has M7 wiring that is no vertical strap: {text(wire)}")
                continue
            straps[name] += [(path[0][0], wire[2])] * count
    return straps, others


def report(lines, failures, summary):
    lines.extend(f"FAIL {failure}" for failure in failures) if failures else lines.append(f"ok   {summary}")


def compare_pins(layouts):
    lines = []
    names = [set(layout["pins"]) for layout in layouts]
    report(lines, [f"pin {name} only in the {LAYOUTS[side]}" for side in (0, 1)
                   for name in sorted(names[side] - names[1 - side])], f"pins: the same {len(names[0])} in both")

    failures = []
    sides = [pin_sides(layout, where, failures) for layout, where in zip(layouts, LAYOUTS)]
    for name in sorted(set(sides[0]) & set(sides[1])):
        if sides[0][name][0] != sides[1][name][0]:
            failures.append(f"pin {name} on {on(sides[0][name][0])} in the base, "
                            f"on {on(sides[1][name][0])} in the derivative")
    edges = collections.Counter(edge for edge, _ in sides[0].values())
    listed = [edge for edge in EDGES if edge in edges] + sorted(set(edges) - set(EDGES))
    report(lines, failures, "pin edges as in the base: " + ", ".join(f"{edges[edge]} on {on(edge)}" for edge in listed))

    # A pin on another edge is reported above, so each edge's order is taken over the pins it holds in both.
    for edge in EDGES:
        common = [name for name in sides[0] if sides[0][name][0] == edge and sides[1].get(name, ("",))[0] == edge]
        orders = [sorted(common, key=lambda name: (side[name][1], name)) for side in sides]
        failures = []
        if orders[0] != orders[1]:
            at = next(index for index, pair in enumerate(zip(*orders)) if pair[0] != pair[1])
            failures.append(f"pins on the {edge} edge in another order from place {at + 1} of {len(common)}: "
                            f"{' '.join(orders[0][at:at + 3])} in the base, {' '.join(orders[1][at:at + 3])} "
                            "in the derivative")
        span = f", {orders[0][0]} to {orders[0][-1]}" if common else ""
        report(lines, failures, f"pin order on the {edge} edge: {len(common)} pins{span}")
    return lines


def compare_macros(layouts, sizes):
    lines = []
    macros = [layout["macros"] for layout in layouts]
    common = sorted(set(macros[0]) & set(macros[1]))
    failures = [f"macro {name} only in the {LAYOUTS[side]}" for side in (0, 1)
                for name in sorted(set(macros[side]) - set(macros[1 - side]))]
    failures += [f"macro {name} is a {macros[0][name][0]} in the base, a {macros[1][name][0]} in the derivative"
                 for name in common if macros[0][name][0] != macros[1][name][0]]
    masters = collections.Counter(macro[0] for macro in macros[0].values())
    report(lines, failures, f"macros: the same {len(macros[0])} in both, "
                            + " and ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    failures = []
    orders = []
    for layout, where in zip(layouts, LAYOUTS):
        pairs = pairs_of(layout, where, failures)
        for index, members in sorted(pairs.items()):
            held = sorted(layout["macros"][name][0] for name in members)
            if held != [CAPTURE, CAPTURE, TABLE]:
                failures.append(f"pair {index} in the {where} holds {' '.join(held)}")
        orders.append(sorted(pairs, key=lambda index: min(layout["macros"][name][2][0] for name in pairs[index])))
    if orders[0] != orders[1]:
        failures.append(f"pairs west to east: {' '.join(map(str, orders[0]))} in the base, "
                        f"{' '.join(map(str, orders[1]))} in the derivative")
    report(lines, failures, f"pairs west to east: {' '.join(map(str, orders[0]))}, "
                            f"each with two {CAPTURE} and one {TABLE}")

    # The rows give only the place of the top row, so the north core edge adds the height of its site.
    for master, edge in ((CAPTURE, "north"), (TABLE, "south")):
        failures = []
        cores = []
        for layout, where in zip(layouts, LAYOUTS):
            site = " ".join(sorted(layout["sites"]))
            if master not in sizes or site not in sizes:
                failures.append(f"no LEF size of {master} or of the site of the rows ({site})")
                break
            width, height = sizes[master]
            if edge == "north":
                core = layout["core"][3] + sizes[site][1]
            else:
                core = layout["core"][1]
            cores.append(core)
            for name, (kind, status, point, orientation) in sorted(layout["macros"].items()):
                if kind != master or point is None:
                    continue
                if edge == "north":
                    side = point[1] + (width if orientation in ("E", "W", "FE", "FW") else height)
                else:
                    side = point[1]
                if side != core:
                    failures.append(f"{master} {name} in the {where} has its {edge} side at {microns(side)} um, "
                                    f"the core edge being at {microns(core)} um")
        report(lines, failures, f"every {master} flush with the {edge} core edge, "
                                f"at {' um and '.join(map(microns, cores))} um")

    failures = [f"macro {name} in orientation {macros[0][name][3]} in the base, {macros[1][name][3]} in the derivative"
                for name in common if macros[0][name][3] != macros[1][name][3]]
    report(lines, failures, "macro orientations as in the base")
    return lines


def compare_straps(layouts):
    lines = []
    failures = []
    found = [straps_of(layout, where, failures) for layout, where in zip(layouts, LAYOUTS)]
    report(lines, failures, f"M7 wiring of {' and '.join(SUPPLIES)} in vertical straps only")

    for net in SUPPLIES:
        failures = []
        widths, pitches, counts = [], [], []
        for (straps, _), where in zip(found, LAYOUTS):
            places = sorted(x for x, _ in straps[net])
            if len(places) < 2:
                failures.append(f"{net} has {len(places)} M7 straps in the {where}")
            widths.append(sorted({width for _, width in straps[net]}))
            pitches.append(sorted({b - a for a, b in zip(places, places[1:])}))
            counts.append(len(places))
        for label, values in (("width", widths), ("pitch", pitches)):
            if values[0] != values[1]:
                failures.append(f"{net} M7 strap {label} {' '.join(map(microns, values[0])) or 'none'} um in the base, "
                                f"{' '.join(map(microns, values[1])) or 'none'} um in the derivative")
        report(lines, failures, f"{net} M7 straps: {counts[0]} in the base and {counts[1]} in the derivative, "
                                f"{' '.join(map(microns, widths[0]))} um wide at a pitch of "
                                f"{' '.join(map(microns, pitches[0]))} um")

    # The derivative is narrower and holds fewer straps, so the nets are compared from the west end for as
    # many straps as the shorter sequence holds.
    failures = []
    orders = [[net for _, net in sorted((x, net) for net in SUPPLIES for x, _ in straps[net])] for straps, _ in found]
    shorter = min(len(order) for order in orders)
    if orders[0][:shorter] != orders[1][:shorter]:
        at = next(index for index in range(shorter) if orders[0][index] != orders[1][index])
        failures.append(f"M7 straps west to east differ from strap {at + 1}: {' '.join(orders[0][at:at + 4])} in the "
                        f"base, {' '.join(orders[1][at:at + 4])} in the derivative")
    report(lines, failures, f"M7 straps west to east: {' '.join(orders[0][:4])} ... over the first {shorter}")

    failures = [f"net {name} has M7 wiring in SPECIALNETS of the {where}"
                for (_, others), where in zip(found, LAYOUTS) for name in sorted(others)]
    report(lines, failures, f"M7 supply wiring on {' and '.join(SUPPLIES)} only")
    return lines


def derivative(arguments):
    try:
        sizes = read_sizes(arguments.lef)
        layouts = [read_def(path, every_net=True) for path in (arguments.def_a, arguments.def_b)]
        for path, layout in zip((arguments.def_a, arguments.def_b), layouts):
            for section, count in layout["counts"].items():
                if count == 0:
                    raise Unreadable(f"{path}: no {section} section, or an empty one")
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    lines = compare_pins(layouts) + compare_macros(layouts, sizes) + compare_straps(layouts)
    print("\n".join(lines))
    failures = sum(line.startswith("FAIL") for line in lines)
    if failures:
        print(f"def derivative compare: {failures} FAIL lines for {arguments.def_a} and {arguments.def_b}")
        return 1
    print(f"def derivative compare: {arguments.def_b} keeps the pins, macro lanes and M7 straps of {arguments.def_a}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit 0 when they agree, 1 on any difference, 2 when a file can't be read or a line in a "
               "section that is compared can't be parsed.")
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("--cells", action="store_true", help="compare every component, not only the macros")
    parser.add_argument("--derivative", action="store_true",
                        help="def_b is a layout on another outline: compare pin edges and order, macro lanes and "
                             "M7 supply straps, and exit 1 also on a file that can't be read")
    parser.add_argument("--new-macros", action="store_true",
                        help="def_b has macros of its own on def_a's outline: compare the die, pins and M7 supply "
                             "wiring, and leave out the macros, the rows and the supply wiring below M7")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file with the sizes of the macros and the row site, for --derivative")
    arguments = parser.parse_args()
    if arguments.derivative:
        return derivative(arguments)
    try:
        a = read_def(arguments.def_a, arguments.cells)
        b = read_def(arguments.def_b, arguments.cells)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    if a["units"] != b["units"]:
        print(f"note: A has {a['units']} and B {b['units']} units a micron; lengths are compared in microns")
    differences = compare(a, b)
    if arguments.new_macros:
        kept = []
        for line in differences:
            wire = re.match(r"supply net \S+: wire only in [AB](?: \(\d+ times\))?: \S+ (\S+) ", line)
            if line.startswith(("row count", "macro ")) or " connections: " in line:
                continue
            if wire and wire.group(1) != "M7":
                continue
            kept.append(line)
        print(f"note: {len(differences) - len(kept)} differences of macros, rows and supply wiring below M7 left out")
        differences = kept
    for line in differences:
        print(f"DIFF {line}")
    counts = (f"{len(a['pins'])} pins, {len(a['macros'])} {'components' if arguments.cells else 'macros'}, "
              f"{sum(sum(net['wires'].values()) for net in a['supplies'].values())} supply wires")
    if differences:
        print(f"def compare: {len(differences)} differences between {arguments.def_a} and {arguments.def_b}")
        return 1
    print(f"def compare: {arguments.def_a} and {arguments.def_b} agree ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
