#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist, and those on scan links: a hold buffer that drives a scan
flop's scan input, or another hold buffer on a scan link.

usage: scan_hold.py NETLIST [--max COUNT]

With --max, exits 1 when more than COUNT hold buffers sit on scan links.
"""

import re
import sys

HOLD = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "assign")


def read_netlist(path):
    cells = {}
    text = open(path).read()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in SKIP or statement.startswith("//"):
            continue
        if statement.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"FAIL {path}: unread statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if not pins and body.strip():
            sys.exit(f"FAIL {path}: no pin read in instance {name}")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"FAIL {path}: no instance")
    return cells


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--max"):
        sys.exit(__doc__)
    cells = read_netlist(sys.argv[1])
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "H", "L"):
                loads.setdefault(net, []).append((name, master, pin))
    hold = {name for name, (master, _) in cells.items() if HOLD.match(name)}
    if not hold:
        sys.exit(f"FAIL {sys.argv[1]}: no hold buffer")
    on_link = {}

    def scan_link(name, depth=0):
        if name in on_link:
            return on_link[name]
        on_link[name] = False
        if depth > 64:
            sys.exit(f"FAIL hold buffers chained deeper than 64 at {name}")
        output = cells[name][1].get("Y")
        if output is None:
            sys.exit(f"FAIL hold buffer {name} has no output")
        for load, master, pin in loads.get(output, []):
            if pin == "SI" and master.startswith("SDF"):
                on_link[name] = True
            elif load in hold and scan_link(load, depth + 1):
                on_link[name] = True
        return on_link[name]

    linked = sum(scan_link(name) for name in sorted(hold))
    print(f"hold buffers {len(hold)}, on scan links {linked} ({100.0 * linked / len(hold):.1f}%)")
    if len(sys.argv) == 4 and linked > int(sys.argv[3]):
        print(f"FAIL {linked} hold buffers on scan links, over {sys.argv[3]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
