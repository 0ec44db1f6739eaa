#!/usr/bin/env python3
# ============================================================================
# pending_items.py - whether every failed item of a step is listed
# ============================================================================
"""usage: pending_items.py STEP LOG PENDING

A step's log gives its items as a table whose rows end in PASS, FAIL or
N/A, followed by a line 'NAME: N failed'. The step is open when it named
at least one failed item, the count agrees, no other line starts with FAIL,
and signoff/pending lists every failed item as STEP/ITEM. Exit 0 when open,
1 otherwise.
"""

import re
import sys

ITEM = re.compile(r"^([A-Za-z]\w*)\s+.*\s(PASS|FAIL|N/A)$")
COUNT = re.compile(r"^\S.*: (\d+) failed$")


def verdict(message, listed):
    print(f"pending items: {message}")
    sys.exit(0 if listed else 1)


if len(sys.argv) != 4:
    verdict(__doc__.strip().splitlines()[0], False)
step, log_path, pending_path = sys.argv[1:]

try:
    lines = open(log_path).read().splitlines()
    rows = open(pending_path).read().splitlines()
except OSError as error:
    verdict(f"cannot read {error.filename}", False)

failed = []
counts = []
for line in lines:
    item = ITEM.match(line)
    count = COUNT.match(line)
    if item:
        if item.group(2) == "FAIL":
            failed.append(item.group(1))
    elif count:
        counts.append(int(count.group(1)))
    elif line.startswith("FAIL"):
        verdict(f"{step} failed outside its items: {line}", False)

if not failed:
    verdict(f"{step} names no failed item", False)
if counts != [len(failed)]:
    verdict(f"{step} names {len(failed)} failed items against the count {counts}", False)

keys = {row.split()[0] for row in rows if row.strip()}
unlisted = [name for name in failed if f"{step}/{name}" not in keys]
if unlisted:
    verdict(f"{step}: {', '.join(unlisted)} not listed", False)
verdict(f"{step}: {', '.join(failed)} listed", True)
