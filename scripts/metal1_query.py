#!/usr/bin/env python3
"""Find the logic that the metal revision changes, in the base's final netlist.

usage: metal1_query.py NETLIST LIBERTY_DIR OUT_TCL

Writes Tcl variables for flow/metal1.tcl: the CAUSE registers and the nets that feed them, the COMMIT
register's output, the ID read-data register of bit 12 and the net that is low only for the ID address.
Fails if any of them is not found exactly once.
"""

import glob
import gzip
import itertools
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "fake")


def liberty_functions(folder):
    functions = {}
    for path in glob.glob(f"{folder}/*_TT_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                pins[pin.group(1)] = pin.group(2)
            functions[cell.group(1)] = pins
    if not functions:
        sys.exit(f"metal1 query: no Liberty cells in {folder}")
    return functions


def python_expression(function):
    return function.strip().replace("!", "not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")


def read_netlist(path, functions):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        cells[name.strip().lstrip("\\")] = (master, pins)
    drivers, loads = {}, {}
    for name, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs or pin in ("QN", "Q"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def one(found, what):
    if len(found) != 1:
        sys.exit(f"metal1 query: {len(found)} matches for {what}, expected 1: {sorted(found)[:8]}")
    return found[0]


def register(cells, pattern):
    return one([name for name in cells if re.fullmatch(pattern, name)], pattern)


def inverter_input(cells, drivers, net):
    name, _ = drivers[net]
    master, pins = cells[name]
    if not master.startswith("INV"):
        return None, name
    return pins["A"], name


# combinational cone of some registers' outputs, evaluated over every value of them
def cone_tables(cells, loads, functions, sources):
    known = set(sources)
    pending = {name for net in sources for name, _ in loads.get(net, [])}
    order = []
    while pending:
        progress = False
        for name in sorted(pending):
            master, pins = cells[name]
            if master.startswith(SEQUENTIAL) or master not in functions:
                pending.discard(name)
                continue
            inputs = [net for pin, net in pins.items() if pin not in functions[master]]
            if all(net in known for net in inputs):
                order.append(name)
                pending.discard(name)
                progress = True
                for pin in functions[master]:
                    net = pins.get(pin)
                    if net and net not in known:
                        known.add(net)
                        pending.update(load for load, _ in loads.get(net, []))
        if not progress:
            break
    compiled = {master: {pin: compile(python_expression(f).strip(), master, "eval") for pin, f in functions[master].items()}
                for master in {cells[name][0] for name in order}}
    tables = {}
    width = len(sources)
    for value in range(1 << width):
        values = {net: bool((value >> bit) & 1) for net, bit in sources.items()}
        for name in order:
            master, pins = cells[name]
            inputs = {pin: values[net] for pin, net in pins.items() if pin not in functions[master]}
            for pin, code in compiled[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {}, inputs)
        for net, level in values.items():
            tables.setdefault(net, []).append(level)
    return tables


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist, folder, out = sys.argv[1:]
    functions = liberty_functions(folder)
    cells, drivers, loads = read_netlist(netlist, functions)

    # CAUSE registers: each D net and, where an inverter drives it, the inverter's input
    causes = []
    for bit in range(3):
        name = register(cells, rf"u_seq\.cause\[{bit}\]\$\S*")
        data = cells[name][1]["D"]
        source, driver = inverter_input(cells, drivers, data)
        causes.append((name, data, source or "", driver))

    # COMMIT register: its output through the inverter that its QN drives
    commit = register(cells, r"u_seq\.commit\$\S*")
    commit_low = cells[commit][1]["QN"]
    inverters = [cells[name][1]["Y"] for name, pin in loads.get(commit_low, [])
                 if cells[name][0].startswith("INV") and pin == "A"]
    commit_high = one(inverters, f"an inverter on {commit_low}, the QN of {commit}")

    # ID: bit 12 of the decoded read data, and the net that is low only for the ID address
    read_bit = register(cells, r"u_regs\.current_value\[12\]\$\S*")
    read_data = cells[read_bit][1]["D"]
    read_low, read_driver = inverter_input(cells, drivers, read_data)
    if read_low is None:
        sys.exit(f"metal1 query: {read_data} into {read_bit} is driven by {read_driver}, not an inverter")
    sources = {}
    for name, (master, pins) in cells.items():
        match = re.fullmatch(r"u_regs\.address\[(\d+)\]\$\S*", name)
        if match:
            sources[pins["QN"]] = int(match.group(1)) - 2
    if sorted(sources.values()) != list(range(10)):
        sys.exit(f"metal1 query: address registers [11:2] not found: {sorted(sources.values())}")
    tables = cone_tables(cells, loads, functions, sources)
    # the sources are QN outputs, so the all-ones pattern is address 0
    not_id = [value != (1 << 10) - 1 for value in range(1 << 10)]
    decode = one([net for net, table in tables.items() if table == not_id and net in drivers],
                 "a net low only for address[11:2] = 0")

    with open(out, "w") as handle:
        handle.write("# generated by scripts/metal1_query.py from the base's final netlist\n")
        handle.write("set metal1_causes {\n")
        for name, data, source, driver in causes:
            handle.write(f"  {{{{{name}}} {{{data}}} {{{source}}} {{{driver}}}}}\n")
        handle.write("}\n")
        handle.write(f"set metal1_commit_high {{{commit_high}}}\n")
        handle.write(f"set metal1_read_bit {{{read_bit}}}\n")
        handle.write(f"set metal1_read_data {{{read_data}}}\n")
        handle.write(f"set metal1_read_low {{{read_low}}}\n")
        handle.write(f"set metal1_read_driver {{{read_driver}}}\n")
        handle.write(f"set metal1_not_id {{{decode}}}\n")
    print(f"metal1 query: CAUSE {[c[1] for c in causes]}, commit {commit_high}, ID bit 12 {read_data} "
          f"from {read_low}, not-ID decode {decode}")


if __name__ == "__main__":
    main()
