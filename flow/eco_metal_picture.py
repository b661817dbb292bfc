#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_metal_picture.py  PNG of a metal-only ECO over the hub
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = ["cell", "spare", "used", "moved", "wire", "fence"]
COLOURS = {"cell": 0xd0d0d0, "spare": 0xf0c040, "used": 0xd01010, "moved": 0x1040d0, "wire": 0x108040, "fence": 0x000000}


# ==================================================================
# DEF and LEF reading
# ==================================================================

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


def read_design(path, wanted_nets):
    """Components with master and place, the hub region, and the
    segments of the nets asked for, in microns."""
    units = 1000.0
    components = {}
    regions = {}
    segments = []
    section = None
    net = None
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    region = re.compile(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    wire = re.compile(r"(met[1-5])\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            for name in ("REGIONS", "COMPONENTS", "NETS"):
                if line.startswith(name + " "):
                    section = name
                if line.startswith("END " + name):
                    section = None
            if section == "COMPONENTS":
                match = place.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units)
            elif section == "REGIONS":
                match = region.match(line)
                if match:
                    regions[match.group(1)] = db.DBox(*(int(value) / units for value in match.groups()[1:]))
            elif section == "NETS":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                if net in wanted_nets:
                    for layer, x1, y1, x2, y2 in wire.findall(line):
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        segments.append((int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return components, regions, segments


def read_edits(path):
    used = set()
    moved = set()
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "connect":
            (used if words[1].startswith("spare_") else moved).add(words[1].replace("\\", ""))
    return used, moved


# ==================================================================
# picture
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the spares, moved pins and new wires of a metal-only ECO")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--edits", required=True, help="edits of the spare patch")
    parser.add_argument("--changed", required=True, help="layer report that lists the nets whose wiring changed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", default="hub")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # the names indented below the nets_rerouted line
    changed = set()
    listing = False
    for line in open(arguments.changed):
        if line.startswith("nets_rerouted"):
            listing = True
        elif listing and line.startswith("  "):
            changed.add(line.strip().replace("\\", ""))
        elif listing:
            listing = False
    if not changed:
        print("eco_metal_picture: the layer report lists no rerouted net", file=sys.stderr)
        return 1
    used, moved = read_edits(arguments.edits)
    sizes = macro_sizes(arguments.lef)
    components, regions, segments = read_design(arguments.after, changed)
    missing = sorted(name for name in used | moved if name not in components)
    if missing or arguments.region not in regions:
        print("eco_metal_picture: not in the DEF: %s" % " ".join(missing or [arguments.region]), file=sys.stderr)
        return 1

    # The window holds the fence and every used spare and moved pin
    window = db.DBox(regions[arguments.region])
    for name in used | moved:
        _, x, y = components[name]
        window += db.DPoint(x, y)
    window = window.enlarged(arguments.margin, arguments.margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS, 1)}
    fill = re.compile(r"FILLER_|PHY_|TAP_")
    for name, (master, x, y) in components.items():
        if fill.match(name) or master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        kind = "used" if name in used else "moved" if name in moved else "spare" if name.startswith("spare_") else "cell"
        top.shapes(layers[kind]).insert(box)
    for x1, y1, x2, y2 in segments:
        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.6))
    fence = regions[arguments.region]
    top.shapes(layers["fence"]).insert(db.DPath([fence.p1, db.DPoint(fence.left, fence.top), fence.p2,
                                                 db.DPoint(fence.right, fence.bottom), fence.p1], 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for index, kind in enumerate(KINDS, 1):
        node = lay.LayerProperties()
        node.source = "%d/0" % index
        node.fill_color = COLOURS[kind]
        node.frame_color = COLOURS[kind]
        node.dither_pattern = 0 if kind in ("cell", "spare", "used", "moved") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    view.save_image(arguments.output, 1200, int(1200 * window.height() / window.width()))
    print("eco_metal_picture: %d spares used, %d cells with moved pins, %d nets drawn, window %.1f %.1f %.1f %.1f um" % (
        len(used), len(moved), len(changed), window.left, window.bottom, window.right, window.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
