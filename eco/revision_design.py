#!/usr/bin/env python3
"""Design description of a patched revision, for sign-off from the repository's root.

usage: revision_design.py SOURCE_DIR OUT_JSON [--period CLOCK=NS ...] [--sdc FILE ...] [NAME=VALUE ...]

Each NAME=VALUE becomes a define of the bench, with {source} in VALUE replaced by SOURCE_DIR. Each
--period CLOCK=NS sets that clock's period and target, which the bench then runs at. The --sdc files
replace the flow's constraints.
"""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    source, out = sys.argv[1].rstrip("/"), sys.argv[2]
    defines = {}
    periods = {}
    constraints = []
    arguments = sys.argv[3:]
    while arguments and arguments[0] == "--sdc":
        if len(arguments) < 2:
            sys.exit(f"--sdc needs a file\n{__doc__}")
        constraints.append(arguments[1])
        arguments = arguments[2:]
    while arguments and arguments[0] == "--period":
        if len(arguments) < 2:
            sys.exit(f"--period needs CLOCK=NS\n{__doc__}")
        clock, separator, value = arguments[1].partition("=")
        try:
            periods[clock] = float(value)
        except ValueError:
            sys.exit(f"period {arguments[1]!r} is not CLOCK=NS\n{__doc__}")
        if not separator or periods[clock] <= 0:
            sys.exit(f"period {arguments[1]!r} is not CLOCK=NS\n{__doc__}")
        arguments = arguments[2:]
    for argument in arguments:
        name, separator, value = argument.partition("=")
        if not separator or not name:
            sys.exit(f"define {argument!r} is not NAME=VALUE\n{__doc__}")
        defines[name] = value.replace("{source}", source)
    design = json.load(open(f"{source}/design.json"))

    # sources and the bench's files from the patched copy; the specification is the repository's own
    design["files"] = [f"{source}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{source}/{name}" for name in bench["files"]]
    bench["data"] = [f"{source}/{name}" for name in bench["data"]]
    if defines:
        bench["defines"] = defines
    design["model"] = f"{source}/{design['model']}"
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        sys.exit(f"no clock {', '.join(periods)} in {source}/design.json")
    if constraints:
        design["flow"]["sdc"] = constraints
    json.dump(design, open(out, "w"), indent=2)
    print(f"wrote {out}: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
