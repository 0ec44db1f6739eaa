#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py - scan chains traced in a netlist against its scan definition
# ============================================================================
"""Traces every scan chain of a netlist and compares it with the scan definition.

usage: scan_lengths.py TOP SCANDEF NETLIST...

Each chain is followed from its scan_in bit: through buffers and inverters,
into a scan flop's SI pin and out of its QN, into a lockup latch's D pin and
out of its Q, and through a hardened block (a module defined in the given
netlists) from one of its scan_in bits to the scan_out bit that its own trace
reaches, until a scan_out bit of TOP. The flops of a block count in the
chain's length, its lockups do not, as in the scan definition.

A chain passes when its end port, its length, its lockup count and the order
of its elements (flops, lockups and blocks with their pins) are those of the
scan definition. Every scan_in bit of TOP must start a defined chain. The
script prints one row a chain and exits 1 on any difference.
"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|[{},().]")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_\w+$")
LATCH = re.compile(r"^DLL\w*_ASAP7_\w+$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    """A name as the scan definition and the netlist both give it, without escapes."""
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def expression(tokens, module):
    """Net bits of one connection, most significant first; None for a constant bit."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if token.split("'")[0] else 1
            bits += [None] * width
            continue
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            inner = tokens[position + 1:close]
            position = close + 1
            if ":" in inner:
                msb, lsb = int(inner[0]), int(inner[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits.append(f"{name}[{inner[0]}]")
        else:
            bits += module.bits(name)
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
            module = Module(match.group(1))
            statements = match.group(2).split(";")[1:]
            for statement in statements:
                read_statement(module, statement.strip())
            for index, (_, _, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        if bit is not None:
                            module.loads.setdefault(bit, []).append((index, pin, len(bits) - 1 - position))
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    if not statement:
        return
    declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    if declaration:
        kind, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = plain(name)
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                module.ports[name] = kind
        return
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=", 1)
        outputs = expression(TOKEN.findall(left), module)
        inputs = expression(TOKEN.findall(right), module)
        for output, source in zip(outputs, inputs):
            module.instances.append(("assign", f"assign {output}", {"A": [source], "Y": [output]}))
        return
    tokens = TOKEN.findall(statement)
    if len(tokens) < 3 or tokens[2] != "(":
        return
    cell, name = tokens[0], plain(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
            pin = tokens[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = expression(tokens[position + 3:end - 1], module)
            position = end
        else:
            position += 1
    module.instances.append((cell, name, pins))


def kind_of(cell, modules):
    if cell == "assign" or BUFFER.match(cell):
        return "buffer"
    if INVERTER.match(cell):
        return "inverter"
    if SCAN_FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "lockup"
    if cell in modules:
        return "block"
    return None


def successors(module, modules, net):
    """Scan elements reached from a net through buffers and inverters."""
    found = []
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        if current.startswith("scan_out[") and module.ports.get("scan_out") == "output":
            found.append(("port", current, None))
        for index, pin, bit in module.loads.get(current, []):
            cell, name, pins = module.instances[index]
            kind = kind_of(cell, modules)
            if kind in ("buffer", "inverter") and pin == "A":
                output = pins["Y"][0]
                if output is not None and output not in seen:
                    seen.add(output)
                    stack.append(output)
            elif (kind == "flop" and pin == "SI") or (kind == "lockup" and pin == "D"):
                found.append((kind, name, index))
            elif kind == "block" and pin == "scan_in":
                found.append(("block", name, (index, bit)))
    return found


def trace(module, modules, start, traced_blocks):
    """One chain from an input bit: end port, flops, lockups and elements."""
    flops = 0
    lockups = 0
    elements = []
    net = start
    visited = set()
    while True:
        found = successors(module, modules, net)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            return None, flops, lockups, elements, f"after {len(elements)} elements the chain reaches {names}"
        kind, name, detail = found[0]
        if kind == "port":
            return name, flops, lockups, elements, None
        if name in visited and kind != "block":
            return None, flops, lockups, elements, f"the chain returns to {name}"
        visited.add(name)
        pins = module.instances[detail[0] if kind == "block" else detail][2]
        if kind == "flop":
            flops += 1
            elements.append(name)
            net = pins["QN"][0]
        elif kind == "lockup":
            lockups += 1
            elements.append(name)
            net = pins["Q"][0]
        else:
            index, bit = detail
            cell = module.instances[index][0]
            block = modules[cell]
            block_in = f"scan_in[{bit}]"
            block_out, block_flops, _, _, problem = traced_blocks[cell][block_in]
            if problem:
                return None, flops, lockups, elements, f"{name} chain from {block_in}: {problem}"
            flops += block_flops
            elements.append(f"{name} {block_in} {block_out}")
            out_bits = pins["scan_out"]
            out_index = int(re.search(r"\[(\d+)\]$", block_out).group(1))
            net = out_bits[len(out_bits) - 1 - out_index]
            if net is None:
                return None, flops, lockups, elements, f"{name} {block_out} is not connected"


def read_scandef(path):
    chains = {}
    header = re.compile(r"^# chain (\S+) length (\d+) lockups (\d+) in (\S+) out (\S+)")
    element = re.compile(r"^\s*(\S+) \( IN (\S+) \) \( OUT (\S+) \)")
    current = None
    with open(path) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                name, length, lockups, scan_in, scan_out = match.groups()
                current = {"length": int(length), "lockups": int(lockups), "in": scan_in, "out": scan_out,
                           "elements": []}
                chains[name] = current
                continue
            match = element.match(line)
            if match and current is not None:
                name, pin_in, pin_out = match.groups()
                if pin_in in ("SI", "D"):
                    current["elements"].append(plain(name))
                else:
                    current["elements"].append(f"{plain(name)} {pin_in} {pin_out}")
    if not chains:
        fail(f"{path} defines no chain")
    return chains


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[2])
    top, scandef, *netlists = sys.argv[1:]
    modules = read_netlists(netlists)
    if top not in modules:
        fail(f"module {top} not found in {' '.join(netlists)}")
    module = modules[top]

    # Blocks first, each scan_in bit of each
    traced_blocks = {}
    for name, block in modules.items():
        if name == top or "scan_in" not in block.ports:
            continue
        traced_blocks[name] = {bit: trace(block, modules, bit, traced_blocks) for bit in block.bits("scan_in")}

    chains = read_scandef(scandef)
    defined = {chain["in"]: name for name, chain in chains.items()}
    differences = 0
    lengths = []
    print(f"{'chain':<10} {'in':<12} {'out':<13} {'length':>7} {'defined':>8} {'lockups':>8}  result")
    for scan_in in reversed(module.bits("scan_in")):
        out, flops, lockups, elements, problem = trace(module, modules, scan_in, traced_blocks)
        name = defined.get(scan_in)
        if name is None:
            print(f"{'-':<10} {scan_in:<12} {str(out):<13} {flops:>7} {'-':>8} {lockups:>8}  no chain defined")
            differences += 1
            continue
        chain = chains[name]
        results = []
        if problem:
            results.append(problem)
        else:
            if out != chain["out"]:
                results.append(f"ends at {out}, defined {chain['out']}")
            if flops != chain["length"]:
                results.append(f"{flops} flops, defined {chain['length']}")
            if lockups != chain["lockups"]:
                results.append(f"{lockups} lockups, defined {chain['lockups']}")
            if elements != chain["elements"]:
                first = next((i for i, (a, b) in enumerate(zip(elements, chain["elements"])) if a != b),
                             min(len(elements), len(chain["elements"])))
                results.append(f"order differs from element {first}")
        if not problem:
            lengths.append(flops)
        differences += bool(results)
        print(f"{name:<10} {scan_in:<12} {str(out):<13} {flops:>7} {chain['length']:>8} {lockups:>8}  "
              f"{'; '.join(results) or 'ok'}")
    missing = set(chains) - {defined.get(bit) for bit in module.bits("scan_in")}
    for name in sorted(missing):
        print(f"{name:<10} {chains[name]['in']:<12} no such scan input in {top}")
        differences += 1

    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 0.0
    print(f"{top} scan lengths: {len(lengths)} chains traced, lengths {min(lengths, default=0)} to "
          f"{max(lengths, default=0)} ({spread:.2f} % apart), {differences} differences from {scandef}")
    if differences:
        sys.exit(1)


if __name__ == "__main__":
    main()
