#!/usr/bin/env python3
# ============================================================================
# scan_defs.py - scan chains of a level, checked against its netlist
# ============================================================================
"""Writes a level's scan definition for hand-off, with a summary of its
chains and their test-mode entry, once every chain agrees with the final
netlist. At the top, the tile's scan definition gives the length of each
tile chain that a top chain passes.
"""

import os
import re
import shutil
import sys

USAGE = "usage: scan_defs.py LEVEL SCANDEF NETLIST OUT_DIR [TILE_SCANDEF]"

# Cell kinds by name, and the output pins of the kit's cells
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")
LOCKUP = re.compile(r"^DLL\w*_ASAP7")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Test-mode entry through the TAP (Track matcher core interface, section 8)
IR_LENGTH = 4
SCAN_MODE = "0010"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    """A name as written in DEF or Verilog, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


# ----------------------------------------------------------------------------
# Scan definition
# ----------------------------------------------------------------------------

def read_scandef(path):
    chains = []
    comment = re.compile(r"^# chain (\S+) length (\d+) lockups (\d+) in (\S+) out (\S+)")
    element = re.compile(r"^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)$")
    chain = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = comment.match(line)
            if found:
                name, length, lockups, scan_in, scan_out = found.groups()
                chain = {"name": name, "length": int(length), "lockups": int(lockups),
                         "in": scan_in, "out": scan_out, "elements": []}
                chains.append(chain)
                continue
            if chain is None:
                continue
            if line.startswith("- "):
                if line[2:].strip() != chain["name"]:
                    fail(f"{path}: chain {line[2:].strip()} follows the comment of {chain['name']}")
            elif "+ START PIN" in line:
                chain["start"] = line.split()[-1]
            elif "+ STOP PIN" in line:
                chain["stop"] = line.split()[-2] if line.endswith(";") else line.split()[-1]
            else:
                found = element.match(line)
                if found:
                    chain["elements"].append(tuple(plain(part) for part in found.groups()))
    if not chains:
        fail(f"{path} defines no chain")
    for chain in chains:
        if chain.get("start") != chain["in"] or chain.get("stop") != chain["out"]:
            fail(f"{path}: {chain['name']} runs from {chain.get('start')} to {chain.get('stop')}, "
                 f"its comment says {chain['in']} to {chain['out']}")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, level, block_outputs):
    """Ports, instances (cell and pin connections) and each net's driver."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module {re.escape(level)}\b", text, re.M)
    if not start:
        fail(f"module {level} not found in {path}")
    end = text.find("\nendmodule", start.start())
    body = text[start.start():end]

    ports = {}
    cells = {}
    pins = {}
    driver = {}
    declaration = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in re.split(r";\s*\n", body)[1:]:
        statement = statement.strip().rstrip(";")
        if not statement or statement.startswith(("wire ", "assign ")):
            continue
        found = declaration.match(statement)
        if found:
            direction, msb, lsb, name = found.groups()
            bits = [name] if msb is None else [f"{name}[{index}]" for index in
                                               range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            for bit in bits:
                ports[bit] = direction
            continue
        found = instance.match(statement)
        if not found:
            fail(f"{path}: statement not understood: {statement[:80]}")
        cell, name, connections = found.groups()
        name = plain(name)
        cells[name] = cell
        pin_nets = {}
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                nets = [plain(part) for part in net[1:-1].split(",")]
                for index, part in enumerate(reversed(nets)):
                    pin_nets[f"{pin}[{index}]"] = part
            elif net:
                pin_nets[pin] = plain(net)
        pins[name] = pin_nets
        outputs = OUTPUT_PINS if cell.endswith(("_R", "_L", "_SL")) else block_outputs
        for pin, net in pin_nets.items():
            if pin in outputs:
                driver[net] = (name, pin)
    return ports, cells, pins, driver


class Netlist:
    def __init__(self, path, level, block_outputs):
        self.ports, self.cells, self.pins, self.driver = read_netlist(path, level, block_outputs)

    def trace(self, net, through_gates=False):
        """The source of a net through buffers and inverters (and clock
        gates if asked): (instance, pin) or ("port", name), and the number
        of inverters passed."""
        inversions = 0
        for _ in range(10000):
            if self.ports.get(net) == "input":
                return ("port", net), inversions
            if net not in self.driver:
                return None, inversions
            inst, pin = self.driver[net]
            cell = self.cells[inst]
            if BUFFER.match(cell):
                net = self.pins[inst].get("A")
            elif INVERTER.match(cell):
                net = self.pins[inst].get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pins[inst].get("CLK")
            else:
                return (inst, pin), inversions
            if net is None:
                return None, inversions
        fail(f"net {net} loops through buffers")

    def clock(self, inst, pin):
        net = self.pins[inst].get(pin)
        if net is None:
            fail(f"{inst} has no {pin} connection")
        source, inversions = self.trace(net, through_gates=True)
        if source is None or source[0] != "port":
            fail(f"the clock of {inst} reaches no clock port")
        return source[1] + (" inverted" if inversions % 2 else "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def tile_chains(path):
    """Length of each chain of the tile by its scan input."""
    return {chain["in"]: (chain["out"], chain["length"]) for chain in read_scandef(path)}


# Each element takes its scan input from the one before it through buffers
# (inverters only in pairs). A chain changes clock only through a lockup
# latch clocked like the element before it, enters a tile from a lockup latch
# and leaves a tile through one.
def check_chain(chain, netlist, level, tile_lengths):
    """The chain's segments in shift order: kind, clock, count, name."""
    name = chain["name"]
    segments = []
    previous = ("port", chain["in"])
    previous_clock = None
    previous_kind = "port"
    flops = 0
    lockups = 0
    for inst, in_pin, out_pin in chain["elements"]:
        cell = netlist.cells.get(inst)
        if cell is None:
            fail(f"{name}: {inst} is not in the netlist")
        if SCAN_FLOP.match(cell) and (in_pin, out_pin) == ("SI", "QN"):
            kind = "flop"
            clock = netlist.clock(inst, "CLK")
        elif LOCKUP.match(cell) and (in_pin, out_pin) == ("D", "Q"):
            kind = "lockup"
            clock = netlist.clock(inst, "CLK")
        elif tile_lengths is not None and not cell.endswith(("_R", "_L", "_SL")):
            kind = "tile"
            clock = inst
            out, length = tile_lengths.get(in_pin, (None, 0))
            if out != out_pin:
                fail(f"{name}: {inst} has no chain from {in_pin} to {out_pin}")
        else:
            fail(f"{name}: {inst} ({cell}, {in_pin} to {out_pin}) is no scan flop, lockup latch or tile")

        net = netlist.pins[inst].get(in_pin)
        source, inversions = netlist.trace(net) if net else (None, 0)
        if source != previous:
            fail(f"{name}: {inst}/{in_pin} is not driven by {'/'.join(previous)}")
        if inversions % 2:
            fail(f"{name}: an odd number of inverters ahead of {inst}/{in_pin}")

        if kind == "lockup":
            if previous_kind not in ("flop", "lockup") or clock != previous_clock:
                fail(f"{name}: lockup {inst} is clocked by {clock}, the element before it by {previous_clock}")
            lockups += 1
        elif previous_kind == "flop" and clock != previous_clock:
            fail(f"{name}: the chain changes from {previous_clock} to {clock} at {inst} without a lockup latch")
        if kind == "tile" and previous_kind != "lockup":
            fail(f"{name}: {inst} is entered without a lockup latch")

        if kind == "flop":
            flops += 1
            if segments and segments[-1][0] == "flop" and segments[-1][1] == clock:
                segments[-1][2] += 1
            else:
                segments.append(["flop", clock, 1, inst])
        elif kind == "tile":
            flops += length
            segments.append(["tile", inst, length, in_pin])
        else:
            segments.append(["lockup", clock, 1, inst])
        previous = (inst, out_pin)
        previous_kind = kind
        previous_clock = clock

    source, inversions = netlist.trace(chain["out"]) if chain["out"] in netlist.driver else (None, 0)
    if source != previous or inversions % 2:
        fail(f"{name}: {chain['out']} is not driven by {'/'.join(previous)}")
    if netlist.ports.get(chain["in"]) != "input" or netlist.ports.get(chain["out"]) != "output":
        fail(f"{name}: {chain['in']} and {chain['out']} are not an input and an output of {level}")
    if tile_lengths is None and previous_kind != "lockup":
        fail(f"{name}: the chain leaves the tile without a lockup latch")
    if flops != chain["length"] or lockups != chain["lockups"]:
        fail(f"{name}: {flops} flops and {lockups} lockup latches, the comment says "
             f"{chain['length']} and {chain['lockups']}")
    return segments


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def entry_lines(netlist):
    if "tck" not in netlist.ports:
        return [
            "This level has no test-mode input. The level above holds rst_n high",
            "in test mode and drives scan_en: 1 shifts, 0 captures.",
        ]
    # Test-Logic-Reset to Shift-IR, the code least significant bit first,
    # then Update-IR and Run-Test/Idle
    bits = SCAN_MODE[::-1]
    tms = "01100" + "0" * (IR_LENGTH - 1) + "1" + "10"
    tdi = "00000" + bits + "00"
    return [
        "1. Hold core_rst_n and ring_rst_n high, and reset the TAP: trst_n low",
        "   for at least two tck periods, then high with tms high.",
        f"2. Load SCAN_MODE ({SCAN_MODE}) into the {IR_LENGTH}-bit instruction register. From",
        "   Test-Logic-Reset, one bit at each rising edge of tck:",
        f"     tms  {' '.join(tms)}",
        f"     tdi  {' '.join(tdi)}",
        "   The TAP then rests in Run-Test/Idle, and test mode holds the",
        "   synchronized resets inactive while SCAN_MODE is the instruction.",
        "3. scan_en 1 shifts, 0 captures. A TAP reset or another instruction",
        "   ends test mode.",
    ]


def summary(level, chains, results, netlist):
    lengths = [chain["length"] for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) * 100
    clocks = sorted({segment[1] for segments in results for segment in segments if segment[0] == "flop"})
    lines = [
        f"{level} scan chains",
        "",
        "Test-mode entry",
        "",
        *entry_lines(netlist),
        "",
        "Shift",
        "",
        (f"Clock {clocks[0]}, rising edge." if len(clocks) == 1 else
         f"Clocks {' and '.join(clocks)}, pulsed together, rising edge."),
        "A bit at scan_in[k] before rising edge t leaves scan_out[k] after the",
        "falling edge of cycle t + length - 1, inverted once a flop (chains are",
        "taken from QN), so it is inverted where the length is odd. Lockup",
        "latches are transparent while their clock is low.",
        "",
        f"Chains {len(chains)}, lengths {min(lengths)} to {max(lengths)} flops "
        f"(spread {spread:.2f} %), lockup latches {sum(chain['lockups'] for chain in chains)}",
        "",
    ]
    header = f"{'chain':<10} {'scan_in':<12} {'scan_out':<13} {'length':>6}  {'output':<9} segments in shift order"
    lines += [header, "-" * len(header)]
    for chain, segments in zip(chains, results):
        parts = []
        for kind, clock, count, name in segments:
            if kind == "flop":
                parts.append(f"{clock} {count}")
            elif kind == "lockup":
                parts.append(f"lockup {name} ({clock})")
            else:
                parts.append(f"{clock}/{name} {count}")
        polarity = "inverted" if chain["length"] % 2 else "true"
        lines.append(f"{chain['name']:<10} {chain['in']:<12} {chain['out']:<13} {chain['length']:>6}  "
                     f"{polarity:<9} {', '.join(parts)}")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (5, 6):
        fail(USAGE)
    level, scandef, netlist_path, out_dir = sys.argv[1:5]
    tile_scandef = sys.argv[5] if len(sys.argv) == 6 else None
    for path in [scandef, netlist_path] + ([tile_scandef] if tile_scandef else []):
        if not os.path.isfile(path):
            fail(f"missing input: {path}")

    chains = read_scandef(scandef)
    tiles = tile_chains(tile_scandef) if tile_scandef else None
    block_outputs = {out for out, _ in tiles.values()} if tiles else set()
    netlist = Netlist(netlist_path, level, block_outputs)
    if tiles is None and any(not netlist.cells.get(inst, "_R").endswith(("_R", "_L", "_SL"))
                             for chain in chains for inst, _, _ in chain["elements"]):
        fail(f"{level} chains pass blocks, whose scan definition was not given")

    used = [port for chain in chains for port in (chain["in"], chain["out"])]
    if len(used) != len(set(used)):
        fail("a scan port serves two chains")
    results = [check_chain(chain, netlist, level, tiles) for chain in chains]

    os.makedirs(out_dir, exist_ok=True)
    copy = os.path.join(out_dir, f"{level}.scandef")
    shutil.copyfile(scandef, copy + ".new")
    os.replace(copy + ".new", copy)
    text = os.path.join(out_dir, f"{level}_scan.txt")
    with open(text + ".new", "w") as handle:
        handle.write(summary(level, chains, results, netlist))
    os.replace(text + ".new", text)
    lengths = [chain["length"] for chain in chains]
    print(f"{level} scan chains: {len(chains)}, lengths {min(lengths)} to {max(lengths)}, "
          f"lockup latches {sum(chain['lockups'] for chain in chains)}, checked against {netlist_path}")


if __name__ == "__main__":
    main()
