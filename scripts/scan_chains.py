#!/usr/bin/env python3
"""Turn a scan chain description into the shift testbench's plusargs."""

import re
import sys

CHAIN = re.compile(r"chain (\d+) in (\S+) out (\S+) clock (\S+) length (\d+) invert ([01])$")
FLOP = re.compile(r"flop (\d+) (\d+) (\S+) (true|inverted)$")


def read_description(path):
    chains = {}
    count = None
    with open(path) as description:
        for number, line in enumerate(description, 1):
            line = line.strip()
            if not line:
                continue
            if match := CHAIN.match(line):
                chain, length, invert = int(match[1]), int(match[5]), int(match[6])
                chains[chain] = {"length": length, "invert": invert, "flops": []}
            elif match := FLOP.match(line):
                chain, position = int(match[1]), int(match[2])
                if chain not in chains or position != len(chains[chain]["flops"]):
                    raise ValueError(f"{path}:{number}: flop out of order: {line}")
                chains[chain]["flops"].append(match[3])
            elif match := re.match(r"chains (\d+)$", line):
                count = int(match[1])
            elif not re.match(r"(design|shift) \S+", line):
                raise ValueError(f"{path}:{number}: unreadable line: {line}")
    if count is None or sorted(chains) != list(range(count)):
        raise ValueError(f"{path}: chains {sorted(chains)} do not match the count {count}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise ValueError(f"{path}: chain {chain} lists {len(entry['flops'])} flops for length {entry['length']}")
    return chains


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_chains.py DESCRIPTION")
    try:
        chains = read_description(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(2)
    print(f"+chains={len(chains)}")
    for chain, entry in sorted(chains.items()):
        print(f"+length_{chain}={entry['length']}")
        print(f"+invert_{chain}={entry['invert']}")


if __name__ == "__main__":
    main()
