#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py  cell, tap and macro area over the core
# ------------------------------------------------------------------

import argparse
import re
import sys

# The outline is rounded to whole sites and rows, and the floorplan
# sizes the core before the taps exist, so one point either way is
# allowed at the floorplan.
TOLERANCE = 1.0

TAP = re.compile(r"sky130_fd_sc_hd__tapvpwrvgnd_\d+$")
FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|fakediode)_\d+$")


class DefError(Exception):
    pass


# ==================================================================
# LEF sizes and classes
# ==================================================================

def read_lef(paths, masters):
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and name is None and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None


# ==================================================================
# DEF rows and components
# ==================================================================

def read_def(path, masters):
    units = None
    rows = []
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    declared = None
    in_components = False
    statement = ""
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", " ".join(words))
                    if not match or units is None:
                        raise DefError(f"{path}:{number}: unparsed row")
                    site = masters.get(match[1])
                    if site is None:
                        raise DefError(f"{path}:{number}: unknown site {match[1]}")
                    x, y = int(match[2]), int(match[3])
                    columns, lines = int(match[5]), int(match[6])
                    step_x, step_y = int(match[7]), int(match[8])
                    width = (columns - 1) * step_x + site["size"][0] * units if columns > 1 else site["size"][0] * units
                    height = (lines - 1) * step_y + site["size"][1] * units if lines > 1 else site["size"][1] * units
                    rows.append((x, y, x + width, y + height))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                in_components = False
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)\s", statement)
            if not match:
                raise DefError(f"{path}:{number}: unparsed component '{statement.strip()[:60]}'")
            master = masters.get(match[2])
            if master is None or master["size"] is None:
                raise DefError(f"{path}:{number}: component {match[1]} of unknown cell {match[2]}")
            if master["class"] == "BLOCK":
                kind = "macros"
            elif TAP.match(match[2]):
                kind = "taps"
            elif FILL.match(match[2]):
                kind = "fill"
            else:
                kind = "cells"
            areas[kind] += master["size"][0] * master["size"][1]
            counts[kind] += 1
            statement = ""

    if units is None or not rows or declared is None:
        raise DefError(f"{path}: no units, rows or components")
    if sum(counts.values()) != declared:
        raise DefError(f"{path}: {sum(counts.values())} components read, {declared} declared")

    # The core is the box around the rows, as the floorplan counts it
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    return areas, counts, core_area


# ==================================================================
# main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF held to the target")
    parser.add_argument("--target", type=float, required=True, help="utilization of the outline in percent")
    parser.add_argument("--later", nargs="*", default=[], help="DEFs of later stages, printed only")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    masters = {}
    status = 0
    print(f"{'cells um2':>11s} {'taps um2':>10s} {'macros um2':>11s} {'core um2':>11s} {'util':>7s}  DEF")
    try:
        read_lef(arguments.lef, masters)
        for path in [arguments.floorplan] + arguments.later:
            areas, counts, core_area = read_def(path, masters)
            used = areas["cells"] + areas["taps"] + areas["macros"]
            utilization = 100.0 * used / core_area
            print(f"{areas['cells']:11.0f} {areas['taps']:10.0f} {areas['macros']:11.0f} "
                  f"{core_area:11.0f} {utilization:6.2f}%  {path}")
            if path == arguments.floorplan:
                held = utilization
            if areas["fill"]:
                print(f"{'':48s}  fill and decap {areas['fill']:.0f} um2 ({counts['fill']} cells) not counted")
    except (DefError, OSError, ValueError) as error:
        print(f"utilization: FAIL {error}")
        return 1

    target = arguments.target
    if abs(held - target) > TOLERANCE:
        print(f"utilization: FAIL floorplan at {held:.2f}%, target {target:g}% within {TOLERANCE:.0f} point")
        status = 1
    else:
        print(f"utilization: passed, floorplan at {held:.2f}%, target {target:g}% within {TOLERANCE:.0f} point")
    return status


if __name__ == "__main__":
    sys.exit(main())
