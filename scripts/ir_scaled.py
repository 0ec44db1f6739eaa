#!/usr/bin/env python3
# ============================================================================
# ir_scaled.py - static drop of both rails at 1.25 times power
# ============================================================================
#
# Usage: ir_scaled.py SIGNOFF_DIR OUT_DIR [TILE_SIGNOFF_DIR]
#
# The grid is a linear resistive network and every cell is a fixed current
# sink, so 1.25 times the power gives exactly 1.25 times each node's drop.
# The solved maps are scaled, not solved again.

import json
import os
import re
import struct
import sys
import zlib

SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
TILE = re.compile(r"u_tile_\d+")

BINS = 150
PIXEL = 4
EMPTY = (230, 230, 230)
RAMP = ((0, 0, 140), (0, 110, 255), (0, 210, 170), (250, 215, 0), (215, 0, 0))

# Five-row glyphs, one word a row
GLYPHS = {"0": "### #.# #.# #.# ###", "1": ".#. ##. .#. .#. ###", "2": "### ..# ### #.. ###",
          "3": "### ..# .## ..# ###", "4": "#.# #.# ### ..# ..#", "5": "### #.. ### ..# ###",
          "6": "### #.. ### #.# ###", "7": "### ..# ..# ..# ..#", "8": "### #.# ### #.# ###",
          "9": "### #.# ### ..# ###", ".": "... ... ... ... .#.", " ": "... ... ... ... ...",
          "V": "#.# #.# #.# #.# .#.", "D": "##. #.# #.# #.# ##.", "S": ".## #.. .#. ..# ##.",
          "x": "... ... #.# .#. #.#", "m": "..... ..... ##.#. #.#.# #.#.#"}


def fail(message):
    print(f"ir scaled: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def log_figure(text, path, label):
    match = re.search(rf"^{label}\s*:\s*(\S+) [VW]$", text, re.M)
    if not match:
        fail(f"no '{label}' in {path}")
    return float(match.group(1))


def read_level(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
        figures = {name: report["figures"][name] for name in
                   ("power_mw", "die_width_um", "die_height_um")}
        total = next(item["text"] for item in report["checks"]["power"]["items"]
                     if item["name"] == "total")
    except (ValueError, KeyError, StopIteration) as error:
        fail(f"{path} lacks the power section or a figure: {error}")
    match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total)
    if not match:
        fail(f"unreadable power total '{total}' in {path}")
    level = dict(figures, name=report.get("name", "?"), run=match.group(1),
                 mode=match.group(2), corner=match.group(3), rails={})

    for rail in RAILS:
        log_path = os.path.join(folder, "ir", f"{rail}.log")
        log = read_text(log_path)
        supply = log_figure(log, log_path, "Supply voltage")
        power_w = log_figure(log, log_path, "Total power")
        if abs(power_w * 1e3 - level["power_mw"]) > 0.01 * level["power_mw"]:
            fail(f"{log_path} solves {power_w * 1e3:.1f} mW, not the {level['power_mw']:.1f} mW of the report")
        if rail == "VDD":
            level["supply"] = supply
        elif supply != 0.0:
            fail(f"{log_path} gives {supply} V for the ground")

        map_path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        text = read_text(map_path)
        lines = text.split("\n")
        if lines[0] != HEADER or lines[-1] != "":
            fail(f"{map_path} has no header or ends inside a line")
        nodes = []
        for number, line in enumerate(lines[1:-1], 2):
            fields = line.rsplit(",", 5)
            try:
                if len(fields) != 6 or fields[1] != rail:
                    raise ValueError
                nodes.append((fields[0], float(fields[3]), float(fields[4]),
                              abs(supply - float(fields[5])) * 1e3))
            except ValueError:
                fail(f"{map_path} line {number} unparsed: '{line[:80]}'")
        if not nodes:
            fail(f"{map_path} holds no pin")

        # The log rounds to three digits
        worst = max(nodes, key=lambda node: node[3])
        logged = log_figure(log, log_path, "Worstcase IR drop") * 1e3
        if abs(worst[3] - logged) > 0.006 * logged + 1e-3:
            fail(f"{map_path} peaks at {worst[3]:.3f} mV, the log at {logged:.3f} mV")
        average = sum(node[3] for node in nodes) / len(nodes)
        level["rails"][rail] = {"nodes": nodes, "worst": worst, "average": average}

    # A map cut at a line end still parses, but every pin has both rails
    counts = [len(level["rails"][rail]["nodes"]) for rail in RAILS]
    if counts[0] != counts[1]:
        fail(f"{folder} maps {counts[0]} VDD pins and {counts[1]} VSS pins")
    return level


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    part = position - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def draw_text(image, text, left, top, size):
    for char in text:
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    for dy in range(size):
                        start = left + column * size
                        image[top + row * size + dy][start:start + size] = [(0, 0, 0)] * size
        left += (len(rows[0]) + 1) * size


def text_width(text, size):
    return sum(len(GLYPHS[char].split()[0]) + 1 for char in text) * size - size


def picture(path, nodes, width_um, height_um, label):
    step = width_um / BINS
    rows = max(1, round(height_um / step))
    worst = [[None] * BINS for _ in range(rows)]
    for _, x, y, drop in nodes:
        column = min(max(int(x / step), 0), BINS - 1)
        row = min(max(int(y / step), 0), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    low = min(node[3] for node in nodes) * SCALE
    high = max(node[3] for node in nodes) * SCALE
    span = max(high - low, 1e-9)

    # Map, colour bar and a scale line below, inside a margin
    size, margin = 3, 12
    map_width, map_height = BINS * PIXEL, rows * PIXEL
    width = map_width + 2 * margin
    height = margin + map_height + 20 + 16 + 8 + 5 * size + margin
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        top = margin + (rows - 1 - row) * PIXEL
        for column in range(BINS):
            value = worst[row][column]
            shade = EMPTY if value is None else colour((value * SCALE - low) / span)
            left = margin + column * PIXEL
            for dy in range(top, top + PIXEL):
                image[dy][left:left + PIXEL] = [shade] * PIXEL
    top = margin + map_height + 20
    for dy in range(top, top + 16):
        image[dy][margin:margin + map_width] = [colour(column / (map_width - 1)) for column in range(map_width)]
    top += 24
    high_text = f"{high:.2f} mV"
    draw_text(image, f"{low:.2f}", margin, top, size)
    draw_text(image, label, margin + (map_width - text_width(label, size)) // 2, top, size)
    draw_text(image, high_text, margin + map_width - text_width(high_text, size), top, size)

    raw = b"".join(b"\0" + bytes(channel for pixel in line for channel in pixel) for line in image)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    return low, high


def judge(label, total, supply_mv, verdicts, basis=""):
    verdicts.append(total <= LIMIT_PCT / 100 * supply_mv)
    return (f"{label}: {total:.3f} mV, {total / supply_mv * 100:.3f} % against {LIMIT_PCT:.1f} %{basis}, "
            + ("pass" if verdicts[-1] else "FAIL"))


if len(sys.argv) not in (3, 4):
    fail("usage: ir_scaled.py SIGNOFF_DIR OUT_DIR [TILE_SIGNOFF_DIR]")
level = read_level(sys.argv[1])
tile = read_level(sys.argv[3]) if len(sys.argv) == 4 else None
supply_mv = level["supply"] * 1e3
verdicts = []

# Each rail as solved and scaled
lines = [f"Static IR drop of {level['name']} at {SCALE} times the workload power", "",
         f"Workload  {level['run']}, mode {level['mode']}, corner {level['corner']}",
         f"Power     {level['power_mw']:.2f} mW solved, {level['power_mw'] * SCALE:.2f} mW at {SCALE}x",
         f"Supply    {level['supply']:.3f} V, {LIMIT_PCT:.1f} % = {LIMIT_PCT / 100 * supply_mv:.2f} mV", "",
         f"The grid is linear with fixed current sinks, so every drop at {SCALE}x",
         f"is {SCALE} times its solved value. Drops in mV:", "",
         f"{'Rail':<4} {'Pins':>7} {'Worst':>7} {'Average':>7} {'Worst':>7} {'Average':>7} {'Worst':>7}  Worst pin",
         f"{'':<4} {'':>7} {'solved':>7} {'solved':>7} {'1.25x':>7} {'1.25x':>7} {'% 1.25x':>7}"]
for rail in RAILS:
    data = level["rails"][rail]
    name, x, y, drop = data["worst"]
    lines.append(f"{rail:<4} {len(data['nodes']):>7} {drop:>7.3f} {data['average']:>7.3f} {drop * SCALE:>7.3f} "
                 f"{data['average'] * SCALE:>7.3f} {drop * SCALE / supply_mv * 100:>7.3f}  {name} ({x:.1f}, {y:.1f})")
level_sum = sum(level["rails"][rail]["worst"][3] for rail in RAILS) * SCALE
lines += ["", judge(f"VDD + VSS worst at {SCALE}x", level_sum, supply_mv, verdicts)]

# Top and tile drops add at the tile's supply pins
if tile:
    if abs(tile["supply"] - level["supply"]) > 1e-6:
        fail(f"the tile's supply {tile['supply']} V differs from the top's {level['supply']} V")
    tile_worst = {rail: tile["rails"][rail]["worst"][3] * SCALE for rail in RAILS}
    pins = {rail: {node[0]: node[3] * SCALE for node in level["rails"][rail]["nodes"] if TILE.fullmatch(node[0])}
            for rail in RAILS}
    lines += ["", f"Tile {tile['name']} on {tile['run']}: {tile['power_mw']:.2f} mW solved, worst at {SCALE}x "
              + ", ".join(f"{rail} {tile_worst[rail]:.3f} mV" for rail in RAILS)]
    names = sorted(set(pins["VDD"]) & set(pins["VSS"]), key=lambda name: int(name.split("_")[-1]))
    if names:
        lines += [f"Top's drop at each tile's supply pins, and with the tile's worst added, at {SCALE}x:",
                  f"{'Instance':<9} {'VDD top':>8} {'VSS top':>8} {'VDD sum':>8} {'VSS sum':>8} {'Total':>8}"]
        for name in names:
            sums = [pins[rail][name] + tile_worst[rail] for rail in RAILS]
            lines.append(f"{name:<9} {pins['VDD'][name]:>8.3f} {pins['VSS'][name]:>8.3f} "
                         f"{sums[0]:>8.3f} {sums[1]:>8.3f} {sum(sums):>8.3f}")
        total, name = max((sum(pins[rail][name] + tile_worst[rail] for rail in RAILS), name) for name in names)
        basis = f", worst at {name}"
    else:
        total = level_sum + sum(tile_worst.values())
        basis = ", no tile pin in the top's map, so worst is added to worst"
    lines.append(judge(f"Top and tile, VDD + VSS at {SCALE}x", total, supply_mv, verdicts, basis))

# Pictures
out_dir = sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
lines += ["", f"Drop maps at {SCALE}x, worst pin of each {level['die_width_um'] / BINS:.2f} um bin, grey where none:"]
for rail in RAILS:
    path = os.path.join(out_dir, f"{level['name']}_{rail}.png")
    low, high = picture(path, level["rails"][rail]["nodes"], level["die_width_um"],
                        level["die_height_um"], f"{rail} {SCALE}x")
    lines.append(f"{rail}  {path}  {low:.3f} mV to {high:.3f} mV")

lines += ["", f"Verdict: {'PASS' if all(verdicts) else 'FAIL'}"]
text = "\n".join(lines) + "\n"
with open(os.path.join(out_dir, f"{level['name']}_ir_scaled.txt"), "w") as handle:
    handle.write(text)
print(text, end="")
sys.exit(0 if all(verdicts) else 1)
