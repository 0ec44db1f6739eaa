#!/usr/bin/env python3
# ============================================================================
# scan_flush.py - flush test of every scan chain on a netlist
# ============================================================================
"""Shifts a flush pattern through every chain of a netlist.

usage: scan_flush.py OUT_DIR TOP SCANDEF NETLIST... -- LIBERTY... -- MODEL...

The chains, their ports and lengths come from the scan definition. Cell models
are built from the Liberty files by yosys; MODEL files stand for cells without
a Liberty function (the clock gate) and for macros. Verilator runs the
netlist from random register contents with scan_en high. At the top the TAP
first loads SCAN_MODE (0010) into its instruction register, so that test mode
holds the synchronized resets inactive; core_rst_n and ring_rst_n stay high.

make scan-sim runs it on the final netlists of both levels. make
scan-sim-bad runs it on two copies of the tile's final netlist. In the first,
scan_bypass.py moves the SI pin of chain_2's 102nd flop to the 101st flop's SI
net: that copy failed with 33 mismatches, all on chain 2, from the first
compared cycle on. In the second, scan_swap.py swaps the outputs of chain_0
and chain_1, which have the same length: that copy failed with 64
mismatches, all on chains 0 and 1.
"""

import os
import re
import subprocess
import sys

# Physical cells that the netlist keeps and that have no function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")

# Clock gates of other sizes and thresholds, which the layout's repair and
# threshold swaps bring in, take the given model of the smallest one
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"

# Bits shifted beyond the longest chain, and the start of each chain's marker
TAIL = 64
MARKER = 5


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chains(scandef):
    chains = []
    pattern = re.compile(r"^# chain (\S+) length (\d+) lockups (\d+) in (\S+) out (\S+)")
    with open(scandef) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, length, lockups, scan_in, scan_out = match.groups()
                chains.append((name, int(length), scan_in, scan_out))
    if not chains:
        fail(f"{scandef} defines no chain")
    return chains


def read_ports(netlist, top):
    """Ports of the top module: name -> (direction, width)."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    width = int(msb) - int(lsb) + 1 if msb else 1
                    ports[name] = (direction, width)
    if not ports:
        fail(f"module {top} not found in {netlist}")
    return ports


def bit(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        fail(f"scan port {port} is not a bit of a bus")
    return match.group(1), int(match.group(2))


def testbench(top, ports, chains):
    cycles = max(length for _, length, _, _ in chains) + TAIL
    lines = [
        "module scan_flush_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
    ]
    for name, (direction, width) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        start = " = '0" if direction == "input" else ""
        lines.append(f"  {kind} [{width - 1}:0] {name}{start};")
    lines.append(f"  {top} dut (.*);")
    lines += [
        "  int length [CHAINS];",
        "  int in_bit [CHAINS];",
        "  int out_bit [CHAINS];",
        "  bit sent [CHAINS][CYCLES];",
        "  int failed = 0;",
        "  int from;",
        "",
        "  // 0011 in a phase of the chain's own, one bit flipped as a marker",
        "  function automatic bit flush_bit(int chain, int cycle);",
        f"    return bit'(((cycle + chain) >> 1) & 1) ^ (cycle == {MARKER} + chain % 16);",
        "  endfunction",
        "",
    ]
    if "tck" in ports:
        lines += [
            "  task automatic tap_step(bit mode, bit data);",
            "    tms = mode;",
            "    tdi = data;",
            "    #10000 tck = 1;",
            "    #10000 tck = 0;",
            "  endtask",
            "",
        ]
    lines.append("  initial begin")
    for index, (name, length, scan_in, scan_out) in enumerate(chains):
        in_port, in_index = bit(scan_in)
        out_port, out_index = bit(scan_out)
        lines.append(f"    length[{index}] = {length}; in_bit[{index}] = {in_index}; out_bit[{index}] = {out_index};")
    for reset in ("core_rst_n", "ring_rst_n", "rst_n"):
        if reset in ports:
            lines.append(f"    {reset} = 1;")
    lines.append("    scan_en = 1;")
    if "tck" in ports:
        lines += [
            "    // TAP reset, then SCAN_MODE (0010) through Shift-IR, least bit first",
            "    trst_n = 0;",
            "    #20000 trst_n = 1;",
            "    tap_step(1, 0);",
            "    tap_step(0, 0);",
            "    tap_step(1, 0);",
            "    tap_step(1, 0);",
            "    tap_step(0, 0);",
            "    tap_step(0, 0);",
            "    tap_step(0, 0);",
            "    tap_step(0, 1);",
            "    tap_step(0, 0);",
            "    tap_step(1, 0);",
            "    tap_step(1, 0);",
            "    tap_step(0, 0);",
        ]
    clocks = [clock for clock in ("core_clk", "ring_clk") if clock in ports]
    lines += [
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        sent[chain][cycle] = flush_bit(chain, cycle);",
        "        scan_in[in_bit[chain]] = sent[chain][cycle];",
        "      end",
        "      #2500;",
    ]
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append("      #5000;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += [
        "      #2500;",
        "      // A bit sent in cycle t leaves a chain of n flops in cycle t + n - 1,",
        "      // inverted once a flop",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        from = cycle - length[chain] + 1;",
        "        if (from >= 0 && scan_out[out_bit[chain]] !== (sent[chain][from] ^ bit'(length[chain] & 1))) begin",
        "          if (failed < 20)",
        "            $display(\"mismatch: chain %0d cycle %0d\", chain, cycle);",
        "          failed++;",
        "        end",
        "      end",
        "    end",
        "    $display(\"scan flush: %0d chains, %0d cycles, %0d mismatches\", CHAINS, CYCLES, failed);",
        "    if (failed != 0)",
        "      $fatal(1, \"scan flush failed\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def cell_library(out_dir, liberty, models, netlists):
    """Liberty functions through yosys, given models, empty physical cells."""
    given = set()
    for model in models:
        with open(model) as handle:
            given.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    cells = os.path.join(out_dir, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in liberty)
    removes = "; ".join(f"delete {name}" for name in sorted(given)) or "select -none"
    if subprocess.run(["yosys", "-q", "-p", f"{reads}; {removes}; write_verilog -noattr {cells}"]).returncode:
        fail("cell models were not built")
    with open(cells) as handle:
        known = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M)) | given
    for netlist in netlists:
        with open(netlist) as handle:
            known.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(", handle.read(), re.M))
    used -= {"module", "input", "output", "wire", "assign"}
    physical = os.path.join(out_dir, "physical.v")
    with open(physical, "w") as handle:
        for name in sorted(used - known):
            if CLOCK_GATE.match(name) and CLOCK_GATE_MODEL in given:
                handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  {CLOCK_GATE_MODEL} u_gate (.CLK, .ENA, .SE, .GCLK);\nendmodule\n")
            elif PHYSICAL.match(name):
                handle.write(f"module {name};\nendmodule\n")
            else:
                fail(f"cell {name} has no model")
    return [cells, physical]


def main():
    arguments = sys.argv[1:]
    if arguments.count("--") != 2:
        fail(__doc__.strip().splitlines()[2])
    first = arguments.index("--")
    second = arguments.index("--", first + 1)
    out_dir, top, scandef, *netlists = arguments[:first]
    liberty = arguments[first + 1:second]
    models = arguments[second + 1:]
    for path in [scandef, *netlists, *liberty, *models]:
        if not os.path.isfile(path):
            fail(f"missing input: {path}")
    os.makedirs(out_dir, exist_ok=True)

    chains = read_chains(scandef)
    ports = read_ports(netlists[0], top)
    bench = os.path.join(out_dir, "scan_flush_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, ports, chains))
    library = cell_library(out_dir, liberty, models, netlists)

    threads = os.environ.get("THREADS", "4")
    build = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-j", threads, "--Mdir", build,
               "--top-module", "scan_flush_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ps/1ps", "-CFLAGS", "-O1",
               "--output-split", "20000", *library, *models, *netlists, bench]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
        fail(f"{top} testbench did not build")
    result = subprocess.run([os.path.join(build, "Vscan_flush_tb"), "+verilator+rand+reset+2",
                             "+verilator+seed+7"], stdout=subprocess.PIPE, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or not re.search(r", 0 mismatches$", result.stdout, re.M):
        print(f"{top} scan flush: 0 passed, 1 failed")
        sys.exit(1)
    print(f"{top} scan flush: {len(chains)} chains, lengths "
          f"{min(c[1] for c in chains)} to {max(c[1] for c in chains)}")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
