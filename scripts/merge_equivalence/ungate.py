#!/usr/bin/env python3
# ============================================================================
# ungate.py - tm_merge with each clock gate replaced by its enable
# ============================================================================
#
# usage: ungate.py IN.sv OUT.sv [MODULE]
#
# Each tm_clock_gate instance goes, and every register block on its gated
# clock runs on clk under the gate's enable. With scan_en held low, as the
# proof holds it, a register then loads in the same cycles as behind the
# gate. MODULE renames the module (the old version is kept apart so).

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: ungate.py IN.sv OUT.sv [MODULE]")
    src = open(sys.argv[1]).read()
    gates = {}
    for match in re.finditer(r'tm_clock_gate\s+(\w+)\s*\((.*?)\);', src, re.S):
        body = match.group(2)
        enable = re.search(r'\.enable\s*\((.*?)\),\s*\n', body, re.S)
        gated = re.search(r'\.gated_clk\s*\((\w+)\)', body)
        if not enable or not gated:
            sys.exit("ungate.py: a clock gate without enable or gated_clk: %s" % match.group(1))
        gates[gated.group(1)] = enable.group(1).strip()
    if not gates:
        sys.exit("ungate.py: no clock gate found in %s" % sys.argv[1])
    src = re.sub(r'\n\s*tm_clock_gate\s+\w+\s*\(.*?\);', '', src, flags=re.S)
    for gated, enable in gates.items():
        pattern = 'always_ff @(posedge %s) begin' % gated
        if pattern not in src:
            sys.exit("ungate.py: no register block on %s" % gated)
        src = src.replace(pattern, 'always_ff @(posedge clk) if (%s) begin' % enable)
    if re.search(r'posedge\s+(%s)\b' % '|'.join(gates), src):
        sys.exit("ungate.py: a gated clock is still used")
    if len(sys.argv) == 4:
        src, count = re.subn(r'^module\s+tm_merge\b', 'module ' + sys.argv[3], src, flags=re.M)
        if count != 1:
            sys.exit("ungate.py: module tm_merge not found")
    sys.stderr.write('%s: %d clock gates replaced\n' % (sys.argv[1], len(gates)))
    open(sys.argv[2], 'w').write(src)


if __name__ == '__main__':
    main()
