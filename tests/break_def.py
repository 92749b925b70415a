#!/usr/bin/env python3
"""Copy a DEF with one pin moved, and one component shifted if one is named, for the DEF comparison's own test."""

import argparse
import re
import sys

POINT = re.compile(r"(\+ (?:PLACED|FIXED|FIRM|COVER) \( )(-?\d+) (-?\d+)( \))")


def shift(line, dx, dy):
    match = POINT.search(line)
    x, y = int(match[2]), int(match[3])
    moved = POINT.sub(lambda m: f"{m[1]}{x + dx} {y + dy}{m[4]}", line, count=1)
    return moved, (x, y), (x + dx, y + dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--pin-dx", type=float, default=0.0, help="um")
    parser.add_argument("--pin-dy", type=float, default=0.0, help="um")
    parser.add_argument("--component", help="as the DEF spells it, none to move the pin only")
    parser.add_argument("--component-dx", type=float, default=0.0, help="um")
    arguments = parser.parse_args()

    units = None
    section = None
    in_pin = False
    moved_pin = moved_component = None
    with open(arguments.source) as source, open(arguments.copy, "w") as copy:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "PINS" and words[:1] == ["-"]:
                in_pin = words[1] == arguments.pin
            if section == "PINS" and in_pin and moved_pin is None and POINT.search(line):
                line, before, after = shift(line, round(arguments.pin_dx * units), round(arguments.pin_dy * units))
                moved_pin = (before, after)
            elif section == "COMPONENTS" and words[:2] == ["-", arguments.component] and POINT.search(line):
                line, before, after = shift(line, round(arguments.component_dx * units), 0)
                moved_component = (before, after)
            copy.write(line)
    if moved_pin is None or (arguments.component and moved_component is None):
        print(f"not found: {'pin ' + arguments.pin if moved_pin is None else 'component ' + arguments.component}")
        return 1
    print(f"pin {arguments.pin} moved from {moved_pin[0]} to {moved_pin[1]} ({units} units a micron)")
    if arguments.component:
        print(f"component {arguments.component} moved from {moved_component[0]} to {moved_component[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
