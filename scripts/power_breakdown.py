#!/usr/bin/env python3
"""Power of one signed-off level by unit, by kind of cell and by threshold voltage, with its clock gating
and the flops that the workload leaves idle.

usage: power_breakdown.py SIGNOFF_RUN NETLIST LIMITS OUT_RST
"""

import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_kinds import ADDED, APART, REPEATER, SCAN_OUT, TIE, VT  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = r"(DFF|SDF|DHL|DLL)\w+" + VT
GATE = r"ICG\w+" + VT
CLOCKS = ("clk", "pclk")

# flops within this share of the clock's rate run at full rate, and below this share of it their output is idle
FULL_RATE = 0.99
IDLE = 0.01
SMALL_W = 5e-6

UNITS = [
    ("lane", "lanes"),
    ("glitch", "glitch correctors"),
    ("capture", "capture"),
    ("engine", "engine"),
    ("whiten", "whitening filter"),
    ("control", "registers and sequencer"),
    ("passthru", "pass-through"),
]
APART_ROWS = ["clock tree", "port buffers", "ties", "spares", "scan outputs", "no endpoint"]

KINDS = [
    "clock tree buffers",
    "clock gates",
    "flops",
    "logic",
    "repair buffers",
    "setup buffers and rebuilt cones",
    "hold buffers",
    "port buffers",
    "ties",
    "spares",
    "macros",
]
KIND_OF_ADDED = {
    "spare cells": "spares",
    "clock tree": "clock tree buffers",
    "port buffers": "port buffers",
    "hold buffers": "hold buffers",
    "ties": "ties",
    ("repair buffers", "slew and capacitance"): "repair buffers",
    ("repair buffers", "fanout"): "repair buffers",
    ("repair buffers", "long wires"): "repair buffers",
    ("repair buffers", "setup"): "setup buffers and rebuilt cones",
    ("other", "logic of cones rebuilt for setup"): "setup buffers and rebuilt cones",
}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# output ports of dpd_top by unit, from its pair slices
PORT_UNITS = [
    (r"dac_code\[(\d+)\]", "glitch", 14),
    (r"dac_valid", "glitch", None),
    (r"rx_out\[\d+\]", "passthru", None),
    (r"(apb_prdata\[\d+\]|apb_pready|apb_pslverr|irq|frz_req)", "control", None),
]

# enable pins of each macro, for the memory clock table
MACRO_ENABLES = {"fakeram7_256x32": ["ce_in", "we_in"], "fakeram7_256x34": ["ce_in", "we_in"],
                 "fakeregfile_128x64": ["wen_in", "ren_in"], "fakeregfile_32x46": ["wen_in", "ren_in"]}


class Failure(Exception):
    pass


def unit_of_name(name):
    if found := re.match(r"g_pair\[(\d+)\]\.u_(lane|glitch|capture)\.", name):
        return found.group(2), int(found.group(1))
    if name.startswith("u_adapt.u_whiten."):
        return "whiten", None
    if name.startswith("u_adapt."):
        return "engine", None
    if re.match(r"(u_regs|u_seq|u_apb|u_(clk|pclk)_reset_\w+)\.|(sample_valid|residue_valid|freeze_ack)\$", name):
        return "control", None
    if found := re.match(r"sample_data\[(\d+)\]\$", name):
        return "lane", int(found.group(1)) // 12
    if found := re.match(r"residue_data\[(\d+)\]\$", name):
        return "capture", int(found.group(1)) // 16
    if name.startswith("u_passthru."):
        return "passthru", None
    return None


def unit_of_port(port):
    for pattern, unit, width in PORT_UNITS:
        if found := re.fullmatch(pattern, port):
            if width is None:
                return unit, 0 if unit == "glitch" else None
            return unit, int(found.group(1)) // width
    return None


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        try:
            values = tuple(float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse the power fields")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} stands twice")
        rows[fields[0]] = (fields[1], values, number)
    return rows


def read_lef_pins(masters):
    """Output pins and class of each master, from the kit's cell LEF and the macros' own LEF."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Failure("FLOW_HOME is not set, so the pin directions cannot be read")
    lef_dir = Path(home) / "platforms" / "asap7" / "lef"
    paths = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    paths += [lef_dir / f"{master}.lef" for master in sorted(masters) if (lef_dir / f"{master}.lef").is_file()]
    cells = {}
    for path in paths:
        if not path.is_file():
            raise Failure(f"{path}: missing")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                cells.setdefault(macro, {"class": None, "outputs": set()})
            elif macro and words[:1] == ["CLASS"] and pin is None:
                cells[macro]["class"] = words[1]
            elif macro and words[:1] == ["PIN"]:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                cells[macro]["outputs"].add(pin)
            elif pin and len(words) == 2 and words[0] == "END" and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
    unknown = sorted(set(masters) - set(cells))
    if unknown:
        raise Failure(f"no LEF for {len(unknown)} masters in {lef_dir}, such as {unknown[0]}")
    return cells


def net_names(expression):
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    for part in text.split(","):
        part = part.strip()
        if not part or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", part):
            continue
        nets.append(part.removeprefix("\\"))
    return nets


def read_netlist(path):
    """Ports, and the instances of a flat netlist with their pins' nets."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    text = path.read_text()
    body = re.search(r"^\s*module\s+\w+\s*\((.*?)\);(.*)^\s*endmodule\b", text, re.S | re.M)
    if not body:
        raise Failure(f"{path}: no module ... endmodule")
    ports = {}
    instances = {}
    for statement in body.group(2).split(";"):
        if "//" in statement or "/*" in statement:
            statement = re.sub(r"//[^\n]*|/\*.*?\*/", "", statement, flags=re.S)
        statement = statement.strip()
        if not statement:
            continue
        if found := re.fullmatch(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement):
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{found.group(5)}[{bit}]"] = found.group(1)
            else:
                ports[found.group(5)] = found.group(1)
            continue
        if re.match(r"(wire|assign)\s", statement):
            if statement.startswith("assign"):
                raise Failure(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not found:
            raise Failure(f"{path}: cannot parse: {statement[:80]}")
        name = found.group(2).removeprefix("\\")
        if name in instances:
            raise Failure(f"{path}: instance {name} stands twice")
        pins = {pin: net_names(nets) for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3))}
        instances[name] = (found.group(1), pins)
    return ports, instances


def read_activity(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*', line)
            try:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except (AttributeError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def figure(report, name):
    for check in report["checks"].values():
        if name in check.get("figures", {}):
            return check["figures"][name]["value"]
    if name in report.get("figures", {}):
        return report["figures"][name]
    raise Failure(f"report.json has no figure {name}")


def kind_of(name, master, cells):
    for group, kind, _, pattern, masters in ADDED:
        if re.fullmatch(pattern, name) and re.fullmatch(masters, master):
            label = KIND_OF_ADDED.get((group, kind)) or KIND_OF_ADDED.get(group)
            if label:
                return label
    if cells[master]["class"] == "BLOCK":
        return "macros"
    if re.fullmatch(GATE, master):
        return "clock gates"
    if re.fullmatch(SEQUENTIAL, master):
        return "flops"
    if re.fullmatch(TIE, master):
        return "ties"
    if re.fullmatch(r"\w+" + VT, master):
        return "logic"
    raise Failure(f"{name} ({master}) fits no kind of cell")


def register_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def fold_pairs(name):
    return re.sub(r"^g_pair\[\d+\]", "g_pair[*]", name)


def mw(value):
    return f"{1e3 * value:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def heading(text):
    return [text, "-" * len(text), ""]


def main():
    if len(sys.argv) != 5:
        raise Failure("usage: power_breakdown.py SIGNOFF_RUN NETLIST LIMITS OUT_RST")
    run, netlist_path, limits_path, out = (Path(argument) for argument in sys.argv[1:])

    report_path = run / "report.json"
    if not report_path.is_file():
        raise Failure(f"{report_path}: missing")
    report = json.loads(report_path.read_text())
    if report["checks"].get("power", {}).get("status") != "pass":
        raise Failure(f"{report_path}: the power check did not pass")
    signoff_mw = figure(report, "power_mw")
    signoff_leakage_mw = figure(report, "leakage_power_mw")
    estimates = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})

    rows = read_instances(run / "power" / "instances.tsv")
    ports, instances = read_netlist(netlist_path)
    activity = read_activity(run / "activity" / "activity.tcl")
    cells = read_lef_pins({master for master, _ in instances.values()})

    # every powered instance must be in the netlist, fill and taps aside
    tsv = run / "power" / "instances.tsv"
    physical = 0
    for name, (master, values, number) in rows.items():
        if name in instances:
            if instances[name][0] != master:
                raise Failure(f"{tsv}:{number}: {name} is {master}, the netlist has {instances[name][0]}")
            continue
        if any(re.fullmatch(pattern, name) and re.fullmatch(masters, master) for *_, pattern, masters in APART):
            if values[3] != 0.0:
                raise Failure(f"{tsv}:{number}: {name} ({master}) draws power but is not in {netlist_path}")
            physical += 1
            continue
        raise Failure(f"{tsv}:{number}: instance {name} ({master}) is not in {netlist_path}")
    for name in instances:
        if name not in rows:
            raise Failure(f"{netlist_path}: instance {name} has no row in {tsv}")

    # nets, their driver and their loads
    names = list(instances)
    masters = [instances[name][0] for name in names]
    driver = {}
    loads = defaultdict(list)
    for index, name in enumerate(names):
        master, pins = instances[name]
        outputs = cells[master]["outputs"]
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    driver[net] = (index, pin)
                else:
                    loads[net].append((index, pin))

    kinds = [kind_of(name, masters[index], cells) for index, name in enumerate(names)]
    is_flop = [kind == "flops" for kind in kinds]
    # spare flops sit on the scan chains, so they end cones too but belong to no unit
    is_endpoint = [kinds[index] in ("flops", "clock gates", "macros") or re.fullmatch(SEQUENTIAL, masters[index])
                   for index in range(len(names))]

    # endpoints by unit: registers, clock gates, macros and output ports
    unit_keys = []
    for unit, _ in UNITS:
        unit_keys += [(unit, pair) for pair in range(4)] if unit in ("lane", "glitch", "capture") else [(unit, None)]
    unit_masks = {key: 0 for key in unit_keys}
    endpoint_bit = {}
    endpoint_unit = {}
    spare_mask = 0
    for index, name in enumerate(names):
        if is_endpoint[index] and kinds[index] == "spares":
            endpoint_bit[index] = len(endpoint_bit)
            spare_mask |= 1 << endpoint_bit[index]
        elif is_endpoint[index]:
            key = unit_of_name(name)
            if key is None:
                raise Failure(f"{netlist_path}: no unit for {kinds[index][:-1]} {name}")
            endpoint_bit[index] = len(endpoint_bit)
            endpoint_unit[index] = key
            unit_masks[key] |= 1 << endpoint_bit[index]
    port_bit = {}
    scan_mask = 0
    for port, direction in ports.items():
        if direction != "output":
            continue
        port_bit[port] = len(endpoint_bit) + len(port_bit)
        if key := unit_of_port(port):
            unit_masks[key] |= 1 << port_bit[port]
        elif re.fullmatch(SCAN_OUT, port):
            scan_mask |= 1 << port_bit[port]
        else:
            raise Failure(f"{netlist_path}: no unit for output port {port}")

    # fan-out cones of combinational cells, loads first
    combinational = [not is_endpoint[index] for index in range(len(names))]
    direct = [0] * len(names)
    comb_loads = [set() for _ in names]
    comb_drivers = [set() for _ in names]
    for index, name in enumerate(names):
        if not combinational[index]:
            continue
        master, pins = instances[name]
        for pin, nets in pins.items():
            if pin not in cells[master]["outputs"]:
                continue
            for net in nets:
                if net in port_bit:
                    direct[index] |= 1 << port_bit[net]
                for load, _ in loads.get(net, ()):
                    if combinational[load]:
                        comb_loads[index].add(load)
                        comb_drivers[load].add(index)
                    elif load in endpoint_bit:
                        direct[index] |= 1 << endpoint_bit[load]

    def direct_loads(index):
        master, pins = instances[names[index]]
        return [load for pin, nets in pins.items() if pin in cells[master]["outputs"]
                for net in nets for load, _ in loads.get(net, ())]

    pending = [len(comb_loads[index]) for index in range(len(names))]
    ready = [index for index in range(len(names)) if combinational[index] and pending[index] == 0]
    reach = {}
    assigned = {}
    while ready:
        index = ready.pop()
        cone = direct[index]
        for load in comb_loads[index]:
            cone |= reach[load]
        reach[index] = cone
        counts = {key: (cone & mask).bit_count() for key, mask in unit_masks.items()}
        best = max(counts.values())
        if best:
            tied = [key for key in unit_keys if counts[key] == best]
            if len(tied) > 1:
                # a tie goes to the unit of most direct loads
                near = defaultdict(int)
                for load in direct_loads(index):
                    near[assigned.get(load) or endpoint_unit.get(load)] += 1
                tied.sort(key=lambda key: -near[key])
            assigned[index] = tied[0]
        elif cone & spare_mask:
            assigned[index] = "spares"
        elif cone & scan_mask:
            assigned[index] = "scan outputs"
        for source in comb_drivers[index]:
            pending[source] -= 1
            if pending[source] == 0:
                ready.append(source)
    looped = [names[index] for index in range(len(names)) if combinational[index] and index not in reach]
    if looped:
        raise Failure(f"{netlist_path}: {len(looped)} cells lie on combinational loops, such as {looped[0]}")

    # unit of every instance
    def row_of(index):
        name, kind = names[index], kinds[index]
        if kind == "macros":
            return masters[index]
        if kind in ("clock tree buffers", "clock gates"):
            return "clock tree"
        if kind in ("port buffers", "ties", "spares"):
            return kind
        if is_flop[index]:
            return endpoint_unit[index]
        if (key := unit_of_name(name)) is not None:
            return key
        return assigned.get(index, "no endpoint")

    unit_label = dict(UNITS)
    unit_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    pair_rows = defaultdict(float)
    kind_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    vt_rows = defaultdict(lambda: [0, 0.0])
    for index, name in enumerate(names):
        values = rows[name][1]
        row = row_of(index)
        if isinstance(row, tuple):
            if row[1] is not None:
                pair_rows[row] += values[3]
            row = unit_label[row[0]]
        for table_rows, key in ((unit_rows, row), (kind_rows, kinds[index])):
            entry = table_rows[key]
            entry[0] += 1
            for column in range(4):
                entry[column + 1] += values[column]
        if kinds[index] == "macros":
            vt = "macros"
        elif found := re.search(VT + "$", masters[index]):
            vt = VT_NAMES[found.group(1)]
        else:
            raise Failure(f"{names[index]} ({masters[index]}) has no threshold voltage suffix")
        vt_rows[vt][0] += 1
        vt_rows[vt][1] += values[2]

    # sign-off adds each macro's estimate to the views' own power
    macro_counts = defaultdict(int)
    for index in range(len(names)):
        if kinds[index] == "macros":
            macro_counts[masters[index]] += 1
    added_w = {master: count * estimates.get(master, 0.0) * 1e-3 for master, count in macro_counts.items()}
    total_w = sum(entry[4] for entry in unit_rows.values()) + sum(added_w.values())
    kind_total_w = sum(entry[4] for entry in kind_rows.values()) + sum(added_w.values())
    for label, value in (("units", total_w), ("kinds", kind_total_w)):
        if abs(1e3 * value - signoff_mw) > 0.01:
            raise Failure(f"the {label} add up to {1e3 * value:.3f} mW, sign-off gives power_mw {signoff_mw:.3f} mW")
    leakage_w = sum(entry[1] for entry in vt_rows.values())
    if abs(1e3 * leakage_w - signoff_leakage_mw) > 0.01:
        raise Failure(f"leakage adds up to {1e3 * leakage_w:.3f} mW, sign-off gives {signoff_leakage_mw:.3f} mW")

    # clock of every flop, traced back through the tree to a gate or a clock port
    clock_rate = {}
    for clock in CLOCKS:
        if clock not in ports:
            continue
        if clock not in activity:
            raise Failure(f"{run}/activity/activity.tcl: no activity for clock port {clock}")
        clock_rate[clock] = activity[clock][0]

    def trace_clock(net):
        gate = None
        for _ in range(1000):
            if net in CLOCKS:
                return gate, net
            if net not in driver:
                return gate, None
            index, pin = driver[net]
            if re.fullmatch(GATE, masters[index]):
                gate = index if gate is None else gate
                net = (instances[names[index]][1].get("CLK") or [None])[0]
            elif re.fullmatch(REPEATER, masters[index]):
                net = (instances[names[index]][1].get("A") or [None])[0]
            else:
                return gate, None
        return gate, None

    def pin_activity(index, pin):
        key = f"{names[index]}.{pin}"
        if key not in activity:
            raise Failure(f"{run}/activity/activity.tcl: {kinds[index][:-1]} {names[index]} has no activity"
                          f" for {pin}")
        return activity[key]

    flops = []
    for index in range(len(names)):
        if not is_flop[index]:
            continue
        pins = instances[names[index]][1]
        gate, clock = trace_clock((pins.get("CLK") or [None])[0])
        if clock is None:
            raise Failure(f"{netlist_path}: the clock of flop {names[index]} traces to no clock port")
        outputs = [pin for pin in pins if pin in cells[masters[index]]["outputs"] and pins[pin]]
        if not outputs:
            raise Failure(f"{netlist_path}: flop {names[index]} drives nothing")
        clock_activity = pin_activity(index, "CLK")
        toggles = max(pin_activity(index, pin)[0] for pin in outputs)
        flops.append((index, gate, clock, clock_activity[0], toggles))

    gated = defaultdict(lambda: [0, 0])
    behind = defaultdict(lambda: [0, 0.0])
    for index, gate, clock, _, _ in flops:
        gated[clock][0] += 1
        if gate is not None:
            gated[clock][1] += 1
            behind[gate][0] += 1
            behind[gate][1] += rows[names[index]][1][3]

    gates = defaultdict(list)
    for index in range(len(names)):
        if kinds[index] == "clock gates":
            _, clock = trace_clock((instances[names[index]][1].get("CLK") or [None])[0])
            if clock is None:
                raise Failure(f"{netlist_path}: the clock of gate {names[index]} traces to no clock port")
            enable = pin_activity(index, "ENA")[1]
            rate = pin_activity(index, "GCLK")[0] / clock_rate[clock]
            group = fold_pairs(re.sub(r"\.u_icg$", "", names[index]))
            gates[group].append((index, clock, enable, rate))

    # registers whose full-rate flops hold still through the window
    registers = defaultdict(lambda: [0, 0])
    idle = []
    full_rate = 0
    for index, gate, clock, clock_toggles, toggles in flops:
        register = register_of(names[index])
        registers[register][0] += 1
        if clock_toggles >= FULL_RATE * clock_rate[clock]:
            full_rate += 1
            if toggles < IDLE * clock_rate[clock]:
                registers[register][1] += 1
                idle.append((index, register, clock))
    idle_groups = defaultdict(lambda: [set(), 0, 0, 0.0])
    for index, register, clock in idle:
        bits, idle_bits = registers[register]
        cause = "whole register" if idle_bits == bits else "data"
        entry = idle_groups[(fold_pairs(register), cause, clock)]
        entry[0].add(register)
        entry[1] += 1
        entry[3] += rows[names[index]][1][3]
    for (group, cause, clock), entry in idle_groups.items():
        entry[2] = sum(registers[register][0] for register in entry[0])

    # write
    window = f"{figure(report, 'bench_workload_from_ns'):.0f} to {figure(report, 'bench_workload_to_ns'):.0f} ns"
    lines = [
        f".. generated by scripts/power_breakdown.py from {run}: do not edit",
        "",
        f"Power of {report.get('name', run.name)}",
        "=" * len(f"Power of {report.get('name', run.name)}"),
        "",
        f"Sign-off gives {signoff_mw:.3f} mW for the workload's sustained window, {window}, at the TT corner"
        f" in the functional mode. Of this, {1e3 * sum(added_w.values()):.3f} mW is the macros' estimate"
        f" ({', '.join(f'{master} {estimates.get(master, 0.0)} mW' for master in sorted(macro_counts))} for each"
        " instance), which sign-off adds to the timing views' own macro power and which is not split into"
        f" internal, switching and leakage power. The {physical} fill and tap cells draw no power and are left out.",
        "",
    ]

    def power_row(label, entry):
        return [label, str(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]

    def estimate_rows():
        return [[f"{master} estimate", str(macro_counts[master]), "", "", "", mw(added_w[master])]
                for master in sorted(macro_counts)]

    header = ["", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]
    order = [label for _, label in UNITS] + APART_ROWS + sorted(macro_counts)
    unit_table = [power_row(label, unit_rows[label]) for label in order if label in unit_rows]
    unit_table += estimate_rows()
    totals = [sum(entry[column] for entry in unit_rows.values()) for column in range(5)]
    unit_table.append(["block", str(totals[0]), mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(total_w)])
    lines += heading("Units")
    lines += [
        "Flops, clock gates and macros belong to the unit of their hierarchical name. A combinational cell"
        " under a flat name (logic, repair, setup and hold buffers) belongs to the unit that holds most of the"
        " flops, clock gates, macros and output ports that its output reaches through combinational cells,"
        " and a tie goes to the unit of most of its direct loads. A cell that reaches only spare flops (on the"
        " scan chains) goes with the spares, and one that reaches only the scan outputs has its own row."
        " The top's sample_data and residue_data registers go to the lane and the capture unit of their pair,"
        " and its valid and freeze"
        " acknowledge registers to the registers and sequencer. The table macros are apart from the glitch"
        " correctors and the capture macros apart from the capture units.",
        "",
    ]
    if "no endpoint" in unit_rows:
        lines += ["The cells of the row no endpoint reach no flop, clock gate, macro or output port.", ""]
    lines += table("Power by unit", header, unit_table)
    pair_table = []
    for pair in range(4):
        pair_table.append([f"pair {pair}"] + [mw(pair_rows[(unit, pair)]) for unit in ("lane", "glitch", "capture")])
    lines += table("Total power of each pair's units without macros (mW)",
                   ["", "lane", "glitch corrector", "capture"], pair_table)

    lines += heading("Kinds of cell")
    kind_table = [power_row(kind, kind_rows[kind]) for kind in KINDS if kind in kind_rows]
    kind_table += estimate_rows()
    kind_table.append(["block", str(totals[0]), mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(kind_total_w)])
    lines += table("Power by kind of cell", header, kind_table)

    lines += heading("Threshold voltage")
    vt_table = [[vt, str(vt_rows[vt][0]), mw(vt_rows[vt][1])] for vt in ("LVT", "RVT", "SLVT", "macros")
                if vt in vt_rows]
    vt_table.append(["block", str(sum(entry[0] for entry in vt_rows.values())), mw(leakage_w)])
    lines += table("Leakage by threshold voltage", ["", "cells", "leakage (mW)"], vt_table)

    lines += heading("Clock gating")
    all_flops = sum(entry[0] for entry in gated.values())
    all_gated = sum(entry[1] for entry in gated.values())
    lines += [
        f"Of the {all_flops} flops, spares aside, {all_gated} ({100 * all_gated / all_flops:.1f} %) take their"
        " clock from a clock gate. A flop's clock is traced back through the tree's buffers and inverters to"
        " a gate or to the clock port. The enable duty is the share of the window in which the gate's enable"
        " is high, and the clock rate is the gated clock's transitions over the clock port's.",
        "",
    ]
    share_table = [[clock, str(gated[clock][0]), str(gated[clock][1]),
                    f"{100 * gated[clock][1] / gated[clock][0]:.1f}"] for clock in CLOCKS if gated[clock][0]]
    lines += table("Flops behind a clock gate", ["clock", "flops", "gated", "gated (%)"], share_table)
    gate_table = []
    for group in sorted(gates, key=lambda group: -sum(behind[index][1] for index, *_ in gates[group])):
        members = gates[group]
        enables = [enable for _, _, enable, _ in members]
        rates = [rate for _, _, _, rate in members]
        gate_table.append([
            group, members[0][1], str(len(members)), str(sum(behind[index][0] for index, *_ in members)),
            " to ".join(sorted({f"{min(enables):.4f}", f"{max(enables):.4f}"})),
            f"{sum(rates) / len(rates):.4f}",
            mw(sum(rows[names[index]][1][3] for index, *_ in members)),
            mw(sum(behind[index][1] for index, *_ in members)),
        ])
    lines += table("Clock gates by RTL name", ["gate", "clock", "gates", "flops", "enable duty",
                                               "clock rate", "gates (mW)", "flops (mW)"], gate_table)

    lines += heading("Idle flops")
    idle_w = sum(entry[3] for entry in idle_groups.values())
    by_cause = defaultdict(lambda: [0, 0.0])
    for (_, cause, _), entry in idle_groups.items():
        by_cause[cause][0] += entry[1]
        by_cause[cause][1] += entry[3]
    lines += [
        f"Of the {len(flops)} flops, {full_rate} are clocked at the full rate of their clock (at least"
        f" {100 * FULL_RATE:.0f} % of its transitions), and {len(idle)} of these, {mw(idle_w)} mW, have an output"
        f" that changes less than {100 * IDLE:.0f} % as often as the clock. A register is idle as a whole when"
        " every bit of it is such a flop, and idle because of its data when some other bit of it toggles."
        f" Registers are named without their bit indices, the pairs are taken together, and those under"
        f" {mw(SMALL_W)} mW are summed in one row for each cause.",
        "",
    ]
    lines += table("Idle flops at full clock rate by cause", ["cause", "flops", "power (mW)"],
                   [[cause, str(by_cause[cause][0]), mw(by_cause[cause][1])]
                    for cause in ("whole register", "data") if cause in by_cause])
    idle_table = []
    for cause in ("data", "whole register"):
        groups = sorted(((key, entry) for key, entry in idle_groups.items() if key[1] == cause),
                        key=lambda item: -item[1][3])
        small = [entry for _, entry in groups if entry[3] < SMALL_W]
        for (group, _, clock), entry in groups:
            if entry[3] >= SMALL_W:
                idle_table.append([group, cause, clock, str(len(entry[0])), f"{entry[1]} of {entry[2]}",
                                   mw(entry[3])])
        if small:
            idle_table.append([f"{len(small)} other registers", cause, "", str(sum(len(e[0]) for e in small)),
                               f"{sum(e[1] for e in small)} of {sum(e[2] for e in small)}",
                               mw(sum(e[3] for e in small))])
    lines += table("Idle flops at full clock rate by register",
                   ["register", "cause", "clock", "instances", "idle bits", "power (mW)"], idle_table)

    lines += heading("Memory clocks")
    macro_table = []
    for index in sorted((index for index in range(len(names)) if kinds[index] == "macros"), key=lambda i: names[i]):
        master, pins = instances[names[index]]
        clocks = [pin for pin in pins if pin not in cells[master]["outputs"] and re.fullmatch(r"\w*clk", pin)]
        rates = []
        sources = []
        for pin in clocks:
            gate, clock = trace_clock(pins[pin][0] if pins[pin] else None)
            rates.append(f"{pin} {pin_activity(index, pin)[0]:.4g}")
            sources.append(f"{pin} from gate {fold_pairs(re.sub(r'.u_icg$', '', names[gate]))}" if gate is not None
                           else f"{pin} from port {clock}")
        enables = [f"{pin} {pin_activity(index, pin)[1]:.4f}" for pin in MACRO_ENABLES.get(master, []) if pin in pins]
        values = rows[names[index]][1]
        macro_table.append([names[index], ", ".join(rates), ", ".join(sources), ", ".join(enables),
                            mw(values[3]), f"{estimates.get(master, 0.0):.3f}"])
    lines += [
        f"Clock pin rates are transitions per second (the clock port clk has {clock_rate.get('clk', 0.0):.4g}), and the"
        " enables give their duty in the window.",
        "",
    ]
    lines += table("Clock and enable pins of the macros", ["macro", "clock pins (1/s)", "clock from",
                                                           "enable duty", "views (mW)", "estimate (mW)"],
                   macro_table)

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"power_breakdown: {1e3 * total_w:.3f} mW in {len(names)} instances, {all_gated} of {all_flops} flops"
          f" gated, {len(idle)} idle at full rate; wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
