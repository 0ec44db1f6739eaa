#!/usr/bin/env python3
# ============================================================================
# drc_classes.py - sort sign-off DRC markers by the shapes they join
# ============================================================================
#
# Usage: drc_classes.py SIGNOFF_DIR LAYOUT.def TECH.lef MACRO.lef...
#
# SIGNOFF_DIR is sign-off's report folder of a level (report.json and
# drc/violations.txt). Every marker of a rule that failed there must be an
# upright edge between a signal pin and a supply rail of one macro instance,
# both as its abstract draws them, with no design wire in the gap. A design
# wire that ends flush with the pin's inner edge is allowed and counted.

import json
import re
import sys
from collections import Counter, defaultdict

SCALE = 4000            # quarter nanometres a micron, the GDS grid
BUCKET = SCALE
SEARCH = 400            # 0.1 um, beyond every metal spacing rule
DESIGN = ("net", "supply")


def fail(message):
    print(f"drc classes: {message}")
    sys.exit(1)


def um(value):
    return round(float(value) * SCALE)


# ----------------------------------------------------------------------------
# Markers of the failing rules
# ----------------------------------------------------------------------------

def read_markers(folder):
    try:
        drc = json.load(open(f"{folder}/report.json"))["checks"]["drc"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no drc check in {folder}/report.json: {error!r}")
    counts = {}
    for item in drc["items"]:
        if item["status"] == "pass":
            continue
        if not item["name"].startswith("rule/"):
            fail(f"drc item {item['name']} failed: {item['text']}")
        counted = re.match(r"(\d+) of", item["text"])
        counts[item["name"][5:]] = int(counted.group(1)) if counted else None
    if drc["status"] != "pass" and not counts:
        fail("the drc check failed on no rule")

    markers, allowed = [], Counter()
    for fields in map(str.split, open(f"{folder}/drc/violations.txt")):
        if fields and fields[0] in counts:
            markers.append((fields[0], *map(um, fields[1:5])))
        elif fields:
            allowed[fields[0]] += 1
    found = Counter(marker[0] for marker in markers)
    for rule, count in counts.items():
        if count is not None and found[rule] != count:
            fail(f"{rule}: {found[rule]} markers in violations.txt, {count} in the report")
    return markers, allowed


# ----------------------------------------------------------------------------
# Abstracts, vias and wire widths
# ----------------------------------------------------------------------------

def rects(block, layer):
    found = re.findall(rf"LAYER {layer} ;(.*?)(?=LAYER|END|$)", block, re.S)
    return [tuple(map(um, box)) for part in found
            for box in re.findall(r"RECT(?:\s+MASK\s+\d+)?\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", part)]


def read_lefs(paths, layer):
    text = "".join(open(path).read() for path in paths)
    widths = {name: um(width) for name, width in
              re.findall(r"^LAYER (\S+)\s*\n(?:(?!^END).)*?^\s*WIDTH (\S+) ;", text, re.M | re.S)}
    vias = {name: rects(block, layer) for name, block in
            re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S)}
    macros = {}
    for name, block in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE (\S+) BY (\S+) ;", block)
        shapes = []
        for pin, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", block, re.M | re.S):
            kind = "rail" if re.search(r"USE (POWER|GROUND)", body) else "pin"
            shapes += [(box, kind, pin) for box in rects(body, layer)]
        macros[name] = {"size": (um(size.group(1)), um(size.group(2))), "shapes": shapes}
    return macros, {name: boxes for name, boxes in vias.items() if boxes}, widths


# ----------------------------------------------------------------------------
# Layout shapes near the markers
# ----------------------------------------------------------------------------

def buckets(box):
    return [(i, j) for i in range(box[0] // BUCKET, box[2] // BUCKET + 1)
            for j in range(box[1] // BUCKET, box[3] // BUCKET + 1)]


def place(box, origin, orient, size):
    x1, y1, x2, y2 = box
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"a macro placed {orient} is not handled")
    if orient in ("FN", "S"):
        x1, x2 = size[0] - x2, size[0] - x1
    if orient in ("FS", "S"):
        y1, y2 = size[1] - y2, size[1] - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def route(t, layer, width, special, scale, vias, add):
    points, i = [], 2 if special else 1
    while i < len(t):
        if t[i] == "(":
            x, y = (points[-1][k] if t[i + 1 + k] == "*" else int(t[i + 1 + k]) * scale
                    for k in (0, 1))
            extension = int(t[i + 3]) * scale if t[i + 3] != ")" else (0 if special else width // 2)
            points.append((x, y, extension))
            i = t.index(")", i) + 1
            continue
        boxes = vias.get(t[i], []) if points else []
        if t[i] == "RECT":
            boxes = [[int(v) * scale for v in t[i + 2:i + 6]]] if t[0] == layer else []
            i += 6
        for box in boxes:
            x, y = points[-1][:2]
            add((x + box[0], y + box[1], x + box[2], y + box[3]))
        i += 1
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]) if t[0] == layer else ():
        half = width // 2
        if ya == yb:
            add((min(xa, xb) - ea, ya - half, max(xa, xb) + eb, ya + half))
        else:
            add((xa - half, min(ya, yb) - ea, xa + half, max(ya, yb) + eb))


def read_def(path, layer, macros, vias, widths, markers):
    wanted = {b for _, x1, y1, x2, y2 in markers
              for b in buckets((x1 - SEARCH, y1 - SEARCH, x2 + SEARCH, y2 + SEARCH))}
    shapes = defaultdict(list)

    def keep(box, owner):
        box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
        for b in buckets(box):
            if b in wanted:
                shapes[b].append((box, owner))

    section, net, rule, scale, rule_widths = None, None, None, 1, defaultdict(dict)
    for line in open(path):
        t = line.replace("(", " ( ").replace(")", " ) ").split()
        if not t or t[0] == "END":
            section = None if t else section
        elif t[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "NONDEFAULTRULES"):
            section = t[0]
        elif t[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            scale = SCALE // int(t[3])
        elif section == "NONDEFAULTRULES":
            rule = t[1] if t[0] == "-" else rule
            if t[:2] == ["+", "LAYER"]:
                rule_widths[rule][t[2]] = int(t[4]) * scale
        elif section == "VIAS" and t[0] == "-":
            if "LAYERS" in t and layer in t[t.index("LAYERS") + 1:t.index("LAYERS") + 4]:
                fail(f"generated via {t[1]} on {layer} is not handled")
            for i in (i for i, token in enumerate(t) if token == "RECT" and t[i + 1] == layer):
                box = tuple(int(t[k]) * scale for k in (i + 3, i + 4, i + 7, i + 8))
                vias.setdefault(t[1], []).append(box)
        elif section == "COMPONENTS" and t[0] == "-" and t[2] in macros and "(" in t:
            at = t.index("(")
            origin, macro = (int(t[at + 1]) * scale, int(t[at + 2]) * scale), macros[t[2]]
            for box, kind, pin in macro["shapes"]:
                keep(place(box, origin, t[at + 4], macro["size"]), (kind, t[1], pin))
        elif section in ("NETS", "SPECIALNETS"):
            if t[0] == "-":
                net, rule = t[1], None
            if "NONDEFAULTRULE" in t:
                rule = t[t.index("NONDEFAULTRULE") + 1]
            key = next((k for k in ("ROUTED", "FIXED", "COVER", "NEW") if k in t), None)
            if key:
                wiring, special = t[t.index(key) + 1:], section == "SPECIALNETS"
                width = int(wiring[1]) * scale if special else \
                    rule_widths[rule].get(wiring[0], widths.get(wiring[0], 0))
                owner = ("supply" if special else "net", net, None)
                route(wiring, layer, width, special, scale, vias, lambda box: keep(box, owner))
    return shapes


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(marker, shapes):
    _, x, y1, x2, y2 = marker
    if x != x2:
        return "other", "not an upright edge"
    near = {s for b in buckets((x - SEARCH, y1, x + SEARCH, y2)) for s in shapes.get(b, ())
            if s[0][1] < y2 and s[0][3] > y1}
    left = [owner for box, owner in near if box[2] == x]
    right = [owner for box, owner in near if box[0] == x]
    if any(box[0] < x < box[2] for box, _ in near) or bool(left) == bool(right):
        touching = sorted({o[1] for box, o in near if o[0] in DESIGN and box[0] <= x <= box[2]})
        return ("design", touching) if touching else ("other", "no single shape owns the edge")

    facing = defaultdict(list)
    for box, owner in near:
        gap = box[0] - x if left else x - box[2]
        if 0 < gap <= SEARCH:
            facing[gap].append(owner)
    if not facing:
        return "other", "nothing faces the edge"
    sides = [left or right, facing[min(facing)]]
    design = sorted({o[1] for side in sides for o in side if o[0] in DESIGN})
    macro = [{o for o in side if o[0] not in DESIGN} for side in sides]
    kinds = sorted(tuple(sorted({o[0] for o in side})) for side in macro)
    instances = {o[1] for side in macro for o in side}
    if kinds == [("pin",), ("rail",)] and len(instances) == 1 \
            and all(len({o[2] for o in side}) == 1 for side in macro):
        pin = next(o[2] for side in macro for o in side if o[0] == "pin")
        return "pin-rail", (instances.pop(), pin, design)
    return ("design", design) if design else ("other", f"{kinds[0]} against {kinds[1]}")


if len(sys.argv) < 5:
    fail("usage: drc_classes.py SIGNOFF_DIR LAYOUT.def TECH.lef MACRO.lef...")
markers, allowed = read_markers(sys.argv[1])
print(f"{sum(allowed.values())} markers of {len(allowed)} rules that sign-off allows, not judged")

classes, sites, others = Counter(), set(), []
for layer in sorted({marker[0].split(".")[0] for marker in markers}):
    layer_markers = [marker for marker in markers if marker[0].split(".")[0] == layer]
    macros, vias, widths = read_lefs(sys.argv[3:], layer)
    if layer not in widths:
        fail(f"no routing layer {layer} in the LEF files")
    shapes = read_def(sys.argv[2], layer, macros, vias, widths, layer_markers)
    for marker in layer_markers:
        kind, detail = classify(marker, shapes)
        classes[kind] += 1
        if kind == "pin-rail":
            classes["flush"] += bool(detail[2])
            sites.add(detail[:2])
        else:
            others.append((marker, kind, detail))

print(f"{len(markers)} markers of failing rules")
print(f"  {classes['pin-rail']:6d} between a signal pin and a supply rail of one macro, "
      "no wire in the gap")
print(f"  {classes['flush']:6d}   of them with a design wire ending flush with the pin")
print(f"  {len(sites):6d}   pins of {len({site[0] for site in sites})} instances")
print(f"  {classes['design']:6d} with a design wire on either side or in the gap")
print(f"  {classes['other']:6d} other")
for (rule, x1, y1, x2, y2), kind, detail in others[:20]:
    print(f"  {kind} {rule} ({x1 / SCALE}, {y1 / SCALE}) ({x2 / SCALE}, {y2 / SCALE}): {detail}")
if others:
    fail(f"{len(others)} markers are not between a pin and a rail of one macro")
print("drc classes: every marker lies between a pin and a rail of one macro")
