#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py  PNG of the cells that an ECO added and removed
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


def components(path):
    """Name, master, place and orientation of every placed component."""
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    found[name] = (master, int(x) / units, int(y) / units, orientation)
    return found


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that an ECO added and removed")
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    before = components(arguments.before)
    after = components(arguments.after)
    fill = re.compile(r"FILLER_|PHY_|TAP_")
    added = [name for name in after if name not in before and not fill.match(name)]
    removed = [name for name in before if name not in after and not fill.match(name)]
    if not added and not removed:
        print("eco_picture: no cell was added or removed", file=sys.stderr)
        return 1

    # The window holds the new cells and the removed ones, with a margin
    points = [after[name][1:3] for name in added] + [before[name][1:3] for name in removed]
    window = db.DBox(min(x for x, _ in points) - arguments.margin, min(y for _, y in points) - arguments.margin,
                     max(x for x, _ in points) + arguments.margin, max(y for _, y in points) + arguments.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["kept", "added", "removed"], 1)}

    def draw(kind, entry):
        master, x, y, _ = entry
        width, height = sizes.get(master, (0.46, 2.72))
        box = db.DBox(x, y, x + width, y + height)
        if box.overlaps(window):
            top.shapes(layers[kind]).insert(box)

    for name, entry in after.items():
        if fill.match(name):
            continue
        draw("added" if name in added else "kept", entry)
    for name in removed:
        draw("removed", before[name])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"kept": 0xc8c8c8, "added": 0xd01010, "removed": 0x1040d0}
    for kind, colour in colours.items():
        node = lay.LayerProperties()
        node.source = "%d/0" % (list(colours).index(kind) + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(arguments.output, 1200, int(1200 * window.height() / window.width()))
    print("eco_picture: %d cells added, %d removed, window %.1f %.1f %.1f %.1f um" % (
        len(added), len(removed), window.left, window.bottom, window.right, window.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
