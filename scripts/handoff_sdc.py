#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py - one mode of a level's constraints
# ============================================================================
"""Writes the constraints of one timing mode with the mode fixed.

usage: handoff_sdc.py SDC MODE OUT

The SDC takes its mode from the environment variable TIMING_MODE. The copy
sets the mode in place of that lookup and is otherwise the same text, with
the reasons of its exceptions.
"""

import os
import re
import sys

BANNER = re.compile(r"\A# =+\n# (\S+) - [^\n]*\n# =+\n")

# The lookup, with the comment block right above it
MODE_LOOKUP = re.compile(
    r"(?:^#[^\n]*\n)*"
    r"^set mode flow\n"
    r"if \{\[info exists ::env\(TIMING_MODE\)\]\} \{\n"
    r"  set mode \$::env\(TIMING_MODE\)\n"
    r"\}\n"
    r"if \{\$mode ni \{([^}]*)\}\} \{\n"
    r"  error [^\n]*\n"
    r"\}\n",
    re.M,
)

RULE = "# " + "=" * 76


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    source, mode, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    banner = BANNER.match(text)
    if not banner:
        fail(f"{source} does not begin with a ruled banner")
    found = list(MODE_LOOKUP.finditer(text))
    if len(found) != 1:
        fail(f"{source}: the TIMING_MODE lookup occurs {len(found)} times, not once")
    modes = [name for name in found[0].group(1).split() if name != "flow"]
    if mode not in modes:
        fail(f"{source}: mode {mode} is not one of {', '.join(modes)}")

    name = os.path.basename(out)
    header = "\n".join([
        RULE,
        f"# {name} - {mode} mode of {os.path.basename(source)}, generated",
        RULE,
        "",
        f"# Generated from {source}, which is the file to edit.",
        "",
    ])
    fixed = f"# Mode of this file\nset mode {mode}\n"
    body = text[banner.end():found[0].start()] + fixed + text[found[0].end():]
    copy = header + "\n" + body.lstrip("\n")

    if "TIMING_MODE" in copy or "::env(" in copy:
        fail(f"{name} still reads the environment")

    with open(out + ".new", "w") as handle:
        handle.write(copy)
    os.replace(out + ".new", out)
    print(f"{name}: mode {mode} of {source}")


if __name__ == "__main__":
    main()
