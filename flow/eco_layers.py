#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_layers.py  upper layers and changed nets of a metal-only ECO
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb

from eco_splice import Def, Lef, element_boxes, fail, nondefault_rules, parse_wiring

HELD_METALS = ("met4", "met5")
HELD_CUTS = ("via3", "via4")


# ==================================================================
# shapes of a DEF
# ==================================================================

def def_vias(design):
    """Layers of the vias that the DEF itself defines."""
    vias = {}
    text = "".join(design.lines[:design.sections["COMPONENTS"][0]])
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if block:
        for entry in re.split(r"\n\s*- ", "\n" + block.group(1)):
            words = entry.split()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if words and layers:
                vias[words[0]] = (layers.groups(), " ".join(words))
    return vias


def special_shapes(design):
    """Wires and vias of every special net: wires as (layer, box),
    vias as (name, x, y)."""
    wires = defaultdict(list)
    vias = defaultdict(list)
    if "SPECIALNETS" not in design.sections:
        return wires, vias
    first, last = design.sections["SPECIALNETS"]
    text = "".join(design.lines[first + 1:last])
    for entry in re.split(r"\n\s*- ", "\n" + text):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        name = words[0]
        index = 1
        layer = None
        width = 0
        last_point = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2 + (words[index + 1] == "SHIELD")
                layer, width, last_point = words[index], int(words[index + 1]), None
                index += 2
            elif word == "NEW":
                layer, width, last_point = words[index + 1], int(words[index + 2]), None
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                rect_layer = words[index + 2]
                values = [int(value) for value in (words[index + 4], words[index + 5], words[index + 8], words[index + 9])]
                wires[name].append((rect_layer, tuple(values)))
                index += 11
            elif word == "+" and words[index + 1] == "POLYGON":
                fail(f"special polygon of {name} is not handled")
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "+":
                index += 2
            elif word == "(" and layer is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last_point[0] if values[0] == "*" else int(values[0])
                y = last_point[1] if values[1] == "*" else int(values[1])
                if last_point is not None:
                    half = width // 2
                    (x1, y1), (x2, y2) = last_point, (x, y)
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    wires[name].append((layer, box))
                last_point = (x, y)
                index = close + 1
            elif layer is not None and last_point is not None and re.match(r"^[A-Za-z]\w*$", word) and word != "DO":
                vias[name].append((word, last_point[0], last_point[1]))
                index += 1
            elif word == "(":
                index = words.index(")", index) + 1
            else:
                index += 1
    return wires, vias


def regular_shapes(design, lef, rules):
    """Wires, vias and the element list of every regular net."""
    wires = defaultdict(list)
    vias = defaultdict(list)
    elements_of = {}
    for name in design.names:
        text = design.nets[name]
        elements, rule = parse_wiring(text, lef)
        widths = rules.get(rule, {})
        elements_of[name] = canonical(elements, rule)
        for element in elements:
            if element["kind"] == "via":
                vias[name].append((element["name"], *element["point"]))
            else:
                wires[name].extend(element_boxes(element, lef, widths))
    return wires, vias, elements_of


def canonical(elements, rule):
    items = [("rule", rule)]
    for element in elements:
        if element["kind"] == "seg":
            items.append(("seg", element["layer"], element["taper"]) + tuple(sorted((element["a"], element["b"]))))
        elif element["kind"] == "via":
            items.append(("via", element["name"]) + element["point"])
        else:
            items.append(("patch", element["layer"]) + element["point"] + element["offsets"])
    return Counter(items)


def region(boxes):
    shapes = kdb.Region()
    for x1, y1, x2, y2 in boxes:
        shapes.insert(kdb.Box(x1, y1, x2, y2))
    shapes.merge()
    return shapes


# ==================================================================
# comparison
# ==================================================================

def cut_layers(name, lef, vias):
    if name in vias:
        return {vias[name][0][1]}
    if name in lef.vias:
        return set(lef.vias[name])
    fail(f"via {name} is defined nowhere")


def held_shapes(design, lef):
    rules = nondefault_rules(design)
    vias = def_vias(design)
    special_wires, special_vias = special_shapes(design)
    wires, regular_vias, elements_of = regular_shapes(design, lef, rules)
    held_wires = defaultdict(list)
    held_vias = Counter()
    for source in (special_wires, wires):
        for name, shapes in source.items():
            for layer, box in shapes:
                if layer in HELD_METALS:
                    held_wires[(name, layer)].append(box)
    for source in (special_vias, regular_vias):
        for name, placed in source.items():
            for via, x, y in placed:
                if cut_layers(via, lef, vias) & set(HELD_CUTS):
                    definition = vias[via][1] if via in vias else via
                    held_vias[(name, definition, x, y)] += 1
    for name in set(special_wires) | set(special_vias):
        elements_of[name] = Counter(special_wires[name]) + Counter(special_vias[name])
    return held_wires, held_vias, elements_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    before = Def(args.before)
    after = Def(args.after)
    problems = []

    # cells and ports
    if before.components() != after.components():
        cells_before, cells_after = before.components(), after.components()
        moved = [name for name in set(cells_before) | set(cells_after) if cells_before.get(name) != cells_after.get(name)]
        problems.append(f"{len(moved)} cells differ, first {sorted(moved)[0]}")
    if before.ports() != after.ports():
        problems.append("port shapes differ")

    # via3, met4, via4 and met5
    wires_before, vias_before, elements_before = held_shapes(before, lef)
    wires_after, vias_after, elements_after = held_shapes(after, lef)
    counts = {}
    for layer in HELD_METALS:
        whole_before = region([box for (name, held), boxes in wires_before.items() if held == layer for box in boxes])
        whole_after = region([box for (name, held), boxes in wires_after.items() if held == layer for box in boxes])
        difference = whole_before ^ whole_after
        counts[layer] = (whole_before.count(), difference.count())
        if not difference.is_empty():
            box = difference.bbox()
            problems.append(f"{layer} differs over {difference.area() / 1e6:.3f} um2, within ({box.left} {box.bottom}) ({box.right} {box.top})")
    for key in sorted(set(wires_before) | set(wires_after)):
        if not (region(wires_before.get(key, [])) ^ region(wires_after.get(key, []))).is_empty():
            problems.append(f"{key[1]} of net {key[0]} differs")
    if vias_before != vias_after:
        gone = vias_before - vias_after
        new = vias_after - vias_before
        problems.append(f"{sum(gone.values())} vias on via3 or via4 gone, {sum(new.values())} new, first {sorted(gone or new)[0]}")

    # nets whose wiring changed
    changed = sorted(name for name in set(elements_before) | set(elements_after)
                     if elements_before.get(name) != elements_after.get(name))

    with open(args.report, "w") as file:
        file.write(f"before {args.before}\nafter  {args.after}\n\n")
        for layer in HELD_METALS:
            file.write(f"{layer:<6} {counts[layer][0]:>8} merged shapes, {counts[layer][1]} differing\n")
        file.write(f"via3 and via4 {sum(vias_before.values()):>8} vias before, {sum(vias_after.values())} after\n\n")
        file.write(f"nets_rerouted {len(changed)}\n")
        for name in changed:
            file.write(f"  {name}\n")
        file.write("\n")
        for problem in problems:
            file.write(f"FAIL {problem}\n")
        file.write("upper layers identical\n" if not problems else "upper layers differ\n")
    print(f"eco_layers: nets_rerouted {len(changed)}")
    for problem in problems[:20]:
        print(f"eco_layers: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("eco_layers: via3, met4, via4 and met5 identical, cells and ports in place")


if __name__ == "__main__":
    main()
