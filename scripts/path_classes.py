#!/usr/bin/env python3
"""Failing setup endpoints of a layout timed at another period, counted by path class.

usage: path_classes.py ENDPOINTS_TSV [ENDPOINTS_TSV ...]

Each file is written by scripts/grade_paths.tcl. A file without its end line, a line that does not parse and
a path that no class takes each stop the script, so a damaged list never reads as a short one.
"""

import re
import sys

# first match wins; a name without a pin separator is a top-level port
CLASSES = [
    ("scan", lambda s, e, sc, ec: re.search(r"^scan_", s) or re.search(r"^scan_", e) or re.search(r"/S[IE]$", e)),
    ("reset", lambda s, e, sc, ec: re.search(r"^(rst_n|presetn)$|^u_(clk|pclk)_reset_", s)),
    ("APB crossing", lambda s, e, sc, ec: sc != ec),
    ("pass-through", lambda s, e, sc, ec: re.search(r"^(u_passthru\.|rx_)", s) or re.search(r"^(u_passthru\.|rx_)", e)),
    ("table macro", lambda s, e, sc, ec: re.search(r"\.u_table\.u_macro/", s) or re.search(r"\.u_table\.u_macro/", e)),
    ("capture macro", lambda s, e, sc, ec: re.search(r"\.u_capture\.\w+\.u_macro/", s)
        or re.search(r"\.u_capture\.\w+\.u_macro/", e)),
    ("port", lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("APB and registers", lambda s, e, sc, ec: re.search(r"^u_(apb|regs)\.", s) or re.search(r"^u_(apb|regs)\.", e)),
    ("engine", lambda s, e, sc, ec: re.search(r"^u_(adapt|seq)\.", s) or re.search(r"^u_(adapt|seq)\.", e)),
    ("capture logic", lambda s, e, sc, ec: re.search(r"\.u_capture\.", s) or re.search(r"\.u_capture\.", e)),
    ("table logic", lambda s, e, sc, ec: re.search(r"\.u_glitch\.", s) or re.search(r"\.u_glitch\.", e)),
    ("lane stage", lambda s, e, sc, ec: re.search(r"\.u_lane\.", s) or re.search(r"\.u_lane\.", e)),
]


def fail(message):
    sys.exit(f"path_classes: {message}")


def classify(start, end, start_clock, end_clock):
    for name, rule in CLASSES:
        if rule(start, end, start_clock, end_clock):
            return name
    fail(f"no class for the path from {start} to {end}")


def read(path):
    rows, header, count = [], None, None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("# end: "):
                found = re.match(r"# end: (\d+) endpoints under (\S+) ps$", line)
                if not found:
                    fail(f"{path}:{number}: end line does not parse")
                count = int(found.group(1))
            elif line.startswith("# "):
                header = line[2:]
            else:
                fields = line.split("\t")
                if len(fields) != 5:
                    fail(f"{path}:{number}: not five fields")
                try:
                    slack = float(fields[0])
                except ValueError:
                    fail(f"{path}:{number}: slack {fields[0]!r} is not a number")
                start, end = (name.replace("\\", "") for name in fields[1:3])
                rows.append((slack, start, end, classify(start, end, fields[3], fields[4])))
    if count is None:
        fail(f"{path}: no end line, so the list is incomplete")
    if count != len(rows):
        fail(f"{path}: {len(rows)} endpoints, the end line says {count}")
    return header, rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        header, rows = read(path)
        print(f"{path}: {header}")
        failing = [row for row in rows if row[0] < 0]
        print(f"  {len(rows)} endpoints listed, {len(failing)} failing")
        classes = {}
        for slack, start, end, name in rows:
            classes.setdefault(name, []).append((slack, start, end))
        print(f"  {'class':18s} {'listed':>7s} {'failing':>7s} {'worst ps':>9s} {'TNS ps':>9s}  worst path")
        for name, paths in sorted(classes.items(), key=lambda item: min(item[1])[0]):
            worst = min(paths)
            missed = [p[0] for p in paths if p[0] < 0]
            print(f"  {name:18s} {len(paths):7d} {len(missed):7d} {worst[0]:9.1f} {sum(missed):9.1f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
