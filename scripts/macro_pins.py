#!/usr/bin/env python3
"""Compare the ports of a macro's simulation model with the signal pins of its LEF and Liberty views."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|\\\n|[{}():;,]|\S')


def add_bit(pins, name, direction):
    """Gather single bits (rd_out[3]) into buses of their base name."""
    match = BIT.match(name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    pin = pins.setdefault(base, {"directions": set(), "bits": set()})
    pin["directions"].add(direction)
    if index is None:
        pin["bits"].add(None)
    else:
        pin["bits"].add(index)


def summarize(pins, source, problems):
    """Turn gathered bits into (direction, msb, lsb), or report a pin whose bits do not make a bus."""
    result = {}
    for name, pin in sorted(pins.items()):
        if len(pin["directions"]) != 1:
            problems.append(f"{source}: pin {name} has directions {sorted(pin['directions'])}")
            continue
        bits = pin["bits"]
        if bits == {None}:
            result[name] = (pin["directions"].pop(), 0, 0)
            continue
        if None in bits or bits != set(range(min(bits), max(bits) + 1)):
            problems.append(f"{source}: bus {name} has bits {sorted(b for b in bits if b is not None)}, not a range")
            continue
        result[name] = (pin["directions"].pop(), max(bits), min(bits))
    return result


def lef_pins(path, macro, problems):
    pins = {}
    inside = False
    pin = direction = use = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "PIN" and len(words) > 1:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    add_bit(pins, pin, direction)
                pin = None
    if not inside:
        problems.append(f"{path}: no MACRO {macro}")
    return summarize(pins, path, problems)


def liberty_groups(text):
    """Parse Liberty text into nested groups of (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = ("library_file", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1][2][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                position = close + (2 if after == ";" else 1)
        else:
            position += 1
    return root


def liberty_pins(path, macro, problems):
    with open(path) as liberty:
        root = liberty_groups(liberty.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        problems.append(f"{path}: no library group")
        return {}
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type" and group[1]:
            attributes = group[2]
            types[group[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]), int(attributes["bit_width"]))
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [macro]]
    if not cells:
        problems.append(f"{path}: no cell {macro}")
        return {}
    result = {}
    for group in cells[0][3]:
        if group[0] not in ("pin", "bus") or not group[1]:
            continue
        name = group[1][0]
        direction = group[2].get("direction")
        if group[0] == "pin":
            result[name] = (direction, 0, 0)
            continue
        bus_type = group[2].get("bus_type")
        if bus_type not in types:
            problems.append(f"{path}: bus {name} has unknown bus_type {bus_type}")
            continue
        high, low, width = types[bus_type]
        if abs(high - low) + 1 != width:
            problems.append(f"{path}: bus_type {bus_type} is {width} bits wide from {high} to {low}")
        result[name] = (direction, max(high, low), min(high, low))
    return result


def model_ports(path, macro, problems):
    yosys = os.environ.get("YOSYS", "yosys")
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "model.json")
        run = subprocess.run([yosys, "-q", "-p", f"read_slang --threads 1 {path}; write_json {netlist}"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            problems.append(f"{path}: model not read ({run.stderr.strip() or run.stdout.strip()})")
            return {}
        with open(netlist) as handle:
            modules = json.load(handle)["modules"]
    if macro not in modules:
        problems.append(f"{path}: no module {macro}, only {sorted(modules)}")
        return {}
    result = {}
    for name, port in modules[macro]["ports"].items():
        offset = port.get("offset", 0)
        width = len(port["bits"])
        result[name] = (port["direction"], offset + width - 1, offset)
    return result


def describe(pin):
    direction, high, low = pin
    return f"{direction} [{high}:{low}]" if high != low or high else direction


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="SystemVerilog model")
    parser.add_argument("lef")
    parser.add_argument("liberty")
    parser.add_argument("--macro", help="macro name, by default the model's file name")
    options = parser.parse_args()
    macro = options.macro or os.path.splitext(os.path.basename(options.model))[0]

    problems = []
    model = model_ports(options.model, macro, problems)
    views = {"LEF": lef_pins(options.lef, macro, problems), "Liberty": liberty_pins(options.liberty, macro, problems)}

    for view, pins in views.items():
        for name in sorted(set(model) | set(pins)):
            if name not in pins:
                problems.append(f"{macro}: model port {name} is not a {view} pin")
            elif name not in model:
                problems.append(f"{macro}: {view} pin {name} ({describe(pins[name])}) is not a model port")
            elif model[name] != pins[name]:
                problems.append(f"{macro}: {name} is {describe(model[name])} in the model, "
                                f"{describe(pins[name])} in {view}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"{macro}: {len(problems)} pin mismatches")
        return 1
    print(f"ok   {macro}: {len(model)} ports match the LEF and Liberty pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
