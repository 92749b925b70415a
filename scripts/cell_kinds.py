#!/usr/bin/env python3
"""Cells that the layout added after synthesis and those that it took away, by kind, with their area.

usage: cell_kinds.py NETLIST DEF OUT_RST [--report SIGNOFF_REPORT_JSON]
"""

import argparse
import json
import os
import re
import sys

VT = r"_ASAP7_75t_(L|R|SL)"
BUFFER = r"BUFx\w+" + VT
REPEATER = r"(BUF|INV|CKINVDC)x\w+" + VT
TIE = r"TIE(HI|LO)x1" + VT
SPARE = r"(INVx2|BUFx2|NAND2x1|NOR2x1|AOI21x1|OAI21x1|AO22x1|SDFHx1|TIELOx1)" + VT
LOGIC = r"(?!DFF|SDF|ICG|DHL|DLL|TIE|TAPCELL|FILLER|DECAP)\w+" + VT
SCAN_OUT = r"scan_out\[\d+\]"

# added cells by group, kind, the command that makes them, instance name and master
# The first match counts. A tie that repair split off for one load is named after that load, which must be placed.
ADDED = [
    ("spare cells", "kits for metal-only ECOs", "stitch stage", r"spare_(lane\d+|east)_\d+_(tie|\d+_[a-z0-9]+)", SPARE),
    ("clock tree", "tree buffers", "clock_tree_synthesis", r"clkbuf_\w+", BUFFER),
    ("clock tree", "memory clock buffers", "insert_buffer", r"clkmacro_\d+", BUFFER),
    ("clock tree", "balancing pads on the placed tree", "balance_clock", r"clock_pad_\w+_\d+", BUFFER),
    ("clock tree", "balancing pads on global routes", "balance_clock", r"clock_route_pad_\w+_\d+", BUFFER),
    ("clock tree", "pads of the earliest branches on the routed layout", "trim_early_branches",
     r"clock_trim_pad_\d+", BUFFER),
    ("port buffers", "inputs", "buffer_ports", r"input\d+", BUFFER),
    ("port buffers", "outputs", "buffer_ports", r"output\d+", BUFFER),
    ("repair buffers", "slew and capacitance", "repair_design", r"load_slew\d+", BUFFER),
    ("repair buffers", "fanout", "repair_design", r"fanout\d+", BUFFER),
    ("repair buffers", "long wires", "repair_design", r"wire\d+", BUFFER),
    ("repair buffers", "setup", "repair_timing -setup", r"rebuffer\d+", REPEATER),
    ("hold buffers", "hold", "repair_timing", r"hold\d+", BUFFER),
    ("ties", "one for each constant load", "repair_design", r"(?P<load>.+)_\d+", TIE),
    ("other", "logic of cones rebuilt for setup", "repair_timing -setup", r"remap\d+", LOGIC),
]

# synthesized cells that the layout no longer holds, the scan output buffers told by their port
REMOVED = [
    ("removed", "scan output buffers", "stitch stage", "scan_out", BUFFER),
    ("removed", "ties replaced by one for each load", "repair_design", "", TIE),
    ("removed", "buffers", "repair_design, repair_timing", "", BUFFER),
    ("removed", "logic of rebuilt cones", "repair_timing -setup", "", LOGIC),
]

# cells under their synthesized names with another master: only the area changes
CHANGED = [
    ("kept", "flops swapped for scan flops", "scan stage"),
    ("kept", "resized or in another threshold voltage", "repair_timing, clock tree stage"),
]

APART = [
    ("apart", "taps", "tapcell", r"TAP_TAPCELL_ROW_\d+(_\d+)+", r"TAPCELL_ASAP7_75t_R"),
    ("apart", "fill", "filler_placement", r"FILLER_\d+_\d+", r"FILLER(xp5)?" + VT),
]


def fail(message):
    sys.exit(f"cell_kinds: {message}")


def read_lef_sizes(masters):
    """Area in um2 and class of each master, from the kit's cell LEF and the macros' own LEF."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        fail("FLOW_HOME is not set, so the LEF sizes cannot be read")
    lef_dir = os.path.join(home, "platforms", "asap7", "lef")
    sizes = {}
    for vt in ("L", "R", "SL"):
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        read_lef(path, sizes)
    for master in sorted(set(masters) - set(sizes)):
        path = os.path.join(lef_dir, f"{master}.lef")
        if os.path.isfile(path):
            read_lef(path, sizes)
    unknown = sorted(set(masters) - set(sizes))
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters in {lef_dir}, such as {unknown[0]}")
    return sizes


def read_lef(path, sizes):
    macro = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                shape = {}
            elif macro and words[:1] == ["SIZE"]:
                try:
                    shape["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot parse SIZE: {line.strip()}")
            elif macro and words[:1] == ["CLASS"]:
                shape["class"] = words[1]
            elif macro and words == ["END", macro]:
                if "area" not in shape or "class" not in shape:
                    fail(f"{path}:{number}: macro {macro} has no SIZE or CLASS")
                sizes.setdefault(macro, shape)
                macro = None


def read_netlist(path):
    """Instances of a flat netlist as (name, master, line number, whether it drives a scan output)."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    instances = []
    state = "outside"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if state == "header":
                state = "body" if text.endswith(");") else "header"
                continue
            if not text or re.fullmatch(r"/\*.*\*/|//.*", text):
                continue
            if state == "outside" and text.startswith("module "):
                state = "body" if text.endswith(");") else "header"
            elif state == "body" and re.fullmatch(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?\S+;", text):
                pass
            elif state == "body" and re.fullmatch(r"assign\s+\S+\s*=\s*\S+;", text):
                pass
            elif state == "body" and text == "endmodule":
                state = "done"
            elif state == "body" and (found := re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)):
                instances.append([found.group(2).removeprefix("\\"), found.group(1), number, False])
                state = "pins"
            elif state == "pins" and re.fullmatch(r"\.\w+\(.*\),?", text):
                if re.search(r"(?<![\w\\])" + SCAN_OUT, text):
                    instances[-1][3] = True
            elif state == "pins" and text == ");":
                state = "body"
            else:
                fail(f"{path}:{number}: cannot parse: {text}")
    if state != "done":
        fail(f"{path}: no endmodule, the netlist is incomplete")
    return instances


def read_components(path):
    """Components of a DEF as (name, master, line number), checked against the section's own count."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    components = []
    declared = None
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"{path}:{number}: cannot parse: {line.strip()}")
                    declared = (int(words[1]), number)
                continue
            if words == ["END", "COMPONENTS"]:
                if statement:
                    fail(f"{path}:{start}: the component has no closing ;")
                if len(components) != declared[0]:
                    fail(f"{path}:{declared[1]}: COMPONENTS gives {declared[0]}, the section lists {len(components)}")
                return components
            if statement and words[:1] == ["-"]:
                fail(f"{path}:{start}: the component has no closing ;")
            if not statement:
                start = number
                if words and re.fullmatch(r"[A-Z]+", words[0]):
                    fail(f"{path}:{number}: {words[0]} begins inside the COMPONENTS section of line {declared[1]},"
                         " which has no END line")
                if words[:1] != ["-"] or len(words) < 3:
                    fail(f"{path}:{number}: cannot parse: {line.strip()}")
            statement += words
            if statement[-1] == ";":
                components.append((re.sub(r"\\(.)", r"\1", statement[1]), statement[2], start))
                statement = []
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    fail(f"{path}:{declared[1]}: the COMPONENTS section has no END line")


def classify_added(name, master, placed):
    for group, kind, step, pattern, masters in ADDED:
        found = re.fullmatch(pattern, name)
        if found and re.fullmatch(masters, master):
            if "load" in found.groupdict() and found.group("load") not in placed:
                continue
            return group, kind
    return None


def classify_removed(master, drives_scan_out):
    for group, kind, step, port, masters in REMOVED:
        if (port == "scan_out") == drives_scan_out and re.fullmatch(masters, master):
            return group, kind
    return None


# the resizer also takes the clock inverters for plain ones
def family(master):
    return re.sub(r"^CKINVDC", "INV", re.sub(r"x\d\w*" + VT + "$", "", master))


def account(netlist_path, def_path):
    instances = read_netlist(netlist_path)
    components = read_components(def_path)
    sizes = read_lef_sizes({master for _, master, *_ in instances} | {master for _, master, _ in components})

    def is_macro(master):
        return sizes[master]["class"] == "BLOCK"

    synth = {}
    for name, master, number, drives in instances:
        if name in synth:
            fail(f"{netlist_path}:{number}: instance {name} stands twice")
        synth[name] = (master, drives, number)
    placed = {}
    for name, master, number in components:
        if name in placed:
            fail(f"{def_path}:{number}: component {name} stands twice")
        placed[name] = (master, number)

    rows = {}

    def count(section, group, kind, cells, area):
        entry = rows.setdefault((section, group, kind), [0, 0.0])
        entry[0] += cells
        entry[1] += area

    for group, kind, *_ in ADDED:
        count("added", group, kind, 0, 0.0)
    for group, kind, *_ in REMOVED:
        count("removed", group, kind, 0, 0.0)
    for group, kind, _ in CHANGED:
        count("changed", group, kind, 0, 0.0)
    for group, kind, *_ in APART:
        count("apart", group, kind, 0, 0.0)
    count("apart", "apart", "macros", 0, 0.0)

    synth_cells = 0
    for name, (master, drives, number) in synth.items():
        area = sizes[master]["area"]
        if is_macro(master):
            if placed.get(name, ("",))[0] != master:
                fail(f"{netlist_path}:{number}: macro {name} ({master}) is not placed as such in {def_path}")
            continue
        synth_cells += 1
        count("synthesized", "synthesized", "netlist without macros", 1, area)
        if name not in placed:
            kind = classify_removed(master, drives)
            if kind is None:
                fail(f"{netlist_path}:{number}: {name} ({master}) is gone from the layout"
                     " and fits no kind of removed cell")
            count("removed", *kind, -1, -area)
        elif placed[name][0] != master:
            new, line = placed[name]
            if re.fullmatch(r"DFFHQNx\d" + VT, master) and re.fullmatch(r"SDFHx\d" + VT, new):
                kind = CHANGED[0][:2]
            elif family(master) == family(new) and not is_macro(new):
                kind = CHANGED[1][:2]
            else:
                fail(f"{def_path}:{line}: {name} was {master} in the netlist and is {new},"
                     " which fits no change of master")
            count("changed", *kind, 0, sizes[new]["area"] - area)

    placed_cells = 0
    for name, (master, number) in placed.items():
        area = sizes[master]["area"]
        apart = [(group, kind) for group, kind, _, pattern, masters in APART
                 if re.fullmatch(pattern, name) and re.fullmatch(masters, master)]
        if apart:
            count("apart", *apart[0], 1, area)
            continue
        if is_macro(master):
            count("apart", "apart", "macros", 1, area)
            continue
        placed_cells += 1
        count("placed", "placed", "DEF without fill, taps and macros", 1, area)
        if name not in synth:
            kind = classify_added(name, master, placed)
            if kind is None:
                fail(f"{def_path}:{number}: {name} ({master}) fits no kind of added cell")
            count("added", *kind, 1, area)

    added = sum(cells for (section, *_), (cells, _) in rows.items() if section == "added")
    removed = -sum(cells for (section, *_), (cells, _) in rows.items() if section == "removed")
    if synth_cells - removed + added != placed_cells:
        fail(f"{def_path}: {synth_cells} synthesized - {removed} removed + {added} added"
             f" is not the {placed_cells} placed")
    return rows, synth_cells, removed, added, placed_cells


def step_of(group, kind):
    for entry in ADDED + REMOVED + CHANGED + APART:
        if entry[:2] == (group, kind):
            return entry[2]
    return ""


def write_outputs(rows, out_rst, title):
    order = ["synthesized", "added", "removed", "changed", "placed", "apart"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    table = [("group", "kind", "made by", "cells", "area (um2)")]
    tsv = ["section\tgroup\tkind\tmade_by\tcells\tarea_um2"]
    for section in order:
        for (row_section, group, kind), (cells, area) in rows.items():
            if row_section != section:
                continue
            signed = section in ("added", "removed", "changed")
            cells_text = f"{cells:+d}" if signed else str(cells)
            area_text = f"{area:+.2f}" if signed else f"{area:.2f}"
            table.append((group, kind, step_of(group, kind), cells_text, area_text))
            tsv.append("\t".join((section, group, kind, step_of(group, kind), cells_text, area_text)))
    for row in table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    with open(out_rst, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.splitext(out_rst)[0] + ".tsv", "w") as out:
        out.write("\n".join(tsv) + "\n")


def check_report(path, synth_cells, placed_cells):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
        expected = {"synth_cells": int(figures["synth_cells"]), "placed_cells": int(figures["placed_cells"])}
    except (ValueError, KeyError, TypeError):
        fail(f"{path}: no figures synth_cells and placed_cells")
    for figure, value in (("synth_cells", synth_cells), ("placed_cells", placed_cells)):
        if expected[figure] != value:
            fail(f"{path}: {figure} is {expected[figure]}, the count here is {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("out_rst")
    parser.add_argument("--report", help="sign-off report.json whose synth_cells and placed_cells must agree")
    args = parser.parse_args()

    rows, synth_cells, removed, added, placed_cells = account(args.netlist, args.def_file)
    if args.report:
        check_report(args.report, synth_cells, placed_cells)
    write_outputs(rows, args.out_rst, f"Cells of {args.def_file} against {args.netlist}")
    print(f"cell_kinds: {synth_cells} synthesized - {removed} removed + {added} added = {placed_cells} placed")
    print(f"wrote {args.out_rst} and its .tsv")


if __name__ == "__main__":
    main()
