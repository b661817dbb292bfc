#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_files.py  readers of the hand-off abstract and Liberty
# ------------------------------------------------------------------

import re


class LefError(Exception):
    pass


# ==================================================================
# reader
# ==================================================================

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


class Abstract:
    def __init__(self):
        self.macro = None
        self.width = None
        self.height = None
        self.origin = None
        self.pins = {}
        self.obstructions = []
        self.header = []
        self.body = []


def read_lef(path):
    abstract = Abstract()
    pin = None
    section = "header"
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if section == "header":
                if words[:1] == ["MACRO"]:
                    abstract.macro = words[1]
                    section = "macro"
                else:
                    abstract.header.append(line)
                    continue
            if section in ("macro", "pin"):
                abstract.body.append(line)
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if section == "macro":
                if keyword == "SIZE":
                    abstract.width = float(words[1])
                    abstract.height = float(words[3])
                elif keyword == "FOREIGN":
                    abstract.origin = (float(words[2]), float(words[3])) if len(words) > 4 else (0.0, 0.0)
                elif keyword == "PIN":
                    pin = Pin(words[1])
                    abstract.pins[pin.name] = pin
                    section = "pin"
                elif keyword == "OBS":
                    abstract.body.pop()
                    section = "obs"
                elif keyword == "END" and words[1:2] == [abstract.macro]:
                    abstract.body.pop()
                    section = "done"
                elif keyword not in ("CLASS", "MACRO", "SYMMETRY", "SITE", "ORIGIN", "PROPERTY"):
                    raise LefError(f"{path}:{number}: unexpected '{keyword}' in the macro")
            elif section == "pin":
                if keyword == "DIRECTION":
                    pin.direction = words[1]
                elif keyword == "USE":
                    pin.use = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    pin.shapes.append((layer, rectangle(words, path, number)))
                elif keyword == "END" and words[1:2] == [pin.name]:
                    section = "macro"
                elif keyword not in ("PORT", "END", "SHAPE", "CLASS") and not keyword.startswith("ANTENNA"):
                    raise LefError(f"{path}:{number}: unexpected '{keyword}' in pin {pin.name}")
            elif section == "obs":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    abstract.obstructions.append((layer, rectangle(words, path, number)))
                elif keyword == "END":
                    section = "macro"
                else:
                    raise LefError(f"{path}:{number}: unexpected '{keyword}' in the obstructions")
    if abstract.macro is None or abstract.width is None:
        raise LefError(f"{path}: no macro with a size")
    if section != "done":
        raise LefError(f"{path}: the macro {abstract.macro} does not end")
    return abstract


def rectangle(words, path, number):
    try:
        values = [float(word) for word in words[1:5]]
    except ValueError:
        raise LefError(f"{path}:{number}: a RECT that is not four numbers")
    if len(values) != 4 or words[5:6] != [";"]:
        raise LefError(f"{path}:{number}: a RECT that is not four numbers")
    x0, y0, x1, y1 = values
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ==================================================================
# geometry
# ==================================================================

def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(area, holes):
    """Rectangles that cover area less the holes, merged along x and then y."""
    holes = [clip(hole, area) for hole in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    xs = sorted({area[0], area[2]} | {x for hole in holes for x in (hole[0], hole[2])})
    ys = sorted({area[1], area[3]} | {y for hole in holes for y in (hole[1], hole[3])})
    bands = []
    for y0, y1 in zip(ys, ys[1:]):
        pieces = []
        for x0, x1 in zip(xs, xs[1:]):
            cell = (x0, y0, x1, y1)
            if any(overlaps(cell, hole) for hole in holes):
                continue
            if pieces and pieces[-1][1] == x0:
                pieces[-1] = (pieces[-1][0], x1)
            else:
                pieces.append((x0, x1))
        bands.append((y0, y1, pieces))
    merged = []
    open_pieces = {}
    for y0, y1, pieces in bands:
        still_open = {}
        for piece in pieces:
            if piece in open_pieces:
                still_open[piece] = open_pieces.pop(piece)
            else:
                still_open[piece] = y0
        for (x0, x1), start in open_pieces.items():
            merged.append((x0, start, x1, y0))
        open_pieces = still_open
    for (x0, x1), start in open_pieces.items():
        merged.append((x0, start, x1, area[3]))
    return sorted(merged, key=lambda box: (box[1], box[0]))


def clip(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def covers(boxes, area):
    """True when the union of boxes covers area."""
    inside = [clip(box, area) for box in boxes]
    inside = [box for box in inside if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({area[0], area[2]} | {x for box in inside for x in (box[0], box[2])})
    ys = sorted({area[1], area[3]} | {y for box in inside for y in (box[1], box[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in inside):
                return False
    return True




# ==================================================================
# Liberty
# ==================================================================

class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.values = []
        self.indices = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE     = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
COMPLEX    = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    pending = ""
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            line = re.sub(r"/\*.*?\*/", "", line).rstrip()
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            line, pending = pending + line, ""
            if not line.strip():
                continue
            match = GROUP_OPEN.match(line)
            if match:
                group = Group(match.group(1), match.group(2))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            if line.strip() == "}":
                if len(stack) == 1:
                    raise LibertyError(f"{path}:{number}: a brace closes nothing")
                stack.pop()
                continue
            match = SIMPLE.match(line)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip()
                continue
            match = COMPLEX.match(line)
            if match:
                if match.group(1) in ("values", "index_1", "index_2"):
                    numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", match.group(2).replace('"', " "))]
                    if match.group(1) == "values":
                        stack[-1].values = numbers
                    else:
                        stack[-1].indices[match.group(1)] = numbers
                continue
            raise LibertyError(f"{path}:{number}: unread line: {line.strip()[:60]}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} libraries, one expected")
    return libraries[0]


def cell_pins(library, cell_name):
    """Pins of a cell by name, bus members included."""
    cells = [cell for cell in library.find("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{library.name}: no cell {cell_name}")
    pins = {}
    for group in cells[0].children:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                member.attributes.setdefault("direction", group.attributes.get("direction", ""))
                pins[member.name] = member
    return pins


def arcs(pin):
    """(related pin, timing type, table) of each table of a pin."""
    found = []
    for timing in pin.find("timing"):
        related = timing.attributes.get("related_pin", "")
        kind = timing.attributes.get("timing_type", "combinational")
        for table in timing.children:
            if table.values:
                found.append((related, kind, table))
    return found


def table_axes(library, table):
    """{variable: index} of a table, from its own indices or its template."""
    axes = {}
    templates = {group.name: group for group in library.find("lu_table_template")}
    template = templates.get(table.name)
    for number in ("1", "2"):
        index = table.indices.get("index_" + number) or (template.indices.get("index_" + number) if template else None)
        variable = template.attributes.get("variable_" + number) if template else None
        if index and variable:
            axes[variable] = index
    return axes


def lookup(library, table, **point):
    """Value of a one- or two-axis table at point, interpolated linearly
    and held at the table's edges."""
    axes = table_axes(library, table)
    names = list(axes)
    if len(table.values) == 1:
        return table.values[0]
    if not names or len(names) > 2:
        raise LibertyError(f"table {table.kind} has no usable axes")

    def position(name):
        index = axes[name]
        value = min(max(point.get(name, index[0]), index[0]), index[-1])
        for low in range(len(index) - 1):
            if index[low] <= value <= index[low + 1]:
                span = index[low + 1] - index[low]
                return low, (value - index[low]) / span if span else 0.0
        return 0, 0.0

    if len(names) == 1:
        low, share = position(names[0])
        high = min(low + 1, len(table.values) - 1)
        return table.values[low] * (1 - share) + table.values[high] * share
    row, row_share = position(names[0])
    column, column_share = position(names[1])
    width = len(axes[names[1]])
    if len(table.values) != width * len(axes[names[0]]):
        raise LibertyError(f"table {table.kind} does not match its axes")

    def at(i, j):
        return table.values[min(i, len(axes[names[0]]) - 1) * width + min(j, width - 1)]

    top = at(row, column) * (1 - column_share) + at(row, column + 1) * column_share
    bottom = at(row + 1, column) * (1 - column_share) + at(row + 1, column + 1) * column_share
    return top * (1 - row_share) + bottom * row_share
