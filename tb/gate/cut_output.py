#!/usr/bin/env python3
# ============================================================================
# cut_output.py - netlist copy with one output left undriven
# ============================================================================
"""Writes a copy of a netlist in which one output port of a module has no driver.

usage: cut_output.py NETLIST MODULE PORT OUT_FILE

Inside MODULE every use of the net PORT, other than its port declaration, is
moved to a new wire, so the cell that drove the port drives that wire and the
port floats. A reset check must then fail on PORT.
"""

import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    netlist, module, port, out_file = sys.argv[1:]
    cut = f"{port}_cut"

    with open(netlist) as handle:
        lines = handle.readlines()

    inside = False
    in_header = False
    declared = False
    moved = 0
    net = re.compile(rf"(?<![\w\\$.\[]){re.escape(port)}(?![\w\[$])")
    for index, line in enumerate(lines):
        if re.match(rf"^module\s+{re.escape(module)}\s*\(", line):
            inside = True
            in_header = True
        if not inside:
            continue
        if in_header:
            if ");" in line:
                in_header = False
            continue
        if line.startswith("endmodule"):
            break
        if re.match(rf"^\s*output\s+{re.escape(port)}\s*;", line):
            lines[index] = f"{line} wire {cut};\n"
            declared = True
            continue
        if net.search(line):
            lines[index] = net.sub(cut, line)
            moved += 1

    if not declared:
        fail(f"no one-bit output {port} in module {module} of {netlist}")
    if moved == 0:
        fail(f"output {port} of {module} is used nowhere")
    with open(out_file, "w") as handle:
        handle.writelines(lines)
    print(f"{port} of {module} cut from its driver, {moved} lines moved to {cut}")


if __name__ == "__main__":
    main()
