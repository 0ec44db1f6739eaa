#!/usr/bin/env python3
# ============================================================================
# scan_bypass.py - a netlist copy with one scan flop bypassed, for scan-sim-bad
# ============================================================================
"""Writes a copy of a netlist in which one chain skips one flop.

usage: scan_bypass.py SCANDEF CHAIN POSITION NETLIST OUT

The flop at POSITION (from 0) of CHAIN and the one after it are taken from the
scan definition. In the copy, the next flop's SI pin is moved to the net on
the bypassed flop's own SI pin, so the chain is one flop shorter and every
bit behind the cut arrives a cycle early. The scan flush must fail on it.
"""

import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def chain_flops(scandef, chain):
    flops = []
    inside = False
    with open(scandef) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("- "):
                inside = text == f"- {chain}"
            elif inside and "( IN SI )" in text:
                flops.append(text.split()[0].replace("\\", ""))
    return flops


def instance_span(lines, name):
    """First and last line of the instance whose escaped name is NAME."""
    head = f" \\{name} "
    for first, line in enumerate(lines):
        if head in line and "(" in line:
            for last in range(first, len(lines)):
                if lines[last].rstrip().endswith(");"):
                    return first, last
    fail(f"instance {name} not found")


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[2])
    scandef, chain, position, netlist, out = sys.argv[1:]
    position = int(position)
    flops = chain_flops(scandef, chain)
    if position + 1 >= len(flops):
        fail(f"{chain} has {len(flops)} flops, none after position {position}")
    with open(netlist) as handle:
        lines = handle.read().split("\n")

    first, last = instance_span(lines, flops[position])
    own = re.search(r"\.SI\(([^()]+)\)", " ".join(lines[first:last + 1]))
    if not own:
        fail(f"{flops[position]} has no SI connection")
    first, last = instance_span(lines, flops[position + 1])
    moved = 0
    for index in range(first, last + 1):
        lines[index], count = re.subn(r"\.SI\([^()]+\)", f".SI({own.group(1)})", lines[index])
        moved += count
    if moved != 1:
        fail(f"{flops[position + 1]} has {moved} SI connections")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{chain}: {flops[position + 1]} takes SI from {own.group(1)}, bypassing {flops[position]}")


if __name__ == "__main__":
    main()
