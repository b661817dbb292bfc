#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_order.py  signal pins by edge, in order, from a DEF
# ------------------------------------------------------------------

import argparse
import re
import sys

EDGES = {"W": "left", "E": "right", "S": "bottom", "N": "top"}


def read_order(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and section):
        sys.exit(f"pin_order: no die area or pins in {path}")
    width, height = int(die.group(3)), int(die.group(4))
    edges = {edge: [] for edge in EDGES}
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        if not place:
            sys.exit(f"pin_order: {name.group(1)} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        if x <= 1000:
            edge, along = "W", y
        elif x >= width - 1000:
            edge, along = "E", y
        elif y <= 1000:
            edge, along = "S", x
        elif y >= height - 1000:
            edge, along = "N", x
        else:
            sys.exit(f"pin_order: {name.group(1)} is on no edge")
        edges[edge].append((along, name.group(1).replace("\\", "")))
    return {edge: [pin for _, pin in sorted(pins)] for edge, pins in edges.items()}


def read_listing(path):
    text = open(path).read()
    order = {}
    for edge, side in EDGES.items():
        found = re.search(r"set pin_order\(" + side + r"\) \{(.*?)\}", text, re.S)
        if not found:
            sys.exit(f"pin_order: no {side} edge in {path}")
        order[edge] = found.group(1).split()
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--release", required=True, help="release whose order is written")
    parser.add_argument("--compare", help="a second DEF whose order must equal the first")
    parser.add_argument("--listing", help="a written order that the DEF must keep")
    arguments = parser.parse_args()

    order = read_order(arguments.design)
    if arguments.compare or arguments.listing:
        other = read_order(arguments.compare) if arguments.compare else order
        order = read_listing(arguments.listing) if arguments.listing else order
        status = 0
        for edge, side in EDGES.items():
            same = order[edge] == other[edge]
            print(f"pin order: {side:6} {len(other[edge]):3} pins, {'same' if same else 'FAIL differs from'} release {arguments.release}")
            status |= not same
        sys.exit(status)

    print("# " + "-" * 66)
    print("# pin_order.tcl  signal pins by edge in release " + arguments.release + "'s order")
    print("# " + "-" * 66)
    print()
    print(f"# Written by scripts/pin_order.py from release {arguments.release}'s final DEF,")
    print("# west and east from south to north, south and north from west to east")
    for edge, side in EDGES.items():
        print()
        print(f"set pin_order({side}) {{")
        for pin in order[edge]:
            print(f"  {pin}")
        print("}")


if __name__ == "__main__":
    main()
