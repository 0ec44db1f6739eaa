#!/usr/bin/env python3
# ============================================================================
# route_result.py - slack and router violations of a routed level
# ============================================================================

import re
import sys


def fail(message):
    print(f"route result: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: route_result.py ROUTE_LOG ECO_LOG DRC_REPORT")
route_path, log_path, drc_path = sys.argv[1:]

texts = {}
for path in (route_path, log_path, drc_path):
    try:
        texts[path] = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
route_text, text, drc_text = texts[route_path], texts[log_path], texts[drc_path]

# The routed, extracted report after the ECO, the flow's last stage
section = text.split("---- routed, extracted", 1)
if len(section) != 2:
    fail(f"no routed report in {log_path}")
figures = {}
for kind in ("max", "min"):
    match = re.search(rf"^worst slack {kind} (\S+)$", section[1], re.M)
    if not match:
        fail(f"no worst {kind} slack in the routed report")
    try:
        figures[kind] = float(match.group(1))
    except ValueError:
        fail(f"unreadable worst {kind} slack '{match.group(1)}'")

match = re.search(r"^detailed route: (\d+) violations$", route_text, re.M)
if not match:
    fail(f"no violation count of the detailed route in {route_path}")
router = int(match.group(1))

# Each violation in the checker's report begins with a line "violation type:"
checked = len(re.findall(r"^\s*violation type:", drc_text, re.M))
if drc_text.strip() and checked == 0:
    fail(f"{drc_path} is not empty but holds no violation")

print(f"setup WNS {figures['max']:+.1f} ps, hold WNS {figures['min']:+.1f} ps, "
      f"router violations {router}, checked violations {checked}")
misses = []
if figures["max"] < 0:
    misses.append("setup")
if figures["min"] < 0:
    misses.append("hold")
if router or checked:
    misses.append("violations")
if misses:
    fail("misses " + ", ".join(misses))
print("route result: pass")
