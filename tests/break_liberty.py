#!/usr/bin/env python3
"""Copy a Liberty model with the rise table of one pin's timing arc raised, for the model check's own test."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--arc", required=True, help="timing_type, such as setup_rising")
    parser.add_argument("--add", type=float, required=True, help="in the library's time unit")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()
    state = "pin"
    changed = 0
    for index, line in enumerate(lines):
        if state == "pin" and line.strip() == f'pin("{arguments.pin}") {{':
            state = "arc"
        elif state == "arc" and re.match(r"\s*pin\(", line):
            break
        elif state == "arc" and line.strip() == f"timing_type : {arguments.arc};":
            state = "table"
        elif state == "table" and re.match(r"\s*(rise_constraint|cell_rise)\(", line):
            state = "values"
        elif state == "values":
            if "values(" not in line and not line.startswith(' "'):
                break
            lines[index] = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                  lambda match: f"{float(match[0]) + arguments.add:g}", line)
            changed += 1
            if line.rstrip().endswith(");"):
                break
    if not changed:
        print(f"no {arguments.arc} rise table on pin {arguments.pin} in {arguments.source}")
        return 1
    with open(arguments.copy, "w") as copy:
        copy.writelines(lines)
    print(f"{arguments.pin} {arguments.arc}: {changed} rows of the rise table raised by {arguments.add:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
