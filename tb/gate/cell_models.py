#!/usr/bin/env python3
# ============================================================================
# cell_models.py - untimed copies of the kit's standard cell models
# ============================================================================
"""Writes the kit's standard cell models for every threshold flavour.

usage: cell_models.py CELL_DIR OUT_FILE CLOCK_TO_Q_PS

The kit gives models of the regular threshold cells only, so each module is
written once a flavour (R, L, SL) under that flavour's name. Timing is taken
out: the specify block and the gates that serve only its conditions are
dropped, and each delayed copy of an input that the timing checks would drive
is tied to the input itself.

The outputs of flops and latches get CLOCK_TO_Q_PS of delay. Everything else
has none, so a register clocked a few buffers further down the tree than its
driver would otherwise see the driver's new value in the same time step.
"""

import os
import re
import sys

FILES = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
FLAVOURS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def untimed(module, clock_to_q):
    header = re.match(r"module\s+(\w+)\s*\(([^)]*)\)", module)
    if not header:
        fail("a module header does not parse")
    name = header.group(1)
    ports = {port.strip() for port in header.group(2).split(",")}

    # Function part only: everything from the timing label to the end of the specify block goes
    timing = module.find("// Timing")
    end = module.find("endspecify")
    if timing < 0 or end < 0:
        fail(f"{name} has no timing section")
    body = module[:timing] + module[end + len("endspecify"):]

    ties = []
    for declaration in re.findall(r"^\s*wire\s+([^;]*delayed_[^;]*);", body, re.M):
        for wire in declaration.split(","):
            wire = wire.strip()
            if wire.startswith("delayed_") and wire[len("delayed_"):] in ports:
                ties.append(f"\tassign {wire} = {wire[len('delayed_'):]};\n")
    if ties:
        marker = body.find("\t// Function")
        body = body[:marker] + "".join(ties) + body[marker:]

    if SEQUENTIAL.match(name) and clock_to_q > 0:
        body, count = re.subn(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({clock_to_q / 1000.0:g}) (\2, ", body,
                              flags=re.M)
        if count != 1:
            fail(f"{name} has {count} outputs to delay")
    return name, body


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    cell_dir, out_file, clock_to_q = sys.argv[1], sys.argv[2], float(sys.argv[3])

    sources = []
    for group in FILES:
        matches = [entry for entry in sorted(os.listdir(cell_dir))
                   if entry.startswith(f"asap7sc7p5t_{group}_RVT_") and entry.endswith(".v")]
        if len(matches) != 1:
            fail(f"{len(matches)} model files of group {group} in {cell_dir}")
        sources.append(os.path.join(cell_dir, matches[0]))

    pieces = []
    modules = 0
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        # Primitives and directives stay as they are; each module is rewritten
        parts = re.split(r"(^module\s.*?^endmodule)", text, flags=re.M | re.S)
        for flavour in FLAVOURS:
            for part in parts:
                if part.startswith("module"):
                    name, body = untimed(part, clock_to_q)
                    pieces.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                    modules += 1
                else:
                    pieces.append(part)

    # Physical cells without function
    for flavour in FLAVOURS:
        for cell in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
            pieces.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")

    os.makedirs(os.path.dirname(out_file) or ".", exist_ok=True)
    with open(out_file, "w") as handle:
        handle.write("".join(pieces))
    print(f"{modules} cell models from {len(sources)} files, clock to output {clock_to_q:g} ps")


if __name__ == "__main__":
    main()
