#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  hand-off abstract and timing views
# ------------------------------------------------------------------

import argparse
import re
import sys

from view_files import LefError, LibertyError, arcs, cell_pins, covers, lookup, overlaps, read_lef, read_liberty

SIGNAL_LAYERS = ["met2", "met3"]
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}

# Corners slow to fast, by the voltage and temperature of their views
CORNERS = [("ss", 1.60, 100.0), ("tt", 1.80, 25.0), ("ff", 1.95, -40.0)]
OUTPUT_LOAD_PF = 0.020
EDGE = 0.001

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"check_views: FAIL {text}")


def note(text):
    print(f"check_views: {text}")


# ==================================================================
# abstract
# ==================================================================

def read_outline(path):
    boxes = {}
    with open(path) as outline:
        for line in outline:
            words = line.split()
            if len(words) == 5:
                boxes[words[0]] = tuple(float(word) for word in words[1:])
    for name in ("die", "core"):
        if name not in boxes:
            raise LefError(f"{path}: no {name} line")
    return boxes["die"], boxes["core"]


def side_of(box, width, height):
    if box[0] <= EDGE:
        return "west"
    if box[2] >= width - EDGE:
        return "east"
    if box[1] <= EDGE:
        return "south"
    if box[3] >= height - EDGE:
        return "north"
    return None


def check_abstract(abstract, top, die, core):
    width, height = abstract.width, abstract.height
    if abstract.macro != top:
        fail(f"the abstract holds {abstract.macro}, not {top}")
    if abs(width - die[2]) > EDGE or abs(height - die[3]) > EDGE or die[0] != 0 or die[1] != 0:
        fail(f"size {width} x {height} um against the die {die}")
    if abstract.origin not in (None, (0.0, 0.0)):
        fail(f"origin {abstract.origin}, (0, 0) expected")

    # supply pins
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            fail(f"no supply pin {name}")
            continue
        if pin.use != use or pin.direction != "INOUT":
            fail(f"{name} has USE {pin.use} and DIRECTION {pin.direction}, USE {use} and INOUT expected")
        layers = {layer for layer, box in pin.shapes}
        if layers != {SUPPLY_LAYER}:
            fail(f"{name} has shapes on {sorted(layers)}, {SUPPLY_LAYER} alone expected")
        west = {(box[1], box[3]) for layer, box in pin.shapes if layer == SUPPLY_LAYER and box[0] <= EDGE}
        east = {(box[1], box[3]) for layer, box in pin.shapes if layer == SUPPLY_LAYER and box[2] >= width - EDGE}
        if not west or not east:
            fail(f"{name} reaches the west edge in {len(west)} and the east edge in {len(east)} places")
        elif west != east:
            fail(f"{name} straps at the west edge ({len(west)}) and the east edge ({len(east)}) differ")
        else:
            note(f"{name} USE {pin.use} on {SUPPLY_LAYER}, {len(west)} straps reaching both the west and east edges")

    # signal pins
    signals = [pin for pin in abstract.pins.values() if pin.name not in SUPPLIES]
    sides = {}
    for pin in signals:
        if not pin.shapes:
            fail(f"pin {pin.name} has no shape")
            continue
        for layer, box in pin.shapes:
            side = side_of(box, width, height)
            if layer not in SIGNAL_LAYERS:
                fail(f"pin {pin.name} is on {layer}")
            if side is None:
                fail(f"pin {pin.name} stands off the edge at {box}")
            sides[(side, layer)] = sides.get((side, layer), 0) + 1
    note(f"{len(signals)} signal pins: " + ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(sides.items(), key=str)))

    # obstructions
    for layer in BLOCKED_LAYERS:
        boxes = [box for obstruction_layer, box in abstract.obstructions if obstruction_layer == layer]
        if not boxes:
            fail(f"no obstruction on {layer}")
            continue
        if not covers(boxes, core):
            fail(f"the obstructions on {layer} leave part of the core open")
        blocked = [pin.name for pin in signals for pin_layer, box in pin.shapes
                   if pin_layer == layer and any(overlaps(box, obstruction) for obstruction in boxes)]
        if blocked:
            fail(f"obstructions on {layer} cover {len(blocked)} signal pins, e.g. {blocked[0]}")
    supply_shapes = [box for name in SUPPLIES if name in abstract.pins for layer, box in abstract.pins[name].shapes]
    if any(layer == SUPPLY_LAYER and any(overlaps(box, shape) for shape in supply_shapes) for layer, box in abstract.obstructions):
        fail(f"obstructions on {SUPPLY_LAYER} cover the supply pins")
    layers = sorted({layer for layer, box in abstract.obstructions})
    note(f"obstructions on {', '.join(layers)} cover the core {core}")


# ==================================================================
# timing views
# ==================================================================

def clock_to_output(library, top):
    """Latest clock-to-output of each output at the SDC's load."""
    found = {}
    for name, pin in cell_pins(library, top).items():
        if pin.attributes.get("direction") != "output":
            continue
        for related, kind, table in arcs(pin):
            if kind in ("rising_edge", "falling_edge") and table.kind in ("cell_rise", "cell_fall"):
                value = lookup(library, table, total_output_net_capacitance=OUTPUT_LOAD_PF)
                found[name] = max(found.get(name, value), value)
    return found


def minimum_period(library, top, clock="clk_core"):
    """The clock's minimum period in the view, or None."""
    pin = cell_pins(library, top).get(clock)
    if pin is None:
        return None
    values = [table.values[0] for related, kind, table in arcs(pin) if kind == "minimum_period" and table.values]
    return max(values) if values else None


def check_timing(grade, period, paths, top):
    """The views of one grade at ss, tt and ff. Gives the clock-to-output
    of each corner, or None where a view could not be read."""
    if len(paths) != len(CORNERS):
        fail(f"{grade} grade: {len(paths)} timing views, one for each of {', '.join(name for name, volts, degrees in CORNERS)} expected")
        return None
    delays = []
    for path, (corner, volts, degrees) in zip(paths, CORNERS):
        library = read_liberty(path)
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        if abs(voltage - volts) > 0.005 or abs(temperature - degrees) > 0.5:
            fail(f"{path} is at {voltage} V and {temperature} C, the {corner} corner is {volts} V and {degrees} C")
        # The standard grade's libraries keep the single-grade names
        grade_part = "" if grade == "standard" else f"_{grade}"
        if not re.fullmatch(rf"{re.escape(top)}{grade_part}_{corner}_\w+", library.name):
            fail(f"{path} holds the library {library.name}, which is not the {grade} grade's view at {corner}")
        found = clock_to_output(library, top)
        if not found:
            fail(f"{path} has no clock-to-output arc")
        delays.append(found)
        if found:
            worst = max(found, key=found.get)
            note(f"{grade} grade, {corner} view {library.name}: {len(found)} outputs, "
                 f"latest clock-to-output {found[worst]:.3f} ns ({worst})")

        # The view must promise the grade's clk_core period
        shortest = minimum_period(library, top)
        if shortest is None:
            fail(f"{path} gives no minimum period of clk_core")
        elif shortest > period + 0.0005:
            fail(f"{grade} grade, {corner} view: clk_core minimum period {shortest:.3f} ns, longer than the grade's {period:.3f} ns")
        else:
            note(f"{grade} grade, {corner} view: clk_core minimum period {shortest:.3f} ns within the grade's {period:.3f} ns")
    if len(delays) != len(CORNERS) or not all(delays):
        return None
    names = set(delays[0])
    for found in delays[1:]:
        if set(found) != names:
            fail(f"the {grade} grade's views time different outputs")
            names &= set(found)
    # Each faster corner must give a clock-to-output at least 1 ps shorter
    out_of_order = [name for name in sorted(names)
                    if not delays[0][name] > delays[1][name] + 0.001 or not delays[1][name] > delays[2][name] + 0.001]
    if out_of_order:
        name = out_of_order[0]
        fail(f"{grade} grade: {len(out_of_order)} outputs do not get faster from ss to tt to ff, e.g. {name}: "
             + ", ".join(f"{found[name]:.3f}" for found in delays) + " ns")
    else:
        note(f"{grade} grade: clock-to-output falls from ss to tt to ff at all {len(names)} outputs")
    return delays


def check_grades(delays_by_grade):
    """The grades differ in the clk_core period alone, so their views
    of one corner must give the same clock-to-output."""
    grades = [grade for grade, delays in delays_by_grade if delays]
    if len(grades) != len(delays_by_grade) or len(grades) < 2:
        return
    first_grade, first = delays_by_grade[0]
    for grade, delays in delays_by_grade[1:]:
        for (corner, volts, degrees), own, other in zip(CORNERS, delays, first):
            apart = {name: abs(own[name] - other[name]) for name in set(own) & set(other)}
            if set(own) != set(other):
                fail(f"the {grade} and {first_grade} grades' {corner} views time different outputs")
            elif max(apart.values()) > 0.001:
                name = max(apart, key=apart.get)
                fail(f"the {grade} and {first_grade} grades' {corner} views differ by {apart[name]:.3f} ns "
                     f"in clock-to-output at {name}")
            else:
                note(f"the {grade} and {first_grade} grades' {corner} views agree in clock-to-output within 1 ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fellhorn_mdm")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--outline", required=True, help="die and core of the final database, in um")
    parser.add_argument("--liberty", nargs=5, action="append", required=True,
                        metavar=("GRADE", "PERIOD_NS", "SS", "TT", "FF"),
                        help="a grade, its clk_core period and its timing views at ss, tt and ff, once for each grade")
    arguments = parser.parse_args()

    try:
        die, core = read_outline(arguments.outline)
        check_abstract(read_lef(arguments.lef), arguments.top, die, core)
        delays_by_grade = []
        for grade, period, *paths in arguments.liberty:
            delays_by_grade.append((grade, check_timing(grade, float(period), paths, arguments.top)))
        check_grades(delays_by_grade)
    except (LefError, LibertyError, OSError, ValueError) as error:
        fail(str(error))

    if failures:
        print(f"check_views: {failures} failed")
        return 1
    print("check_views: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
