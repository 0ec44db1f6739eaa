#!/usr/bin/env python3
# ============================================================================
# scan_swap.py - a netlist copy with two scan outputs swapped
# ============================================================================
"""Writes a copy of a netlist in which two chains leave by each other's output.

usage: scan_swap.py TOP NETLIST FIRST SECOND OUT

Inside module TOP, every connection to scan_out[FIRST] is moved to
scan_out[SECOND] and the other way round, so the two chains keep their flops
but end at swapped ports. The scan length check and the flush must fail on it.
"""

import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[2])
    top, netlist, first, second, out = sys.argv[1:]
    names = {f"scan_out[{first}]": f"scan_out[{second}]", f"scan_out[{second}]": f"scan_out[{first}]"}
    with open(netlist) as handle:
        text = handle.read()

    match = re.search(rf"^module {re.escape(top)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {top} not found in {netlist}")
    body = match.group(0)

    # Connections only: the port list and declarations keep their names
    counts = {name: 0 for name in names}

    def swap(connection):
        name = connection.group(2)
        counts[name] += 1
        return f"{connection.group(1)}{names[name]}"

    pattern = re.compile(r"(\.\w+\(\s*|[{,]\s*)(" + "|".join(re.escape(name) for name in names) + r")(?![\w\[])")
    swapped = pattern.sub(swap, body)
    for name, count in counts.items():
        if count == 0:
            fail(f"no connection to {name} in {top}")

    with open(out, "w") as handle:
        handle.write(text[:match.start()] + swapped + text[match.end():])
    print(f"{top}: scan_out[{first}] and scan_out[{second}] swapped, "
          f"{counts[f'scan_out[{first}]']} and {counts[f'scan_out[{second}]']} connections moved")


if __name__ == "__main__":
    main()
