#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  floorplan and scan targets of the placed block
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# ==================================================================
# targets of the specification's floorplan section
# ==================================================================

# The die, the utilization and the hub cluster's size come from the
# make rules, so that the check follows the outline of the release.
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
DIE_TOLERANCE = 0.005
ROW_HEIGHT = 2.72
MACRO_GAP = 60.0
ROW_MIN = 14.0
CLOCK_CHANNEL = (95.0, 115.0)
CLOCK_PIN_REACH = 150.0
EDGE_REACH = 40.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYERS = ["met1", "met4", "met5"]

# Role, instance pattern, orientation (DEF name) and the core edges
# that the macro stands against.
MACROS = [
    ("capture buffer 0", r"u_capture_buffer0\.", "S",  "west"),
    ("capture buffer 1", r"u_capture_buffer1\.", "FN", "west north"),
    ("LLR store",        r"u_llr_store\.",       "FS", "south"),
    ("survivor 0",       r"u_survivor0\.",       "N",  "north"),
    ("survivor 1",       r"u_survivor1\.",       "N",  "north"),
    ("telegram store",   r"u_telegram_store\.",  "FS", "east south"),
]

# Port groups by edge. The rest of the south group is every port that
# no other group takes.
PIN_SIDES = [
    ("west",  r"fe_.*|clk_fe|rst_fe_n"),
    ("east",  r"host_.*|clk_host|rst_host_n"),
    ("north", r"mcu_.*"),
    ("south", r"clk_core|rst_core_n|test_mode|scan_en|scan_in\[\d\]|scan_out\[\d\]"),
]

# Scan chains by clock port
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_fe", "clk_host"]
SYNC_FIRST_STAGE = re.compile(r"\.stage1(\\\[\d+\\\])?\$")

# Spare groups: cells of each group by kind, from the instance name
# spare_g<group>_<kind>_<index>, and the coverage of the rows
SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_CELLS = {
    "inv":   ("sky130_fd_sc_hd__inv_2",   2),
    "nand2": ("sky130_fd_sc_hd__nand2_2", 2),
    "nor2":  ("sky130_fd_sc_hd__nor2_2",  2),
    "a21oi": ("sky130_fd_sc_hd__a21oi_1", 1),
    "o21ai": ("sky130_fd_sc_hd__o21ai_1", 1),
    "mux2":  ("sky130_fd_sc_hd__mux2_2",  1),
    "buf":   ("sky130_fd_sc_hd__buf_2",   1),
    "dfrtp": ("sky130_fd_sc_hd__dfrtp_1", 1),
    "conb":  ("sky130_fd_sc_hd__conb_1",  1),
}
SPARE_PITCH = 140.0
SPARE_GRID_SHARE = 0.9
SPARE_REACH = 110.0
SPARE_SAMPLE = 20.0
UNITS = ["u_frontend", "u_capture", "u_correlator", "u_detector", "u_decoder", "u_transmit", "u_control",
         "u_host_bridge"]
UNIT_RADIUS = 70.0

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIDE_FLIP = {
    "N":  {},
    "S":  {"west": "east", "east": "west", "south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south"},
}

failures = []


def fail(group, text):
    failures.append((group, text))
    print(f"FAIL  {group:10s} {text}")


def info(group, text):
    print(f"      {group:10s} {text}")


# ==================================================================
# LEF
# ==================================================================

def read_lef(path, macros):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rect": None}
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT" and macros[name]["pins"][pin]["rect"] is None:
                macros[name]["pins"][pin]["rect"] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# ==================================================================
# DEF
# ==================================================================

def read_def(path):
    design = {
        "die": None, "units": 1000.0, "rows": [], "components": {}, "pins": {},
        "nets": {}, "net_layers": defaultdict(set), "special_layers": defaultdict(set),
        "regions": {}, "groups": {},
    }
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = [number / design["units"] for number in numbers[:4]]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    units = design["units"]
                    design["rows"].append((x / units, y / units, (x + count * step) / units))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    units = design["units"]
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / units
                component["y"] = float(words[index + 3]) / units
                component["orient"] = words[index + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None, "boxes": []}
        shapes = []
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                shapes.append([words[index + 1]] + [float(words[index + offset]) / units for offset in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED"):
                x = float(words[index + 2]) / units
                y = float(words[index + 3]) / units
                if pin["x"] is None:
                    pin["x"], pin["y"] = x, y
                pin["boxes"] += [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes]
                shapes = []
        design["pins"][name] = pin
    elif section == "NETS":
        design["nets"][name] = [(words[index + 1], words[index + 2])
                                for index, word in enumerate(words) if word == "("
                                and index + 3 < len(words) and words[index + 3] == ")"]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["net_layers"][name].add(words[index + 1])
    elif section == "REGIONS":
        numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        design["regions"][name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
    elif section == "GROUPS":
        members = []
        for word in words[2:]:
            if word in ("+", ";"):
                break
            members.append(word)
        design["groups"][name] = members
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["special_layers"][name].add(words[index + 1])


# ==================================================================
# netlist view
# ==================================================================

class Netlist:
    def __init__(self, design, cells):
        self.components = design["components"]
        self.cells = cells
        self.pin_net = {}
        self.net_driver = {}
        self.net_sinks = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        self.net_sinks[net].append(("PIN", pin))
                    else:
                        self.net_driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.net_driver[net] = (inst, pin)
                else:
                    self.net_sinks[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        return self.cells.get(self.master(inst), {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")

    def is_flop(self, inst):
        return re.match(r"sky130_fd_sc_hd__sdf", self.master(inst)) is not None and not is_spare(inst)

    def is_spare_flop(self, inst):
        return is_spare(inst) and re.match(r"sky130_fd_sc_hd__s?df", self.master(inst)) is not None

    def through_input(self, inst):
        # buffers, inverters and clock gates pass a signal from one input
        master = self.master(inst)
        if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|inv|clkinv|bufinv)", master):
            return "A"
        if re.match(r"sky130_fd_sc_hd__sdlclkp", master):
            return "CLK"
        return None

    def source(self, net, depth=64):
        # the port, flop or other cell behind buffers that drives a net
        for _ in range(depth):
            driver = self.net_driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            through = self.through_input(driver[0])
            if through is None or (driver[0], through) not in self.pin_net:
                return driver
            net = self.pin_net[(driver[0], through)]
        return None

    def loads(self, net, depth=64):
        # every sink behind buffers and inverters on a net
        found = []
        pending = [(net, 0)]
        while pending:
            net, level = pending.pop()
            for inst, pin in self.net_sinks.get(net, []):
                if inst != "PIN" and level < depth and self.through_input(inst) == pin and self.master(inst).find("sdlclkp") < 0:
                    for out_pin in self.cells[self.master(inst)]["pins"]:
                        if self.direction(inst, out_pin) == "OUTPUT" and (inst, out_pin) in self.pin_net:
                            pending.append((self.pin_net[(inst, out_pin)], level + 1))
                else:
                    found.append((inst, pin))
        return found

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        source = self.source(net) if net else None
        return source[1] if source and source[0] == "PIN" else None


def is_spare(inst):
    return SPARE_NAME.match(inst) is not None


# ==================================================================
# checks
# ==================================================================

def edge_of(die, x, y):
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side, distances[side]


def core_of(design):
    rows = design["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT]


def cell_area(design, cells):
    standard = 0.0
    blocks = 0.0
    for component in design["components"].values():
        width, height = cells[component["master"]]["size"]
        if component["master"].startswith("sky130_sram"):
            blocks += width * height
        else:
            standard += width * height
    return standard, blocks


def check_outline(floorplan, placed, cells, outline, target):
    die = placed["die"]
    core = core_of(floorplan)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    info("outline", f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        fail("outline", f"aspect {aspect:.3f}, target {ASPECT} within {ASPECT_TOLERANCE:.0%}")
    for stage, design in (("floorplan", floorplan), ("placed", placed)):
        stage_width = design["die"][2] - design["die"][0]
        stage_height = design["die"][3] - design["die"][1]
        if abs(stage_width - outline[0]) > DIE_TOLERANCE or abs(stage_height - outline[1]) > DIE_TOLERANCE:
            fail("outline", f"{stage} die {stage_width:.2f} x {stage_height:.2f} um, "
                 f"frozen at {outline[0]:.2f} x {outline[1]:.2f} um")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for stage, design in (("floorplan", floorplan), ("placed", placed)):
        standard, blocks = cell_area(design, cells)
        utilization = (standard + blocks) / core_area
        info("area", f"{stage}: cells {standard:.0f} um2, macros {blocks:.0f} um2, "
             f"core {core_area:.0f} um2, utilization {utilization:.1%}")
        if stage == "floorplan" and abs(utilization - target) > UTILIZATION_TOLERANCE:
            fail("area", f"floorplan utilization {utilization:.1%}, target {100 * target:g}% "
                 f"within {UTILIZATION_TOLERANCE:.0%}")
    return core


def macro_sides(cells, master):
    # the macro's own sides that carry port 0 pins
    width, height = cells[master]["size"]
    sides = set()
    for pin, data in cells[master]["pins"].items():
        if data["use"] in ("POWER", "GROUND") or data["rect"] is None:
            continue
        if not re.match(r"[a-z]+0(\[|$)", pin):
            continue
        x1, y1, x2, y2 = data["rect"]
        distances = {"west": x1, "south": y1, "east": width - x2, "north": height - y2}
        sides.add(min(distances, key=distances.get))
    return sides


def check_macros(design, cells, core):
    die = design["die"]
    placed = {}
    for role, pattern, orient, edges in MACROS:
        names = [name for name, component in design["components"].items()
                 if component["master"].startswith("sky130_sram") and re.search(pattern, name)]
        if len(names) != 1:
            fail("macros", f"{role}: {len(names)} instances match {pattern}")
            continue
        component = design["components"][names[0]]
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        placed[role] = box
        if component["orient"] != orient:
            fail("macros", f"{role} is {ORIENT_NAMES.get(component['orient'])}, "
                 f"the plan gives {ORIENT_NAMES[orient]}")

        gaps = {"west": box[0] - core[0], "south": box[1] - core[1],
                "east": core[2] - box[2], "north": core[3] - box[3]}
        for edge in edges.split():
            if gaps[edge] > EDGE_REACH:
                fail("macros", f"{role} stands {gaps[edge]:.1f} um from the core's {edge} edge")
        if role == "capture buffer 0" and not CLOCK_CHANNEL[0] <= gaps["south"] <= CLOCK_CHANNEL[1]:
            fail("keepout", f"capture buffer 0 leaves a {gaps['south']:.1f} um channel above the south edge, "
                 f"{CLOCK_CHANNEL[0]:.0f} to {CLOCK_CHANNEL[1]:.0f} um wanted")
        if role.startswith("survivor") and (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2:
            fail("macros", f"{role} lies west of the centre")

        # port 0 faces the logic, with room for a channel of cells
        flip = SIDE_FLIP.get(component["orient"], {})
        die_gaps = {"west": box[0] - die[0], "south": box[1] - die[1],
                    "east": die[2] - box[2], "north": die[3] - box[3]}
        for side in sorted(macro_sides(cells, component["master"])):
            side = flip.get(side, side)
            if die_gaps[side] < MACRO_GAP:
                fail("macros", f"{role} has port 0 pins on its {side} side, {die_gaps[side]:.1f} um from the die edge")
        info("macros", f"{role:17s} {ORIENT_NAMES.get(component['orient'], '?'):5s} "
             f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    return placed


def check_keepouts(design, placed, core):
    roles = sorted(placed)
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            a, b = placed[first], placed[second]
            gap_x = max(b[0] - a[2], a[0] - b[2], 0.0)
            gap_y = max(b[1] - a[3], a[1] - b[3], 0.0)
            if max(gap_x, gap_y) < MACRO_GAP:
                fail("keepout", f"{first} and {second} are {max(gap_x, gap_y):.1f} um apart")

    for x1, y, x2 in design["rows"]:
        if x2 - x1 < ROW_MIN - 1e-6:
            fail("keepout", f"row at y {y:.2f} from x {x1:.2f} is {x2 - x1:.2f} um wide")
        for role, box in placed.items():
            if x1 < box[2] and box[0] < x2 and y < box[3] and box[1] < y + ROW_HEIGHT:
                fail("keepout", f"row at y {y:.2f} runs under {role}")

    # a strip narrower than a tap's reach between a macro and the core edge has no rows
    for role, box in placed.items():
        strips = [
            ("west",  box[0] - core[0], (core[0], box[1], box[0], box[3])),
            ("east",  core[2] - box[2], (box[2], box[1], core[2], box[3])),
            ("south", box[1] - core[1], (box[0], core[1], box[2], box[1])),
            ("north", core[3] - box[3], (box[0], box[3], box[2], core[3])),
        ]
        for side, width, (sx1, sy1, sx2, sy2) in strips:
            if not 0 < width < ROW_MIN:
                continue
            for x1, y, x2 in design["rows"]:
                if x1 < sx2 and sx1 < x2 and y < sy2 - 1e-6 and sy1 < y + ROW_HEIGHT - 1e-6:
                    fail("keepout", f"row at y {y:.2f} in the {width:.1f} um strip {side} of {role}")
                    break


def check_pins(design):
    die = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            bad = [layer for layer in pin["layers"] if layer != "met5"]
            if bad:
                fail("pins", f"supply pin {name} on {', '.join(sorted(set(bad)))}")
            continue
        wanted = [side for side, pattern in PIN_SIDES if re.fullmatch(pattern, name)]
        if not wanted:
            fail("pins", f"{name} belongs to no edge group")
            continue
        if pin["x"] is None:
            fail("pins", f"{name} is not placed")
            continue
        side, distance = edge_of(die, pin["x"], pin["y"])
        if distance > 1.0 or side != wanted[0]:
            fail("pins", f"{name} is on the {side} edge, wanted {wanted[0]}")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                fail("layers", f"signal pin {name} on {layer}")
        if name == "clk_core" and pin["x"] - die[0] > CLOCK_PIN_REACH:
            fail("pins", f"clk_core is {pin['x'] - die[0]:.1f} um from the southwest corner")

    # supply pins on met5 at the east and west edges
    for net in ("VPWR", "VGND"):
        boxes = [box for name, pin in design["pins"].items() if pin["net"] == net for box in pin["boxes"]]
        west = sum(1 for layer, x1, y1, x2, y2 in boxes if layer == "met5" and x1 <= die[0] + 1.0)
        east = sum(1 for layer, x1, y1, x2, y2 in boxes if layer == "met5" and x2 >= die[2] - 1.0)
        if not west or not east:
            fail("pins", f"{net} has {west} met5 pins on the west edge and {east} on the east edge")
        else:
            info("pins", f"{net}: {west} met5 pins on the west edge, {east} on the east edge")


def check_layers(design, flow, limits):
    for net, layers in design["net_layers"].items():
        bad = layers - set(SIGNAL_LAYERS)
        if bad:
            fail("layers", f"signal net {net} routed on {', '.join(sorted(bad))}")
    for net, layers in design["special_layers"].items():
        if "met5" in layers and net not in ("VPWR", "VGND"):
            fail("layers", f"{net} uses met5, which only the grid may use")
    for net in ("VPWR", "VGND"):
        missing = set(SUPPLY_LAYERS) - design["special_layers"].get(net, set())
        if missing:
            fail("layers", f"the {net} grid has nothing on {', '.join(sorted(missing))}")

    setup = open(os.path.join(flow, "setup.tcl")).read()
    match = re.search(r"set\s+signal_layers\s+(met\d)-(met\d)", setup)
    if not match or [match[1], match[2]] != [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]]:
        fail("layers", f"flow settings give signal layers {match[0] if match else 'none'}, "
             f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]} wanted")
    for path in sorted(os.listdir(flow)):
        if not path.endswith(".tcl"):
            continue
        text = open(os.path.join(flow, path)).read()
        for low, high in re.findall(r"set_routing_layers[^\n]*-signal\s+\{?(met\d)-(met\d)", text):
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                fail("layers", f"{path} routes signals on {low} to {high}")
    pdn = open(os.path.join(flow, "pdn.tcl")).read()
    for layer in set(re.findall(r"add_pdn_(?:stripe|ring)[^\n]*-layers?\s+\{?(met\d)", pdn)):
        if layer not in SUPPLY_LAYERS:
            fail("layers", f"the grid uses {layer}")
    routing = limits.get("routing", {})
    if routing.get("top_layer") != SIGNAL_LAYERS[-1] or routing.get("top_supply_layer") != "met5":
        fail("layers", f"limits give top layers {routing.get('top_layer')} and {routing.get('top_supply_layer')}")
    info("layers", f"signals {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, grid on {', '.join(SUPPLY_LAYERS)}")


def check_settings(flow):
    text = open(os.path.join(flow, "floorplan.tcl")).read()
    settings = {
        "tie_strip":     (r"set\s+tie_strip\s+([\d.]+)", 21.76),
        "macro_gap":     (r"set\s+macro_gap\s+([\d.]+)", MACRO_GAP),
        "clock_channel": (r"set\s+clock_channel\s+([\d.]+)", 100.0),
        "row_min_width": (r"cut_rows[^\n]*-row_min_width\s+([\d.]+)", ROW_MIN),
    }
    for name, (pattern, target) in settings.items():
        match = re.search(pattern, text)
        if not match:
            fail("settings", f"floorplan script sets no {name}")
        elif abs(float(match[1]) - target) > 1e-9:
            fail("settings", f"floorplan script sets {name} {match[1]}, the plan gives {target}")
    # clk_core is named alone, or as the first pin of the south edge's
    # written order
    match = re.search(r"-pin_names\s+(\[get_ports clk_core\]|\[lindex \$bottom_pins 0\])\s+-region\s+bottom:([\d.]+)-([\d.]+)", text)
    if match and match[1].startswith("[lindex"):
        order_path = os.path.join(flow, "pin_order.tcl")
        order = re.search(r"set pin_order\(bottom\) \{\s*(\S+)", open(order_path).read()) if os.path.exists(order_path) else None
        if not order or order[1] != "clk_core":
            fail("settings", "the south edge's pin order does not begin with clk_core")
    if not match or float(match[3]) > CLOCK_PIN_REACH:
        fail("settings", "clk_core is not held within 150 um of the southwest corner")


def check_scan(design, cells):
    netlist = Netlist(design, cells)
    flops = {name for name in design["components"] if netlist.is_flop(name)}
    domain = {name: netlist.clock_port(name) for name in flops}
    chained = set()
    ends = []

    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        members = []
        while net is not None:
            # a spare flop on a chain is followed through, and fails
            loads = [(inst, pin) for inst, pin in netlist.loads(net)
                     if (inst == "PIN" and pin.startswith("scan_out")) or (inst in flops and pin == "SCD")
                     or (inst != "PIN" and netlist.is_spare_flop(inst) and pin in ("D", "SCD"))]
            if len(loads) != 1:
                fail("scan", f"chain {chain} forks or stops after {len(members)} flops: {loads[:3]}")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail("scan", f"chain {chain} ends at {pin}")
                break
            if inst in chained:
                fail("scan", f"chain {chain} loops back to {inst}")
                break
            if is_spare(inst):
                fail("scan", f"chain {chain} passes through the spare flop {inst}")
            else:
                members.append(inst)
            chained.add(inst)
            net = netlist.pin_net.get((inst, "Q")) or netlist.pin_net.get((inst, "Q_N"))

        clocks = sorted({str(domain[inst]) for inst in members})
        if not members:
            fail("scan", f"chain {chain} holds no flops")
            continue
        if clocks != [clock]:
            fail("scan", f"chain {chain} is clocked by {', '.join(clocks)}, {clock} wanted")
        last = members[-1]
        if SYNC_FIRST_STAGE.search(last):
            fail("scan", f"chain {chain} ends on the synchronizer stage {last}")
        else:
            source = netlist.source(netlist.pin_net.get((last, "D")))
            if source and source[0] in flops and domain.get(source[0]) != domain[last]:
                fail("scan", f"chain {chain} ends on {last}, which samples {domain.get(source[0])}")
        ends.append(len(members))
        info("scan", f"chain {chain}: {len(members)} flops on {', '.join(clocks)}, last {last}")

    missed = flops - chained
    if missed:
        fail("scan", f"{len(missed)} scan flops are on no chain, such as {sorted(missed)[0]}")
    unclocked = sorted(name for name in flops if domain[name] not in CHAIN_CLOCKS)
    if unclocked:
        fail("scan", f"{len(unclocked)} flops have no clock port, such as {unclocked[0]}")


def unit_of(name):
    unit = re.split(r"[./\\]", name.lstrip("\\"), maxsplit=1)[0]
    return unit if unit in UNITS else None


def spare_region(x, y, hub, unit_cells):
    # the hub fence, else the unit with most cells around the point,
    # else the unit of the nearest cell
    if hub and hub[0] <= x <= hub[2] and hub[1] <= y <= hub[3]:
        return "hub"
    column, row = int(x // UNIT_RADIUS), int(y // UNIT_RADIUS)
    counts = defaultdict(int)
    nearest = (float("inf"), "none")
    for reach in (1, 3, 6, 12):
        for near_column in range(column - reach, column + reach + 1):
            for near_row in range(row - reach, row + reach + 1):
                for cell_x, cell_y, unit in unit_cells.get((near_column, near_row), []):
                    distance = ((cell_x - x) ** 2 + (cell_y - y) ** 2) ** 0.5
                    if distance <= UNIT_RADIUS:
                        counts[unit] += 1
                    nearest = min(nearest, (distance, unit))
        if counts:
            return max(sorted(counts), key=counts.get)
        if nearest[1] != "none":
            return nearest[1]
    return "none"


def check_spares(design, cells, core, hub_groups, hub_cells):
    netlist = Netlist(design, cells)
    groups = defaultdict(list)
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match[1])].append((match[2], name, component))
    if not groups:
        fail("spares", "the placed block holds no spare cells (spare_g<group>_<kind>_<index>)")
        return

    # contents and ties
    centres = {}
    for group, members in sorted(groups.items()):
        kinds = defaultdict(int)
        tie_net = None
        for kind, name, component in members:
            kinds[kind] += 1
            wanted = SPARE_CELLS.get(kind, (None, 0))[0]
            if component["master"] != wanted:
                fail("spares", f"{name} is a {component['master']}, {wanted} wanted")
            if kind == "conb":
                tie_net = netlist.pin_net.get((name, "LO"))
        for kind, (master, count) in SPARE_CELLS.items():
            if kinds[kind] != count:
                fail("spares", f"group {group} has {kinds[kind]} {kind} cells, {count} wanted")
        for kind, name, component in members:
            for pin, data in cells[component["master"]]["pins"].items():
                if data["direction"] != "INPUT" or data["use"] in ("POWER", "GROUND"):
                    continue
                net = netlist.pin_net.get((name, pin))
                if tie_net is None or net != tie_net:
                    fail("spares", f"{name} {pin} is on {net}, not on the LO output of its group's tie cell")
        boxes = []
        for kind, name, component in members:
            if component["x"] is None:
                fail("spares", f"{name} is not placed")
                continue
            width, height = cells[component["master"]]["size"]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    # regions
    hub = design["regions"].get("hub", [None])[0]
    if hub is None:
        fail("spares", "the placed DEF has no hub region")
    unit_cells = defaultdict(list)
    for name, component in design["components"].items():
        unit = unit_of(name)
        if unit and component["x"] is not None:
            key = (int(component["x"] // UNIT_RADIUS), int(component["y"] // UNIT_RADIUS))
            unit_cells[key].append((component["x"], component["y"], unit))
    regions = defaultdict(int)
    quadrants = defaultdict(int)
    hub_members = set(design["groups"].get("hub", []))
    hub_kinds = defaultdict(int)
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    for group, (x, y) in sorted(centres.items()):
        region = spare_region(x, y, hub, unit_cells)
        regions[region] += 1
        quadrants[("north" if y >= middle_y else "south") + ("east" if x >= middle_x else "west")] += 1
        if region == "hub":
            outside = [name for kind, name, component in groups[group] if name not in hub_members]
            if outside:
                fail("spares", f"group {group} stands in the hub fence, but {outside[0]} is not in its group")
            for kind, name, component in groups[group]:
                hub_kinds[kind] += 1
    for region in sorted(regions, key=lambda region: (region != "hub", region)):
        info("spares", f"{region:14s} {regions[region]:4d} group{'' if regions[region] == 1 else 's'}")
    info("spares", "quadrants: " + ", ".join(f"{name} {quadrants[name]}"
                                              for name in ("northwest", "northeast", "southwest", "southeast")))
    info("spares", f"{len(centres)} groups, {sum(len(members) for members in groups.values())} cells")
    info("spares", "hub fence: " + ", ".join(f"{hub_kinds[kind]} {kind}" for kind in SPARE_CELLS))
    if regions["hub"] < hub_groups:
        fail("spares", f"{regions['hub']} groups in the hub fence, at least {hub_groups} wanted")
    for kind, count in hub_cells.items():
        if hub_kinds[kind] < count:
            fail("spares", f"{hub_kinds[kind]} {kind} cells in the hub fence, at least {count} wanted")

    # Nine tenths of a group per pitch square of rows is the least
    # count, which leaves room for grid points dropped on the macros.
    row_area = sum((x2 - x1) * ROW_HEIGHT for x1, y, x2 in design["rows"])
    groups_min = int(SPARE_GRID_SHARE * row_area / SPARE_PITCH ** 2)
    info("spares", f"rows {row_area:.0f} um2, at least {groups_min} groups on a {SPARE_PITCH:.0f} um pitch")
    if len(centres) < groups_min:
        fail("spares", f"{len(centres)} spare groups, at least {groups_min} wanted")

    # largest distance from a row point to the nearest group
    points = list(centres.values())
    farthest = (0.0, None)
    for x1, y, x2 in design["rows"]:
        samples = [x1 + step * SPARE_SAMPLE for step in range(int((x2 - x1) // SPARE_SAMPLE) + 1)] + [x2]
        middle = y + ROW_HEIGHT / 2
        for x in samples:
            distance = min(((x - group_x) ** 2 + (middle - group_y) ** 2) ** 0.5 for group_x, group_y in points)
            if distance > farthest[0]:
                farthest = (distance, (x, middle))
    info("spares", f"farthest row point {farthest[0]:.1f} um from a group, at "
         f"({farthest[1][0]:.1f}, {farthest[1][1]:.1f}), rows sampled every {SPARE_SAMPLE:.0f} um")
    if farthest[0] > SPARE_REACH:
        fail("spares", f"row point ({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) is {farthest[0]:.1f} um "
             f"from the nearest group, at most {SPARE_REACH:.0f} um wanted")


# ==================================================================
# main
# ==================================================================

def cell_count(text):
    kind, _, count = text.partition("=")
    if kind not in SPARE_CELLS or not count.isdigit():
        raise argparse.ArgumentTypeError(f"'{text}' is not KIND=COUNT of a spare cell kind")
    return kind, int(count)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed block")
    parser.add_argument("--placed", default="build/place/fellhorn_mdm.def")
    parser.add_argument("--floorplan", default="build/floorplan/fellhorn_mdm.def")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", default="signoff/fellhorn_mdm.limits.toml")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--utilization", type=float, required=True, help="floorplan utilization in percent")
    parser.add_argument("--hub-groups", type=int, required=True, help="least spare groups in the hub fence")
    parser.add_argument("--hub-cells", nargs="+", type=cell_count, required=True, metavar="KIND=COUNT",
                        help="least spare cells of each kind in the hub fence")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    cells = {}
    read_lef(os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"), cells)
    for master in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
                   "sky130_sram_1kbyte_1rw1r_8x1024_8"):
        read_lef(os.path.join(kit, "sky130_sram_macros", "lef", master + ".lef"), cells)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    unknown = sorted({component["master"] for component in placed["components"].values()} - set(cells))
    if unknown:
        fail("cells", f"masters without a LEF view: {', '.join(unknown[:5])}")
        return 1

    check_settings(arguments.flow)
    core = check_outline(floorplan, placed, cells, arguments.die, arguments.utilization / 100.0)
    boxes = check_macros(placed, cells, core)
    check_keepouts(placed, boxes, core)
    check_pins(placed)
    check_layers(placed, arguments.flow, limits)
    check_scan(placed, cells)
    check_spares(placed, cells, core, arguments.hub_groups, dict(arguments.hub_cells))

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
