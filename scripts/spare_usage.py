#!/usr/bin/env python3
"""Count the spare cells that a netlist uses, by type and region.

usage: spare_usage.py NETLIST EXPECTED

A spare gate is used once any input leaves its kit's tie or its output drives a net. Spare flops stay in
the scan chains and count as unused while their D input is on the tie. Exits 1 unless exactly EXPECTED
spare cells are used, and 2 when the netlist holds no spare kit.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, expected = sys.argv[1], int(sys.argv[2])
    text = open(path).read()
    kits = collections.Counter()
    used = []
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(spare_\S+)\s*\((.*?)\);", text, re.S):
        match = re.fullmatch(r"(spare_([a-z0-9]+)_\d+)_(tie|\d+_\w+)", name)
        if not match:
            print(f"FAIL unreadable spare name {name}")
            return 2
        kit, region, role = match.groups()
        kits[kit] += 1
        if role == "tie":
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        tie = f"{kit}_low"
        inputs = {pin: net for pin, net in pins.items() if pin not in ("Y", "QN", "CLK", "SE", "SI")}
        if any(net != tie for net in inputs.values()) or pins.get("Y"):
            used.append((master, region, name))
    if not kits:
        print(f"FAIL no spare kit in {path}")
        return 2
    by_type = collections.Counter((master, region) for master, region, _ in used)
    for (master, region), count in sorted(by_type.items()):
        print(f"spares used: {count} {master} in {region}")
    for master, region, name in sorted(used, key=lambda item: item[2]):
        print(f"  {name}")
    verdict = "ok" if len(used) == expected else "FAIL"
    print(f"{verdict} {len(used)} spare cells used of {sum(kits.values())} in {len(kits)} kits, {expected} expected")
    return 0 if len(used) == expected else 1


if __name__ == "__main__":
    sys.exit(main())
