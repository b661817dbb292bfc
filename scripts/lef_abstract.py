#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_abstract.py  block abstract with obstructions redrawn
# ------------------------------------------------------------------

import argparse
import sys

from view_files import LefError, grow, read_lef, subtract

# Obstructions are kept on these layers only. met5 holds nothing but
# the supply straps, which are pins.
BLOCKED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]

# Gap kept around a signal pin, in um, at least the layer's spacing
CLEARANCE = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3}


# ==================================================================
# obstruction redraw
# ==================================================================

def redraw(abstract):
    die = (0.0, 0.0, abstract.width, abstract.height)
    lines = ["  OBS\n"]
    for layer in BLOCKED_LAYERS:
        holes = [grow(box, CLEARANCE[layer]) for pin in abstract.pins.values() if pin.use not in ("POWER", "GROUND")
                 for shape_layer, box in pin.shapes if shape_layer == layer]
        lines.append(f"    LAYER {layer} ;\n")
        for box in subtract(die, holes):
            lines.append("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box))
    lines.append("  END\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        abstract = read_lef(arguments.input)
    except (LefError, OSError) as error:
        print(f"lef_abstract: FAIL {error}")
        return 1
    signal_pins = [pin for pin in abstract.pins.values() if pin.use not in ("POWER", "GROUND")]
    with open(arguments.output, "w") as output:
        output.writelines(abstract.header)
        output.write("# obstructions redrawn by scripts/lef_abstract.py, open in front of each signal pin\n")
        output.writelines(abstract.body)
        output.writelines(redraw(abstract))
        output.write(f"END {abstract.macro}\n\nEND LIBRARY\n")
    print(f"lef_abstract: {abstract.macro} {abstract.width} x {abstract.height} um, {len(signal_pins)} signal pins, "
          f"obstructions on {', '.join(BLOCKED_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
