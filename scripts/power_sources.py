#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py  supply feed points at the met5 pins
# ------------------------------------------------------------------

import argparse
import re
import sys

# A feed point sits this far inside the west and east die edges, on
# the centre line of each met5 row that reaches the edge.
WEST_INSET = 0.80
EAST_INSET = 3.56


def read_pins(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and pins):
        sys.exit(f"power_sources: no die area, units or pins in {path}")
    scale = float(units.group(1))
    width = int(die.group(3)) / scale
    rows = {"VPWR": set(), "VGND": set()}
    for entry in pins.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not name or name.group(2) not in rows:
            continue
        shapes = re.findall(r"\+ LAYER met5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(?:\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+)?", entry)
        place = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not shapes or not place:
            continue
        origin_x, origin_y = (int(value) for value in place[-1])
        for x_low, y_low, x_high, y_high, *_ in shapes:
            left = (origin_x + int(x_low)) / scale
            right = (origin_x + int(x_high)) / scale
            centre = (origin_y + (int(y_low) + int(y_high)) / 2) / scale
            if left <= 0.0 and right >= width:
                rows[name.group(2)].add(round(centre, 2))
    return width, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    arguments = parser.parse_args()

    width, rows = read_pins(arguments.design)
    print(f"# written by scripts/power_sources.py from {arguments.design}")
    for net in ("VPWR", "VGND"):
        if not rows[net]:
            sys.exit(f"power_sources: no met5 row of {net} spans the die")
        points = [(WEST_INSET, y) for y in sorted(rows[net])] + [(width - EAST_INSET, y) for y in sorted(rows[net])]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            line = ", ".join(f'["met5", {x:7.2f}, {y:7.2f}]' for x, y in points[start:start + 4])
            print(f"  {line},")
        print("]")


if __name__ == "__main__":
    main()
