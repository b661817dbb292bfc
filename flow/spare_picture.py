#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_picture.py  PNG of the spare groups over the placed die
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die box and every placed component with its master and place."""
    found = []
    die = None
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    found.append((name, master, int(x) / units, int(y) / units))
    return die, found


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--marker", type=float, default=14.0, help="side of a group's marker in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    if die is None or not cells:
        print("spare_picture: no die or no components in %s" % arguments.def_file, file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    kinds = ["die", "cell", "macro", "spare"]
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(die)

    # Cells and macros, then one marker at each group's centre
    groups = {}
    filler = re.compile(r"FILLER_|PHY_|TAP_")
    for name, master, x, y in cells:
        width, height = sizes.get(master, (0.46, 2.72))
        box = db.DBox(x, y, x + width, y + height)
        match = re.match(r"spare_(g\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(box.center())
        elif master.startswith("sky130_sram"):
            top.shapes(layers["macro"]).insert(box)
        elif not filler.match(name):
            top.shapes(layers["cell"]).insert(box)
    if not groups:
        print("spare_picture: %s holds no spare group" % arguments.def_file, file=sys.stderr)
        return 1
    half = arguments.marker / 2
    for points in groups.values():
        x = sum(point.x for point in points) / len(points)
        y = sum(point.y for point in points) / len(points)
        top.shapes(layers["spare"]).insert(db.DBox(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": 0xffffff, "cell": 0xd8d8d8, "macro": 0x6070a0, "spare": 0xd01010}
    for index, kind in enumerate(kinds, 1):
        node = lay.LayerProperties()
        node.source = "%d/0" % index
        node.fill_color = colours[kind]
        node.frame_color = 0x000000 if kind == "die" else colours[kind]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die.enlarged(10.0, 10.0))
    view.save_image(arguments.output, 1200, int(1200 * (die.height() + 20.0) / (die.width() + 20.0)))
    print("spare_picture: %d groups drawn" % len(groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
