#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_growth.py  cells added by each layout stage
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# Cell origin by instance name, in the order tried. Names without one
# of these prefixes come from synthesis or from logic that a repair
# rebuilt, and are counted as logic.
ORIGINS = [
    ("antenna diode",     r"ANTENNA"),
    ("hold buffer",       r"hold"),
    ("clock tree",        r"clock_|clkbuf_|clkload|(free|capture|correlator|detector|decoder|transmit)_(leaf|branch|root)"),
    ("port buffer",       r"input|output"),
    ("repair buffer",     r"rebuffer|split|load_slew|wire|max_length|fanout"),
]

SKIPPED = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)")


def components(path):
    cells = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match and not SKIPPED.match(match[2]):
                    cells[match[1]] = match[2]
    if not cells:
        sys.exit(f"cell_growth: FAIL, no components in {path}")
    return cells


def origin(name, master):
    if master.startswith("sky130_sram"):
        return "macro"
    for label, pattern in ORIGINS:
        if re.match(pattern, name.lstrip("\\")):
            return label
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="cells added by each layout stage")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order")
    args = parser.parse_args()

    with open(args.synth) as netlist:
        synthesized = len(re.findall(r"^\s*sky130_fd_sc_hd__\S+\s+\S+\s*\(", netlist.read(), re.M))
    if synthesized == 0:
        sys.exit(f"cell_growth: FAIL, no cells in {args.synth}")

    labels = [label for label, _ in ORIGINS] + ["logic"]
    print(f"{'stage':<10s} {'cells':>7s} {'added':>7s} {'removed':>8s}  " + "  ".join(f"{label:>13s}" for label in labels))
    print(f"{'synthesis':<10s} {synthesized:7d}")
    previous = None
    for item in args.stages:
        stage, path = item.split("=", 1)
        cells = components(path)
        count = sum(1 for master in cells.values() if not master.startswith("sky130_sram"))
        if previous is None:
            added, removed = Counter(), 0
        else:
            added = Counter(origin(name, cells[name]) for name in cells if name not in previous)
            removed = sum(1 for name in previous if name not in cells)
        print(f"{stage:<10s} {count:7d} {sum(added.values()):7d} {removed:8d}  " + "  ".join(f"{added[label]:13d}" for label in labels))
        previous = cells

    totals = Counter(origin(name, master) for name, master in previous.items() if not master.startswith("sky130_sram"))
    print()
    print("last stage by origin: " + ", ".join(f"{label} {totals[label]}" for label in labels))
    print(f"growth over synthesis: {100.0 * (count - synthesized) / synthesized:+.1f}%")


if __name__ == "__main__":
    main()
