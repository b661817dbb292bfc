#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_patch.py  functional patch of the routed database
# ------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import time
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 96                 # 64 patterns a word
UNIFORM_WORDS = 64         # the rest are biased towards 0 or 1
MATCH_MARGIN = 8           # fewest 0s and 1s of a signature that may be matched
REACH = 250000             # farthest driver that new logic reads, in DBU


class PatchError(Exception):
    pass


# ==================================================================
# Liberty functions and pin directions
# ==================================================================

def liberty_cells(paths):
    """Pin directions, output functions and kinds of each cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = {"name": match.group(1), "dir": {}, "func": {}, "kind": "logic"}
                    cells[cell["name"]] = cell
                    cell_depth = depth
                match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text) and cell["kind"] == "logic":
                        cell["kind"] = "sequential"
                    if text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "clock_gate"
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell["dir"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["func"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
    return directions


def compile_function(text):
    """Liberty function to a Python expression over numpy words."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!()&|^*+']|0|1", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = "(~%s)" % primary()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise PatchError("unbalanced function %s" % text)
        elif token == "0":
            value = "ZERO"
        elif token == "1":
            value = "ONE"
        else:
            value = "v['%s']" % token
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", ")", "^"):
            if peek() in ("&", "*"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, conjunction())
        return value

    def expression():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    result = expression()
    if peek() is not None:
        raise PatchError("unparsed function %s" % text)
    return result


# ==================================================================
# netlists
# ==================================================================

class Netlist:
    """Instances with pin to net maps, ports and drivers."""

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.places = {}
        self.inputs = []
        self.outputs = []
        self.port_net = {}


def read_connectivity(path):
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "I":
                netlist.masters[words[1]] = words[2]
                netlist.places[words[1]] = (int(words[3]), int(words[4]))
            elif words[0] == "P":
                netlist.pins[words[1]][words[2]] = words[3]
            elif words[0] == "T":
                (netlist.inputs if words[2] == "INPUT" else netlist.outputs).append(words[1])
                netlist.port_net[words[1]] = words[3]
    return netlist


def plain(name):
    """A name without escapes, as both netlists can be compared by."""
    return name.replace("\\", "").strip()


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;\[\]:]|\d+")
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        words = token.findall(statement)
        if not words:
            continue
        if words[0] in ("input", "output", "wire"):
            if words[0] == "wire":
                continue
            if words[1] == "[":
                high, low, name = int(words[2]), int(words[4]), words[6]
                bits = ["%s[%d]" % (name, index) for index in range(low, high + 1)]
            else:
                bits = [words[1]]
            (netlist.inputs if words[0] == "input" else netlist.outputs).extend(bits)
            for bit in bits:
                netlist.port_net[bit] = bit
            continue
        if words[0] in ("endmodule", "module", "assign"):
            if words[0] == "assign":
                raise PatchError("assign statements are not handled: %s" % statement.strip()[:80])
            continue
        master, name = words[0], plain(words[1])
        netlist.masters[name] = master
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            values = []
            concatenation = words[index] == "{"
            if concatenation:
                index += 1
                while words[index] != "}":
                    if words[index] != ",":
                        values.append(words[index])
                    index += 1
                index += 1
            elif words[index] != ")":
                values.append(words[index])
                index += 1
            index += 1
            if concatenation:
                for bit, value in enumerate(reversed(values)):
                    netlist.pins[name]["%s[%d]" % (pin, bit)] = plain(value)
            elif values:
                netlist.pins[name][pin] = plain(values[0])
    return netlist


# ==================================================================
# simulation
# ==================================================================

def random_words(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2 ** 63, size=(3, WORDS), dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, size=(3, WORDS), dtype=np.uint64)
    value = words[0].copy()
    # Biased words: each block leans towards 0 or 1 by the name's hash
    for block in range(UNIFORM_WORDS, WORDS, 8):
        lean = (seed >> (block // 8)) & 3
        part = slice(block, block + 8)
        if lean == 0:
            value[part] = words[0][part] & words[1][part]
        elif lean == 1:
            value[part] = words[0][part] | words[1][part]
        elif lean == 2:
            value[part] = words[0][part] & words[1][part] & words[2][part]
        else:
            value[part] = words[0][part] | words[1][part] | words[2][part]
    return value


class Design:
    """A netlist with its cell views, drivers, loads and cut points."""

    def __init__(self, netlist, cells, macros, constants):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.constants = constants
        self.build()

    def direction(self, inst, pin):
        master = self.netlist.masters[inst]
        if master in self.cells:
            base = pin.split("[")[0]
            return self.cells[master]["dir"].get(pin, self.cells[master]["dir"].get(base))
        base = pin.split("[")[0]
        macro = self.macros.get(master, {})
        return macro.get(pin, macro.get(base))

    def kind(self, inst):
        master = self.netlist.masters[inst]
        if master in self.cells:
            return self.cells[master]["kind"]
        return "macro"

    def build(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.cut = {}
        for port in netlist.inputs:
            self.cut[netlist.port_net[port]] = "port:" + port
        for inst, pins in netlist.pins.items():
            kind = self.kind(inst)
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1"):
                    continue
                direction = self.direction(inst, pin)
                if direction is None:
                    raise PatchError("no direction for %s/%s (%s)" % (inst, pin, netlist.masters[inst]))
                if direction == "output":
                    self.driver[net] = (inst, pin)
                    if kind in ("sequential", "clock_gate", "macro"):
                        self.cut[net] = "%s:%s/%s" % (kind, register_key(inst), pin)
                else:
                    self.loads[net].append((inst, pin))
        self.order = self.topological()

    def topological(self):
        state = {}
        order = []
        gates = [inst for inst in self.netlist.pins if self.kind(inst) == "logic"]
        for start in gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                inst, done = stack.pop()
                if done:
                    state[inst] = 2
                    order.append(inst)
                    continue
                if state.get(inst) == 2:
                    continue
                if state.get(inst) == 1:
                    continue
                state[inst] = 1
                stack.append((inst, True))
                for pin, net in self.netlist.pins[inst].items():
                    if self.direction(inst, pin) != "input" or net in self.cut:
                        continue
                    source = self.driver.get(net)
                    if source and self.kind(source[0]) == "logic":
                        if state.get(source[0]) == 1:
                            raise PatchError("combinational loop through %s" % source[0])
                        if state.get(source[0]) is None:
                            stack.append((source[0], False))
        return order

    def simulate(self, salt=""):
        values = {}
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        for net, name in self.cut.items():
            if name in self.constants:
                values[net] = one if self.constants[name] else zero
            else:
                values[net] = random_words(salt + name)
        self.evaluate(values, self.order, zero, one)
        return values

    def evaluate(self, values, order, zero, one, base=None):
        """Values of the outputs of `order` into `values`, reading `base` where
        `values` has none."""
        base = base if base is not None else {}
        for inst in order:
            master = self.netlist.masters[inst]
            pins = self.netlist.pins[inst]
            v = {}
            for pin, net in pins.items():
                if net == "1'b0":
                    v[pin] = zero
                elif net == "1'b1":
                    v[pin] = one
                elif self.direction(inst, pin) == "input":
                    word = values.get(net)
                    v[pin] = word if word is not None else base.get(net, zero)
            for pin, function in self.cells[master]["func"].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in COMPILED:
                    COMPILED[key] = eval("lambda v, ZERO, ONE: " + compile_function(function))
                values[pins[pin]] = COMPILED[key](v, zero, one)
        return values


COMPILED = {}
START = time.time()


def register_key(inst):
    """Register instances match by their name up to the cell-type suffix."""
    return plain(inst).split("$")[0]


# ==================================================================
# endpoints
# ==================================================================

FUNCTIONAL_PINS = {"sequential": ("D", "RESET_B", "SET_B", "DE"), "clock_gate": ("GATE",)}


def endpoints(design, ignored=()):
    """Every pin whose function the ECO must keep, by a name both designs share."""
    points = {}
    netlist = design.netlist
    for inst, pins in netlist.pins.items():
        kind = design.kind(inst)
        for pin, net in pins.items():
            if design.direction(inst, pin) != "input":
                continue
            if kind in FUNCTIONAL_PINS and pin in FUNCTIONAL_PINS[kind]:
                points["%s/%s" % (register_key(inst), pin)] = net
            elif kind == "macro":
                points["%s/%s" % (register_key(inst), pin)] = net
    for port in netlist.outputs:
        if not any(fnmatch.fnmatch(port, pattern) for pattern in ignored):
            points["port:" + port] = netlist.port_net[port]
    return points


def signature(values, net):
    if net == "1'b1":
        return ~np.zeros(WORDS, dtype=np.uint64)
    word = values.get(net)
    return word if word is not None else np.zeros(WORDS, dtype=np.uint64)


def ones(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def matchable(words):
    count = ones(words)
    return MATCH_MARGIN <= count <= WORDS * 64 - MATCH_MARGIN


# ==================================================================
# patch
# ==================================================================

class Patch:
    """New cells and nets on the routed netlist, built from the new one."""

    def __init__(self, old, new, old_values, new_values, prefix, anchor):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.prefix = prefix
        self.anchor = anchor
        self.created = {}
        self.created_flops = {}
        self.copy_of = {}
        self.new_nets = []
        self.net_of = {}
        self.counter = 0
        self.cut_net = {name: net for net, name in old.cut.items()}
        self.index_old(set())

    def index_old(self, dead):
        self.available = {}
        for net, words in self.old_values.items():
            if net in dead or not (net in self.old.driver or net in self.old.cut):
                continue
            if matchable(words):
                self.available.setdefault(words.tobytes(), []).append(net)

    def fresh_net(self):
        self.counter += 1
        name = "%s_net%d" % (self.prefix, self.counter)
        self.new_nets.append(name)
        return name

    def distance(self, net):
        source = self.old.driver.get(net)
        if not source:
            return 0
        x, y = self.old.netlist.places.get(source[0], self.anchor)
        return abs(x - self.anchor[0]) + abs(y - self.anchor[1])

    def build(self, net):
        """A net of the routed netlist that carries the new net's function."""
        if net in self.net_of:
            return self.net_of[net]
        if net in ("1'b0", "1'b1"):
            raise PatchError("a constant pin in the new logic")
        if net in self.new.cut:
            target = self.cut_net.get(self.new.cut[net])
            if target is None:
                raise PatchError("no counterpart of %s in the routed netlist" % self.new.cut[net])
            self.net_of[net] = target
            return target
        words = self.new_values.get(net)
        # A function that the routed netlist has only far away is built
        # again, since a long wire into the new logic costs more than a
        # small gate.
        if words is not None and matchable(words):
            candidates = self.available.get(words.tobytes(), [])
            same = [candidate for candidate in candidates if plain(candidate) == net]
            near = sorted((candidate for candidate in candidates if self.distance(candidate) <= REACH),
                          key=self.distance)
            if same or near:
                target = (same or near)[0]
                self.net_of[net] = target
                return target
        inst, pin = self.new.driver[net]
        master = self.new.netlist.masters[inst]
        if self.new.kind(inst) != "logic":
            raise PatchError("the new logic needs %s of %s, which is not logic" % (net, inst))
        output = self.fresh_net()
        self.net_of[net] = output

        # A cell with two outputs (full adder) is copied once
        if inst in self.copy_of:
            self.created[self.copy_of[inst]][1][pin] = output
            return output
        self.counter += 1
        unit = inst.split(".")[0] + "." if "." in inst else ""
        name = "%s%s_cell%d" % (unit, self.prefix, self.counter)
        self.copy_of[inst] = name
        pins = {pin: output}
        self.created[name] = (master, pins)
        for other, source in self.new.netlist.pins[inst].items():
            if self.new.direction(inst, other) == "input":
                pins[other] = self.build(source) if source not in ("1'b0", "1'b1") else source
        return output


def cone(design, net, stop):
    """Logic instances behind a net, up to cut points and the nets in stop."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in design.cut or current in stop:
            continue
        seen.add(current)
        source = design.driver.get(current)
        if not source or design.kind(source[0]) != "logic":
            continue
        found.append(source[0])
        for pin, other in design.netlist.pins[source[0]].items():
            if design.direction(source[0], pin) == "input":
                stack.append(other)
    return found


def fanout_order(design, net, rank):
    """Logic instances in front of a net, in evaluation order."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.loads.get(current, []):
            if design.kind(inst) != "logic" or inst in found:
                continue
            found.add(inst)
            for other, output in design.netlist.pins[inst].items():
                if design.direction(inst, other) == "output":
                    stack.append(output)
    return sorted(found, key=lambda inst: rank[inst])


def outputs_of(design, insts):
    nets = set()
    for inst in insts:
        for pin, net in design.netlist.pins[inst].items():
            if design.direction(inst, pin) == "output":
                nets.add(net)
    return nets


# ==================================================================
# rectification
# ==================================================================

def differing(old_points, new_points, old_values, new_values):
    changed = []
    for name, net in new_points.items():
        if name not in old_points:
            continue
        if not np.array_equal(signature(old_values, old_points[name]), signature(new_values, net)):
            changed.append(name)
    return changed


def rectify(patch, old_points, new_points, changed, log):
    """Nets of the routed netlist whose loads move to a new function.

    Each round takes the one replacement, of an old net by a net of the
    new netlist, that mends the most changed endpoints and breaks none.
    """
    old, new = patch.old, patch.new
    rank = {inst: index for index, inst in enumerate(old.order)}
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    new_words = {words.tobytes() for words in patch.new_values.values()}
    point_nets = defaultdict(list)
    for name in old_points:
        point_nets[old_points[name]].append(name)
    replacements = []
    while changed:
        changed_set = set(changed)
        suspects = set()
        for name in changed:
            suspects |= outputs_of(old, cone(old, old_points[name], set()))
        suspects = [net for net in suspects if patch.old_values[net].tobytes() not in new_words]
        offers = set()
        for name in changed:
            offers |= outputs_of(new, cone(new, new_points[name], set()))
        offers = [net for net in offers if patch.new_values[net].tobytes() not in patch.available]
        print("eco_patch: %.0f s, round with %d changed endpoints" % (time.time() - START, len(changed)), flush=True)
        log.append("round: %d changed endpoints, %d obsolete nets, %d new nets"
                   % (len(changed), len(suspects), len(offers)))
        print("eco_patch: %d obsolete nets, %d new nets" % (len(suspects), len(offers)), flush=True)
        best = None
        for suspect in sorted(suspects):
            order = fanout_order(old, suspect, rank)
            reached = set(point_nets.get(suspect, []))
            for net in outputs_of(old, order):
                reached.update(point_nets.get(net, []))
            targets = [name for name in reached if name in changed_set]
            if not targets:
                continue
            differences = [patch.old_values[old_points[name]] ^ signature(patch.new_values, new_points[name])
                           for name in targets]
            current = patch.old_values[suspect]
            for offer in sorted(offers):
                flip = current ^ patch.new_values[offer]
                if not flip.any():
                    continue
                if not any(not (difference & ~flip).any() for difference in differences):
                    continue
                overlay = {suspect: patch.new_values[offer]}
                old.evaluate(overlay, order, zero, one, patch.old_values)
                fixed = 0
                broken = 0
                for name in reached:
                    net = old_points[name]
                    word = overlay.get(net)
                    word = word if word is not None else signature(patch.old_values, net)
                    same = np.array_equal(word, signature(patch.new_values, new_points[name]))
                    if name in changed_set and same:
                        fixed += 1
                    elif name not in changed_set and not same:
                        broken += 1
                if broken or not fixed:
                    continue
                cost = len(cone(new, offer, set(patch.net_of)))
                score = (fixed, -cost)
                if best is None or score > best[0]:
                    best = (score, suspect, offer, overlay)
        if best is None:
            break
        (fixed, cost), suspect, offer, overlay = best
        log.append("replace %s by the new net %s: %d endpoints mended, about %d cells" % (suspect, offer, fixed,
                                                                                         -cost))
        replacements.append((suspect, offer))
        patch.old_values.update(overlay)
        changed = [name for name in changed
                   if not np.array_equal(signature(patch.old_values, old_points[name]),
                                         signature(patch.new_values, new_points[name]))]
    return replacements, changed


# ==================================================================
# main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist to the function of a new netlist")
    parser.add_argument("--routed", required=True, help="connectivity of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro views, for their pin directions")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0 in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that only the routed netlist drives")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    for name, cell in cells.items():
        if name.endswith("conb_1"):
            cell["func"] = {"HI": "1", "LO": "0"}
    macros = lef_directions(arguments.lef)
    constants = {"port:" + port: 0 for port in arguments.hold}
    old = Design(read_connectivity(arguments.routed), cells, macros, constants)
    new = Design(read_verilog(arguments.synthesized), cells, macros, constants)
    log = ["routed netlist: %d instances, synthesized netlist: %d" % (len(old.netlist.masters),
                                                                     len(new.netlist.masters))]

    print("eco_patch: %.0f s, netlists read" % (time.time() - START), flush=True)
    old_values = old.simulate()
    new_values = new.simulate()
    old_points = endpoints(old, arguments.ignore)
    new_points = endpoints(new, arguments.ignore)
    changed = differing(old_points, new_points, old_values, new_values)
    print("eco_patch: %.0f s, simulated, %d endpoints changed" % (time.time() - START, len(changed)), flush=True)
    added_points = sorted(set(new_points) - set(old_points))
    log.append("endpoints: %d compared, %d changed, %d only in the new netlist"
               % (len(new_points), len(changed), len(added_points)))
    for name in sorted(changed):
        log.append("  changed %s" % name)
    for name in added_points:
        log.append("  new %s" % name)

    old_registers = {register_key(inst): inst for inst in old.netlist.masters if old.kind(inst) == "sequential"}
    new_registers = {register_key(inst): inst for inst in new.netlist.masters if new.kind(inst) == "sequential"}
    added_registers = sorted(key for key in new_registers if key not in old_registers)
    dropped_registers = sorted(key for key in old_registers if key not in new_registers)
    if dropped_registers:
        raise PatchError("registers that the new RTL drops are not handled: %s" % ", ".join(dropped_registers))

    # Each new register takes its clock, reset and scan link from the
    # nearest register of the same clock and reset in the new netlist
    siblings = {}
    for key in added_registers:
        inst = new_registers[key]
        pins = new.netlist.pins[inst]
        prefix = key.rsplit(".", 1)[0]
        best = None
        for other_key, other in new_registers.items():
            if other_key in added_registers or other_key not in old_registers:
                continue
            other_pins = new.netlist.pins[other]
            if other_pins.get("CLK") != pins.get("CLK") or other_pins.get("RESET_B") != pins.get("RESET_B") \
                    or other_pins.get("SET_B") != pins.get("SET_B"):
                continue
            score = (other_key.rsplit(".", 1)[0] == prefix, other_key)
            if best is None or score > best[0]:
                best = (score, old_registers[other_key])
        if best is None:
            raise PatchError("no register shares the clock and reset of %s" % inst)
        siblings[inst] = best[1]
    anchor_insts = [siblings[inst] for inst in siblings] or \
        [old_registers[name.split("/")[0]] for name in changed if name.split("/")[0] in old_registers]
    places = [old.netlist.places[inst] for inst in anchor_insts if inst in old.netlist.places]
    anchor = (sum(x for x, _ in places) // max(len(places), 1), sum(y for _, y in places) // max(len(places), 1))

    patch = Patch(old, new, old_values, new_values, arguments.prefix, anchor)

    # New registers come first, so that the logic in front of them can read them
    for key in added_registers:
        inst = new_registers[key]
        for pin, net in new.netlist.pins[inst].items():
            if new.direction(inst, pin) == "output":
                q_net = patch.fresh_net()
                patch.net_of[net] = q_net
                patch.old_values[q_net] = new_values[net]
                patch.cut_net[new.cut[net]] = q_net
                patch.created_flops[inst] = (new.netlist.masters[inst], pin, q_net)
    patch.index_old(set())

    replacements, left = rectify(patch, old_points, new_points, changed, log)
    print("eco_patch: %.0f s, %d replacements, %d endpoints left" % (time.time() - START, len(replacements), len(left)),
          flush=True)

    # Nets in front of a replaced net would close a loop if the new logic read them
    rank = {inst: index for index, inst in enumerate(old.order)}
    dead = set()
    for suspect, _ in replacements:
        dead.add(suspect)
        dead |= outputs_of(old, fanout_order(old, suspect, rank))
    patch.index_old(dead)

    # Endpoints that no replacement mended take their whole new cone
    offers = {suspect: patch.build(offer) for suspect, offer in replacements}
    rewired = []
    for name in left:
        if name.startswith("port:"):
            raise PatchError("an output port changed: %s" % name)
        rewired.append((name, patch.build(new_points[name])))
        log.append("cone of %s copied" % name)
    flop_pins = {}
    for inst, (master, output_pin, q_net) in patch.created_flops.items():
        pins = {output_pin: q_net}
        for pin, net in new.netlist.pins[inst].items():
            if pin == "D":
                pins[pin] = patch.build(net)
        flop_pins[inst] = (master, pins, siblings[inst])

    # Dead logic of the routed netlist. New pins on old nets count as loads.
    loads = {net: list(items) for net, items in old.loads.items()}
    for inst, (master, pins) in patch.created.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((inst, pin))
    for inst, (master, pins, sibling) in flop_pins.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((inst, pin))
    for suspect, target in offers.items():
        loads.setdefault(target, []).extend(loads.get(suspect, []))
        loads[suspect] = []
    endpoint_insts = {}
    for name, target in rewired:
        key, pin = name.rsplit("/", 1)
        inst = old_registers.get(key, key)
        endpoint_insts[name] = inst
        net = old_points[name]
        loads[net] = [item for item in loads.get(net, []) if item != (inst, pin)]
        loads.setdefault(target, []).append((inst, pin))
    port_nets = set(old.netlist.port_net.values())
    removed = []
    queue = list(offers) + [old_points[name] for name, _ in rewired]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen or net in port_nets:
            continue
        real = [item for item in loads.get(net, []) if not old.netlist.masters.get(item[0], "").endswith("diode_2")]
        if real:
            continue
        seen.add(net)
        removed.extend(item[0] for item in loads.get(net, []))
        source = old.driver.get(net)
        if not source or old.kind(source[0]) != "logic":
            continue
        inst = source[0]
        busy = False
        for pin, other in old.netlist.pins[inst].items():
            if old.direction(inst, pin) == "output" and other != net:
                if [item for item in loads.get(other, []) if not old.netlist.masters[item[0]].endswith("diode_2")]:
                    busy = True
        if busy:
            continue
        removed.append(inst)
        for pin, other in old.netlist.pins[inst].items():
            if old.direction(inst, pin) == "input":
                loads[other] = [item for item in loads.get(other, []) if item[0] != inst]
                queue.append(other)
    removed = sorted(set(removed))

    # Check: the patched netlist against the new one on fresh patterns
    patched = Netlist()
    patched.masters = dict(old.netlist.masters)
    patched.pins = {inst: dict(pins) for inst, pins in old.netlist.pins.items()}
    patched.inputs = old.netlist.inputs
    patched.outputs = old.netlist.outputs
    patched.port_net = old.netlist.port_net
    for suspect, target in offers.items():
        for inst, pin in old.loads.get(suspect, []):
            patched.pins[inst][pin] = target
    for name, target in rewired:
        patched.pins[endpoint_insts[name]][name.rsplit("/", 1)[1]] = target
    for inst in removed:
        del patched.masters[inst]
        del patched.pins[inst]
    for inst, (master, pins) in patch.created.items():
        patched.masters[inst] = master
        patched.pins[inst] = dict(pins)
    for inst, (master, pins, sibling) in flop_pins.items():
        patched.masters[inst] = master
        patched.pins[inst] = dict(pins)
        for pin in ("CLK", "RESET_B", "SET_B"):
            if pin in old.netlist.pins[sibling]:
                patched.pins[inst][pin] = old.netlist.pins[sibling][pin]
    checked = Design(patched, cells, macros, constants)
    check_points = endpoints(checked, arguments.ignore)
    misses = differing(check_points, new_points, checked.simulate(salt="check"), new.simulate(salt="check"))
    misses += [name for name in new_points if name not in check_points]
    log.append("check on fresh patterns: %d endpoints compared, %d differ" % (len(new_points), len(misses)))
    for name in misses:
        log.append("  differs %s" % name)

    log.append("cells added %d (%d registers), cells removed %d"
               % (len(patch.created) + len(flop_pins), len(flop_pins), len(removed)))
    for inst in removed:
        log.append("  removed %s %s" % (inst, old.netlist.masters[inst]))
    write_tcl(arguments.tcl, patch, flop_pins, offers, rewired, endpoint_insts, removed)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(log) + "\n")
    print("\n".join(line for line in log if not line.startswith("  ")))
    if misses:
        raise PatchError("the patched netlist differs from the new one at %d endpoints" % len(misses))


def write_tcl(path, patch, flop_pins, offers, rewired, endpoint_insts, removed):
    lines = ["# generated by flow/eco_patch.py", ""]
    lines.append("# nets")
    for net in patch.new_nets:
        lines.append("eco_net {%s}" % net)
    lines.append("")
    lines.append("# registers, each beside the register that lends it clock, reset and scan link")
    for inst, (master, pins, sibling) in flop_pins.items():
        lines.append("eco_register {%s} %s {%s}" % (inst, master, sibling))
        for pin, net in sorted(pins.items()):
            lines.append("eco_connect {%s} %s {%s}" % (inst, pin, net))
    lines.append("")
    lines.append("# logic")
    for inst, (master, pins) in patch.created.items():
        lines.append("eco_cell {%s} %s" % (inst, master))
        for pin, net in sorted(pins.items()):
            lines.append("eco_connect {%s} %s {%s}" % (inst, pin, net))
    lines.append("")
    lines.append("# loads moved to the new logic")
    for suspect, target in offers.items():
        lines.append("eco_move_loads {%s} {%s}" % (suspect, target))
    for name, target in rewired:
        lines.append("eco_reconnect {%s} %s {%s}" % (endpoint_insts[name], name.rsplit("/", 1)[1], target))
    lines.append("")
    lines.append("# dead logic")
    for inst in removed:
        lines.append("eco_remove {%s}" % inst)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print("eco_patch: %s" % error, file=sys.stderr)
        sys.exit(1)
