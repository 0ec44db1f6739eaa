#!/usr/bin/env python3
# ============================================================================
# route_result.py - slack and router violations of a routed level
# ============================================================================

import re
import sys


def fail(message):
    print(f"route result: {message}")
    sys.exit(1)


if len(sys.argv) not in (4, 5):
    fail("usage: route_result.py ROUTE_LOG ECO_LOG DRC_REPORT [HOLD_LOG]")
route_path, log_path, drc_path = sys.argv[1:4]

texts = {}
for path in sys.argv[1:]:
    try:
        texts[path] = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
route_text, text, drc_text = texts[route_path], texts[log_path], texts[drc_path]

# The hold session after the ECO reports again only where it changed the
# level; otherwise the ECO's report is the last
if len(sys.argv) == 5:
    hold_text = texts[sys.argv[4]]
    if "---- routed, extracted" in hold_text:
        log_path, text = sys.argv[4], hold_text
    elif "hold met on the extracted wires" not in hold_text:
        fail(f"{sys.argv[4]} neither reports the level nor says that hold was met")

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
