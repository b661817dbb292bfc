#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_splice.py  held wiring and splice of a metal-only ECO
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
UPPER = {"via3", "met4", "via4", "met5"}
BLOCK_MARGIN = 150000     # via3 blockage around the patch in the scratch DEF, in DBU
HOLE_MARGIN = 500         # room left around a changed net's own via3


def fail(message):
    print(f"{os.path.basename(sys.argv[0])}: error, {message}", file=sys.stderr)
    sys.exit(1)


# ==================================================================
# DEF text
# ==================================================================

class Def:
    """Lines of a DEF, with the NETS section cut into one text per net."""

    def __init__(self, path):
        with open(path) as file:
            self.lines = file.readlines()
        self.sections = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
            if match:
                self.sections[match.group(1)] = [index, None]
            match = re.match(r"^END (COMPONENTS|PINS|SPECIALNETS|NETS)\s*$", line)
            if match:
                self.sections[match.group(1)][1] = index
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                fail(f"{path} has no complete {name} section")
        self.names = []
        self.nets = {}
        first, last = self.sections["NETS"]
        current = None
        for line in self.lines[first + 1:last]:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1)
                if current in self.nets:
                    fail(f"net {current} appears twice")
                self.names.append(current)
                self.nets[current] = [line]
            elif current is None:
                fail(f"unparsed line in NETS: {line.strip()}")
            else:
                self.nets[current].append(line)
        for name, text in self.nets.items():
            if not text[-1].rstrip().endswith(";"):
                fail(f"net {name} does not end with ';'")
        declared = int(self.lines[first].split()[1])
        if declared != len(self.names):
            fail(f"{path} declares {declared} nets and holds {len(self.names)}")

    def components(self):
        found = {}
        first, last = self.sections["COMPONENTS"]
        for line in self.lines[first + 1:last]:
            match = re.match(r"^\s*- (\S+) (\S+)", line)
            if match:
                current = match.group(1)
                found[current] = {"master": match.group(2)}
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                found[current]["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
        return found

    def ports(self):
        """Port shapes by net: (layer, box) in absolute units."""
        found = defaultdict(list)
        if "PINS" not in self.sections:
            return found
        first, last = self.sections["PINS"]
        text = "".join(self.lines[first + 1:last])
        for entry in re.split(r"\n\s*- ", "\n" + text):
            net = re.search(r"\+ NET (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not net or not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                corners = [orient_point(int(px), int(py), 0, 0, orient) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + c[0] for c in corners]
                ys = [y + c[1] for c in corners]
                found[net.group(1)].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return found


def net_pins(text):
    """(instance, pin) pairs of a net's text, PIN for ports."""
    head = "".join(text)
    head = head.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


# ==================================================================
# LEF views
# ==================================================================

class Lef:
    def __init__(self, paths):
        self.widths = {}
        self.vias = {}
        self.via_rects = defaultdict(list)
        self.sizes = {}
        self.pins = defaultdict(list)
        for path in paths:
            self.read(path)

    def read(self, path):
        layer = None
        via = None
        macro = None
        pin = None
        shape_layer = None
        in_port = False
        units = 1000
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer = words[1]
                elif key == "WIDTH" and layer is not None and len(words) >= 2 and layer not in self.widths:
                    self.widths[layer] = round(float(words[1]) * units)
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif key == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    self.vias[via] = []
                elif key == "LAYER" and via is not None:
                    self.vias[via].append(words[1])
                elif key == "RECT" and via is not None:
                    values = [round(float(value) * units) for value in words[1:5]]
                    self.via_rects[via].append((self.vias[via][-1], tuple(values)))
                elif key == "END" and via is not None and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "MACRO":
                    macro = words[1]
                elif key == "SIZE" and macro is not None and pin is None:
                    self.sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif key == "PIN" and macro is not None:
                    pin = words[1]
                elif key == "PORT" and pin is not None:
                    in_port = True
                elif key == "LAYER" and in_port:
                    shape_layer = words[1]
                elif key == "RECT" and in_port:
                    values = [round(float(value) * units) for value in words[1:5]]
                    self.pins[(macro, pin)].append((shape_layer, tuple(values)))
                elif key == "END" and in_port and len(words) == 1:
                    in_port = False
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and macro is not None and len(words) > 1 and words[1] == macro:
                    macro = None

    def via_layers(self, name):
        """Bottom and top metal of a via."""
        if name not in self.vias:
            fail(f"via {name} is in no LEF")
        metals = [layer for layer in self.vias[name] if LAYER_ORDER.index(layer) % 2 == 0]
        metals.sort(key=LAYER_ORDER.index)
        cuts = [layer for layer in self.vias[name] if LAYER_ORDER.index(layer) % 2 == 1]
        return metals[0], metals[-1], cuts[0]


    def via_boxes(self, element):
        x, y = element["point"]
        return [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in self.via_rects[element["name"]]]


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_shapes(lef, components, instance, pin):
    if instance not in components or "place" not in components[instance]:
        fail(f"instance {instance} is not placed")
    master = components[instance]["master"]
    if (master, pin) not in lef.pins:
        fail(f"pin {pin} of {master} is in no LEF")
    x, y, orient = components[instance]["place"]
    width, height = lef.sizes[master]
    shapes = []
    for layer, (x1, y1, x2, y2) in lef.pins[(master, pin)]:
        corners = [orient_point(px, py, width, height, orient) for px, py in ((x1, y1), (x2, y2))]
        xs = [x + c[0] for c in corners]
        ys = [y + c[1] for c in corners]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


# ==================================================================
# routed wiring of one net
# ==================================================================

def parse_wiring(text, lef):
    """Segments, vias and patches of a net's regular wiring.

    Each element is a dict with kind seg (layer, a, b, taper), via
    (name, point, bottom, top) or patch (layer, point, offsets)."""
    words = "".join(text).replace("(", " ( ").replace(")", " ) ").split()
    elements = []
    rule = None
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            break
        index += 1
    else:
        return elements, rule
    while index < len(words):
        layer = words[index]
        index += 1
        taper = False
        last = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                fail(f"wiring keyword {word} is not handled")
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                index = close + 1
                if len(values) != 2:
                    fail(f"point with extension {values} is not handled")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    elements.append({"kind": "seg", "layer": layer, "a": last, "b": (x, y), "taper": taper})
                last = (x, y)
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                index += 7
                elements.append({"kind": "patch", "layer": layer, "point": last, "offsets": tuple(values)})
            elif word == "VIRTUAL":
                fail("virtual wiring is not handled")
            else:
                bottom, top, cut = lef.via_layers(word)
                elements.append({"kind": "via", "name": word, "point": last, "bottom": bottom, "top": top, "cut": cut})
                layer = top if layer == bottom else bottom
                index += 1
        if index >= len(words) or words[index] in ("+", ";"):
            break
        index += 1
    return elements, rule


def wiring_text(elements):
    """DEF regular wiring, one element a statement."""
    lines = []
    for element in elements:
        if element["kind"] == "seg":
            (x1, y1), (x2, y2) = element["a"], element["b"]
            second = f"( * {y2} )" if x1 == x2 else f"( {x2} * )"
            taper = " TAPER" if element["taper"] else ""
            lines.append(f"{element['layer']}{taper} ( {x1} {y1} ) {second}")
        elif element["kind"] == "via":
            x, y = element["point"]
            lines.append(f"{element['bottom']} ( {x} {y} ) {element['name']}")
        else:
            x, y = element["point"]
            offsets = " ".join(str(value) for value in element["offsets"])
            lines.append(f"{element['layer']} ( {x} {y} ) RECT ( {offsets} )")
    if not lines:
        return ""
    text = "      + ROUTED " + lines[0]
    for line in lines[1:]:
        text += "\n      NEW " + line
    return text


def element_boxes(element, lef, rule_widths):
    """Metal boxes of an element, in absolute units."""
    if element["kind"] == "seg":
        width = lef.widths[element["layer"]]
        if not element["taper"] and element["layer"] in rule_widths:
            width = rule_widths[element["layer"]]
        half = width // 2
        (x1, y1), (x2, y2) = element["a"], element["b"]
        return [(element["layer"], (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    if element["kind"] == "patch":
        x, y = element["point"]
        dx1, dy1, dx2, dy2 = element["offsets"]
        return [(element["layer"], (x + dx1, y + dy1, x + dx2, y + dy2))]
    return []


# ==================================================================
# pruning of a branch
# ==================================================================

def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_segment(point, a, b):
    if a[0] == b[0] == point[0]:
        return min(a[1], b[1]) <= point[1] <= max(a[1], b[1])
    if a[1] == b[1] == point[1]:
        return min(a[0], b[0]) <= point[0] <= max(a[0], b[0])
    return False


def split_segments(elements):
    """Segments cut at every node that lies on them, so that each
    piece joins exactly two nodes."""
    nodes = defaultdict(set)
    for element in elements:
        if element["kind"] == "seg":
            nodes[element["layer"]].update([element["a"], element["b"]])
        elif element["kind"] == "via":
            nodes[element["bottom"]].add(element["point"])
            nodes[element["top"]].add(element["point"])
    pieces = []
    for element in elements:
        if element["kind"] != "seg":
            pieces.append(element)
            continue
        a, b = element["a"], element["b"]
        points = sorted(point for point in nodes[element["layer"]] if on_segment(point, a, b))
        for first, second in zip(points, points[1:]):
            pieces.append(dict(element, a=first, b=second))
    return pieces


def prune(elements, lost_shapes, kept_shapes, lef):
    """Removes every shape that overlaps a lost pin, and then the
    branch that served only that pin: from there back to the first
    node that branches or touches another pin, or to the first shape
    on via3 and above, which stays as a stub of the net. Returns the
    elements kept and those removed."""
    elements = split_segments(elements)
    edges = {}
    adjacent = defaultdict(set)
    for number, element in enumerate(elements):
        if element["kind"] == "seg":
            ends = ((element["layer"], element["a"]), (element["layer"], element["b"]))
        elif element["kind"] == "via":
            ends = ((element["bottom"], element["point"]), (element["top"], element["point"]))
        else:
            continue
        edges[number] = ends
        for end in ends:
            adjacent[end].add(number)

    def touches(node, shapes):
        return any(layer == node[0] and inside(node[1], box) for layer, box in shapes)

    removed = set()
    queue = []
    for number, element in enumerate(elements):
        boxes = element_boxes(element, lef, {}) if element["kind"] != "via" else lef.via_boxes(element)
        if any(layer == other and overlap(box, shape) for layer, box in boxes for other, shape in lost_shapes):
            removed.add(number)
            for end in edges.get(number, ()):
                adjacent[end].discard(number)
                queue.append(end)
    while queue:
        node = queue.pop()
        if len(adjacent[node]) != 1 or touches(node, kept_shapes):
            continue
        number = next(iter(adjacent[node]))
        if (elements[number].get("layer") or elements[number].get("cut")) in UPPER:
            continue
        adjacent[node].discard(number)
        removed.add(number)
        for end in edges[number]:
            adjacent[end].discard(number)
            if end != node:
                queue.append(end)

    # patches go with the nodes that lose every edge
    live = {node for node, numbers in adjacent.items() if numbers}
    for number, element in enumerate(elements):
        if element["kind"] == "patch" and (element["layer"], element["point"]) not in live:
            removed.add(number)
    kept = [element for number, element in enumerate(elements) if number not in removed]
    lost = [element for number, element in enumerate(elements) if number in removed]
    return kept, lost


# ==================================================================
# edits
# ==================================================================

def read_edits(path):
    edits = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 2:
                edits.append(("net", words[1]))
            elif words[0] == "disconnect" and len(words) == 3:
                edits.append(("disconnect", words[1], words[2]))
            elif words[0] == "connect" and len(words) == 4:
                edits.append(("connect", words[1], words[2], words[3]))
            else:
                fail(f"{path}:{number}: unparsed edit: {line.strip()}")
    return edits


def def_name(name):
    """Name as the DEF writes it: brackets of a bus bit escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def find_net(design, name):
    for candidate in (name, def_name(name)):
        if candidate in design.nets:
            return candidate
    return None


# ==================================================================
# held copy for the router
# ==================================================================

def special_text(name, text, lef, rules):
    """The net as a special net whose wiring is held, shape by shape."""
    pins = net_pins(text)
    head = "".join(text).split("+", 1)
    use = re.search(r"\+ USE (\w+)", head[1]) if len(head) > 1 else None
    elements, rule = parse_wiring(text, lef)
    rule_widths = rules.get(rule, {})
    lines = [f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in pins)]
    if use:
        lines.append(f"      + USE {use.group(1)}")
    shapes = []
    for element in elements:
        if element["kind"] == "via":
            x, y = element["point"]
            shapes.append(f"{element['bottom']} 0 ( {x} {y} ) {element['name']}")
    if shapes:
        lines.append("      + ROUTED " + shapes[0])
        lines.extend("      NEW " + shape for shape in shapes[1:])
    for element in elements:
        for layer, (x1, y1, x2, y2) in element_boxes(element, lef, rule_widths):
            # The DEF reader refuses a special rectangle whose sides are
            # both odd, so such a patch grows by one grid step.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                x2 += 5
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return "\n".join(lines) + " ;\n"


def nondefault_rules(design):
    rules = {}
    text = "".join(design.lines[:design.sections["COMPONENTS"][0]])
    block = re.search(r"NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
    if not block:
        return rules
    for entry in re.split(r"\n\s*- ", block.group(1)):
        words = entry.split()
        if not words:
            continue
        rules[words[0]] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return rules


def prepare(args):
    design = Def(args.defin)
    lef = Lef(args.lef)
    edits = read_edits(args.edits)
    components = design.components()
    ports = design.ports()
    rules = nondefault_rules(design)

    # connectivity after the edits
    pins_of = {name: [tuple(pin) for pin in net_pins(design.nets[name])] for name in design.names}
    net_of = {pin: name for name, pins in pins_of.items() for pin in pins}
    changed = []
    new_nets = []
    lost = defaultdict(list)
    for edit in edits:
        if edit[0] == "net":
            if find_net(design, edit[1]) or edit[1] in new_nets:
                fail(f"net {edit[1]} exists already")
            new_nets.append(edit[1])
            pins_of[edit[1]] = []
            changed.append(edit[1])
        elif edit[0] == "disconnect":
            pin = (def_name(edit[1]), edit[2])
            if pin[0] not in components:
                fail(f"no instance {edit[1]}")
            if pin not in net_of:
                fail(f"pin {edit[1]}/{edit[2]} is on no net")
            name = net_of.pop(pin)
            pins_of[name].remove(pin)
            lost[name].append(pin)
            changed.append(name)
        else:
            pin = (def_name(edit[1]), edit[2])
            if pin[0] not in components:
                fail(f"no instance {edit[1]}")
            if pin in net_of:
                fail(f"pin {edit[1]}/{edit[2]} is still on {net_of[pin]}")
            name = edit[3] if edit[3] in new_nets else find_net(design, edit[3])
            if name is None:
                fail(f"no net {edit[3]}")
            net_of[pin] = name
            pins_of[name].append(pin)
            changed.append(name)
    changed = list(dict.fromkeys(changed))
    changed_set = set(changed)

    # branches that served the pins that left
    pruned = {}
    report = []
    for name, pins in lost.items():
        elements, rule = parse_wiring(design.nets[name], lef)
        kept_shapes = list(ports.get(name, []))
        for instance, pin in pins_of[name]:
            if instance != "PIN":
                kept_shapes += pin_shapes(lef, components, instance, pin)
        lost_shapes = []
        for instance, pin in pins:
            shapes = pin_shapes(lef, components, instance, pin)
            reached = any(layer == other and overlap(box, shape)
                          for element in elements
                          for layer, box in (lef.via_boxes(element) if element["kind"] == "via" else element_boxes(element, lef, {}))
                          for other, shape in shapes)
            if elements and not reached:
                fail(f"no wire of {name} reaches {instance}/{pin}")
            lost_shapes += shapes
        elements, removed = prune(elements, lost_shapes, kept_shapes, lef)
        layers = sorted({element.get("layer") or element.get("cut") for element in removed}, key=LAYER_ORDER.index)
        lost_names = " ".join(f"{instance}/{pin}" for instance, pin in pins)
        report.append(f"{name} ({lost_names}): {len(removed)} shapes on {' '.join(layers) or 'none'}")
        if UPPER & set(layers):
            fail(f"the branch of {name} to {lost_names} reaches {' '.join(layer for layer in layers if layer in UPPER)}")
        pruned[name] = elements

    # via3 is blocked around the patch, except on the via3 cuts of the
    # changed nets, because the router climbs to a net's met4 for a new
    # branch whatever the nets' layer settings
    holes = []
    for name in changed:
        if name in new_nets:
            continue
        elements = pruned.get(name) or parse_wiring(design.nets[name], lef)[0]
        for element in elements:
            if element["kind"] == "via" and element["cut"] == "via3":
                for layer, box in lef.via_boxes(element):
                    if layer == "via3":
                        holes.append((box[0] - HOLE_MARGIN, box[1] - HOLE_MARGIN, box[2] + HOLE_MARGIN, box[3] + HOLE_MARGIN))
    places = [components[edit[1]]["place"][:2] for edit in edits if edit[0] == "connect" and edit[1] in components]
    area = (min(x for x, _ in places) - BLOCK_MARGIN, min(y for _, y in places) - BLOCK_MARGIN,
            max(x for x, _ in places) + BLOCK_MARGIN, max(y for _, y in places) + BLOCK_MARGIN)
    blockages = []
    edges = sorted({area[0], area[2]} | {x for hole in holes for x in (hole[0], hole[2]) if area[0] < x < area[2]})
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        bottom = area[1]
        for low, high in cuts + [(area[3], area[3])]:
            if low > bottom:
                blockages.append(f"    - LAYER via3 RECT ( {left} {bottom} ) ( {right} {min(low, area[3])} ) ;\n")
            bottom = max(bottom, high)
            if bottom >= area[3]:
                break

    # scratch DEF: held nets special, changed nets as regular wiring
    first, last = design.sections["NETS"]
    special_first, special_last = design.sections["SPECIALNETS"]
    held = [name for name in design.names if name not in changed_set]
    with open(args.scratch, "w") as file:
        file.writelines(design.lines[:special_first])
        file.write(f"BLOCKAGES {len(blockages)} ;\n")
        file.writelines(blockages)
        file.write("END BLOCKAGES\n\n")
        count = int(design.lines[special_first].split()[1]) + len(held)
        file.write(f"SPECIALNETS {count} ;\n")
        file.writelines(design.lines[special_first + 1:special_last])
        for name in held:
            file.write(special_text(name, design.nets[name], lef, rules))
        file.writelines(design.lines[special_last:first])
        routed = [name for name in changed if name not in new_nets]
        file.write(f"NETS {len(routed)} ;\n")
        for name in routed:
            if name in pruned:
                head = "".join(design.nets[name]).split("+ ROUTED", 1)[0].rstrip()
                wiring = wiring_text(pruned[name])
                file.write(head + ("\n" + wiring if wiring else "") + " ;\n")
            else:
                file.writelines(design.nets[name])
        file.writelines(design.lines[last:])

    with open(args.changed, "w") as file:
        for name in changed:
            file.write(name + "\n")
    print(f"eco_splice: {len(changed)} changed nets ({len(new_nets)} new), {len(held)} held as special wiring, "
          f"via3 blocked in {len(blockages)} rectangles around the patch")
    for line in report:
        print(f"eco_splice: pruned {line}")


# ==================================================================
# splice of the routed nets
# ==================================================================

def splice(args):
    design = Def(args.defin)
    routed = Def(args.routed)
    lef = Lef(args.lef)
    rules = nondefault_rules(design)
    with open(args.changed) as file:
        changed = [line.strip() for line in file if line.strip()]
    scratch = Def(args.scratch)
    components = design.components()

    # Changed nets gain wire on met1 to met3 alone, and no cell
    for name in changed:
        if name not in routed.nets:
            fail(f"routed DEF lacks net {name}")
        before, rule = parse_wiring(scratch.nets[name], lef) if name in scratch.nets else ([], None)
        after, _ = parse_wiring(routed.nets[name], lef)
        widths = rules.get(rule, {})
        # The router may move the old wire of a changed net on met1 to
        # met3 to reach a pin beside it; on via3 and up it may not.
        missing = covered_missing(before, after, lef, widths)
        layers = sorted({element.get("layer") or element["cut"] for element in missing}, key=LAYER_ORDER.index)
        if UPPER & set(layers):
            fail(f"the router moved wire of {name} on {' '.join(layers)}")
        if missing:
            print(f"eco_splice: {name} lost {len(missing)} of its old shapes on {' '.join(layers)}")
        old_vias = {(element["name"], element["point"]) for element in before if element["kind"] == "via"}
        for element in after:
            if element["kind"] == "via":
                if element["top"] not in ("met1", "met2", "met3") and (element["name"], element["point"]) not in old_vias:
                    fail(f"net {name} gained via {element['name']} at {element['point']}")
            elif element["layer"] not in ("li1", "met1", "met2", "met3") and covered_missing([element], before, lef, widths):
                fail(f"net {name} gained wire on {element['layer']}")
        for instance, pin in net_pins(routed.nets[name]):
            if instance != "PIN" and instance not in components:
                fail(f"net {name} reaches {instance}, a cell that release 2.0 lacks")

    first, last = design.sections["NETS"]
    names = list(design.names) + [name for name in changed if name not in design.nets]
    with open(args.output, "w") as file:
        file.writelines(design.lines[:first])
        file.write(f"NETS {len(names)} ;\n")
        for name in names:
            file.writelines(routed.nets[name] if name in changed else design.nets[name])
        file.writelines(design.lines[last:])
    print(f"eco_splice: {len(changed)} nets spliced into {args.output}")


def covered_missing(before, after, lef, widths):
    """Boxes and vias of the held wiring that the routed wiring lacks."""
    vias = {(element["name"], element["point"]) for element in after if element["kind"] == "via"}
    boxes = defaultdict(list)
    for element in after:
        for layer, box in element_boxes(element, lef, widths):
            boxes[layer].append(box)
    missing = []
    for element in before:
        if element["kind"] == "via":
            if (element["name"], element["point"]) not in vias:
                missing.append(element)
            continue
        for layer, box in element_boxes(element, lef, widths):
            if not any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3] for o in boxes[layer]):
                if not covered_by_union(box, boxes[layer]):
                    missing.append(element)
    return missing


def covered_by_union(box, others):
    """True if the boxes that overlap box cover it, by a sweep over x."""
    parts = [o for o in others if o[0] < box[2] and o[2] > box[0] and o[1] < box[3] and o[3] > box[1]]
    xs = sorted({box[0], box[2]} | {min(max(o[0], box[0]), box[2]) for o in parts} | {min(max(o[2], box[0]), box[2]) for o in parts})
    for left, right in zip(xs, xs[1:]):
        if left == right:
            continue
        spans = sorted((o[1], o[3]) for o in parts if o[0] <= left and o[2] >= right)
        reach = box[1]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < box[3]:
            return False
    return True


# ==================================================================
# command line
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("prepare")
    held.add_argument("--def", dest="defin", required=True)
    held.add_argument("--edits", required=True)
    held.add_argument("--lef", nargs="+", required=True)
    held.add_argument("--scratch", required=True)
    held.add_argument("--changed", required=True)
    merge = commands.add_parser("splice")
    merge.add_argument("--def", dest="defin", required=True)
    merge.add_argument("--scratch", required=True)
    merge.add_argument("--routed", required=True)
    merge.add_argument("--changed", required=True)
    merge.add_argument("--lef", nargs="+", required=True)
    merge.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
