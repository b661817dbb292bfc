#!/usr/bin/env python3
# ------------------------------------------------------------------
# moved_met4.py  ECO layout with one signal met4 wire moved
# ------------------------------------------------------------------

import argparse
import re
import sys

# The first signal wire on met4 in the NETS section is moved 0.46 um
# along its own track, which the layer comparison must report.
SHIFT = 460

parser = argparse.ArgumentParser(description="Write a DEF with one met4 wire moved")
parser.add_argument("--design", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) met4 )\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)(.*)$")
in_nets = False
moved = None
with open(arguments.design) as source, open(arguments.output, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = segment.match(line) if in_nets and moved is None else None
        if match:
            head, x1, y1, x2, y2, tail = match.groups()
            if x2 == "*":
                line = f"{head}( {int(x1)} {int(y1) + SHIFT} ) ( * {int(y2) + SHIFT} ){tail}\n"
            else:
                line = f"{head}( {int(x1) + SHIFT} {int(y1)} ) ( {int(x2) + SHIFT} * ){tail}\n"
            moved = line.strip()
        target.write(line)

if moved is None:
    sys.exit("moved_met4: no met4 signal wire found")
print(f"moved_met4: {moved}")
