#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_spare.py  metal-only functional patch on the spare cells
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import time
from collections import defaultdict

import numpy as np

import eco_edits
import eco_patch as patch_tools
from eco_patch import PatchError, plain, register_key

EXTRA_WORDS = 16           # words of patterns around each counterexample
FLIP_SHIFT = 3             # a support bit of a counterexample flips in one pattern of 8
NODE_LIMIT = 4000000       # largest decision diagram before a proof counts as undecided
SEARCH_DEPTH = 4           # most gates on a chain that the search builds
SEARCH_BUDGET = 2000       # most search calls for one function
BEAM = 6                   # gates tried one level further down
CONTEXT_DEPTH = 4          # levels of the routed cones offered to the search
CONTEXT_LIMIT = 96         # most nets offered to the search
NEAR_LIMIT = 24            # routed nets next to the replaced net offered first
TWIN_LIMIT = 200           # nets of the new cone looked up in the routed netlist
RECTIFY_DEPTH = 6          # levels of a changed cone whose nets may take the new function
CANDIDATES = 10            # nets of a changed cone tried with the search
FANOUT_LIMIT = 3000        # largest cone in front of a net that may take a new function
ROUNDS = 10                # counterexample rounds before the patch is given up
DETECT_SALTS = ("", "detect", "again")   # pattern sets that look for changed endpoints
COPY_ROUND = 5             # round from which changed endpoints take the new netlist's functions

START = time.time()


def say(text):
    print("eco_spare: %3.0f s, %s" % (time.time() - START, text), flush=True)


# ==================================================================
# decision diagrams
# ==================================================================

class Undecided(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams over the cut points."""

    def __init__(self, limit=NODE_LIMIT):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.levels = {}
        self.names = []
        self.limit = limit

    def variable(self, name):
        if name not in self.levels:
            self.levels[name] = len(self.names)
            self.names.append(name)
        return self.make(self.levels[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) >= self.limit:
                raise Undecided("decision diagram over %d nodes" % self.limit)
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        level = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        parts = []
        for side in (1, 2):
            parts.append(self.ite(*(self.nodes[x][side] if self.nodes[x][0] == level else x for x in (f, g, h))))
        result = self.make(level, parts[0], parts[1])
        self.cache[key] = result
        return result

    def witness(self, f):
        """One assignment of the variables that makes f true."""
        if f == 0:
            return None
        values = {}
        while f != 1:
            level, low, high = self.nodes[f]
            if high != 0:
                values[self.names[level]] = 1
                f = high
            else:
                values[self.names[level]] = 0
                f = low
        return values


class Function:
    """A diagram with the operators that compiled Liberty functions use."""

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def __and__(self, other):
        return Function(self.diagrams, self.diagrams.ite(self.node, other.node, 0))

    def __or__(self, other):
        return Function(self.diagrams, self.diagrams.ite(self.node, 1, other.node))

    def __xor__(self, other):
        d = self.diagrams
        return Function(d, d.ite(self.node, d.ite(other.node, 0, 1), other.node))

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.ite(self.node, 0, 1))


def net_function(design, net, diagrams, memo):
    """Diagram of a net over the cut points, named as both designs share them."""
    key = (id(design), net)
    if key in memo:
        return memo[key]
    zero, one = Function(diagrams, 0), Function(diagrams, 1)
    if not hasattr(design, "rank"):
        design.rank = {inst: index for index, inst in enumerate(design.order)}
    insts = sorted(set(patch_tools.cone(design, net, set())), key=lambda inst: design.rank[inst])
    values = {}

    def value_of(other):
        if other == "1'b0":
            return zero
        if other == "1'b1":
            return one
        if (id(design), other) in memo:
            return memo[(id(design), other)]
        if other in values:
            return values[other]
        if other in design.cut:
            name = design.cut[other]
            if name in design.constants:
                result = one if design.constants[name] else zero
            else:
                result = Function(diagrams, diagrams.variable(name))
        elif other in design.driver:
            raise PatchError("net %s has a driver outside its cone" % other)
        else:
            result = Function(diagrams, diagrams.variable("open:" + other))
        values[other] = result
        return result

    for inst in insts:
        master = design.netlist.masters[inst]
        pins = design.netlist.pins[inst]
        inputs = {pin: value_of(other) for pin, other in pins.items() if design.direction(inst, pin) == "input"}
        for pin, function in design.cells[master]["func"].items():
            if pin not in pins:
                continue
            compiled = compiled_function(master, pin, function)
            values[pins[pin]] = compiled(inputs, zero, one)
    result = value_of(net)
    memo[key] = result
    return result


COMPILED = {}


def compiled_function(master, pin, function):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = eval("lambda v, ZERO, ONE: " + patch_tools.compile_function(function))
    return COMPILED[key]


def same_function(old, old_net, new, new_net, diagrams, memo):
    """None if equal, else an assignment of the cut points that tells them apart."""
    first = net_function(old, old_net, diagrams, memo)
    second = net_function(new, new_net, diagrams, memo)
    difference = (first ^ second).node
    if difference == 0:
        return None
    return diagrams.witness(difference)


# ==================================================================
# patterns
# ==================================================================

class Patterns:
    """Words of each cut point: the random ones and those around counterexamples."""

    def __init__(self):
        self.witnesses = []

    def words(self, name):
        base = eco_edits.pattern_words(name)
        extra = []
        for index, witness in enumerate(self.witnesses):
            seed = int.from_bytes(hashlib.sha256(("%d:%s" % (index, name)).encode()).digest()[:8], "little")
            generator = np.random.default_rng(seed)
            random = generator.integers(0, 2 ** 63, size=EXTRA_WORDS, dtype=np.uint64) * np.uint64(2) \
                + generator.integers(0, 2, size=EXTRA_WORDS, dtype=np.uint64)
            if name in witness:
                flips = ~np.zeros(EXTRA_WORDS, dtype=np.uint64)
                for _ in range(FLIP_SHIFT):
                    flips &= generator.integers(0, 2 ** 63, size=EXTRA_WORDS, dtype=np.uint64) * np.uint64(2) \
                        + generator.integers(0, 2, size=EXTRA_WORDS, dtype=np.uint64)
                held = ~np.zeros(EXTRA_WORDS, dtype=np.uint64) if witness[name] else np.zeros(EXTRA_WORDS,
                                                                                               dtype=np.uint64)
                random = held ^ flips
            extra.append(random)
        return np.concatenate([base] + extra) if extra else base

    def count(self):
        return len(eco_edits.pattern_words("count")) + EXTRA_WORDS * len(self.witnesses)


def simulate(design, patterns):
    return eco_edits.simulate(design, patterns.words)


# ==================================================================
# changed endpoints
# ==================================================================

def changed_endpoints(old, new, old_points, new_points, patterns, log):
    """Endpoints whose function differs on random and word-following patterns."""
    shared = [name for name in new_points if name in old_points]
    changed = set()
    for salt in DETECT_SALTS:
        words_of = (lambda name: eco_edits.pattern_words(name, salt)) if salt else patterns.words
        old_values = eco_edits.simulate(old, words_of)
        new_values = eco_edits.simulate(new, words_of)
        changed |= set(eco_edits.differing(old_points, new_points, old_values, new_values))
    log.append("endpoints: %d compared on %d sets of %d patterns, %d differ"
               % (len(shared), len(DETECT_SALTS), patterns.count() * 64, len(changed)))
    return sorted(changed)


# ==================================================================
# search over spare cell types
# ==================================================================

class Signals:
    """Nets that the search may read, with their words."""

    def __init__(self, size):
        self.names = []
        self.kinds = []
        self.notes = []
        self.rows = []
        self.index = {}
        self.size = size
        self.matrix = np.zeros((0, size), dtype=np.uint64)

    def add(self, name, words, kind, note=""):
        key = words.tobytes()
        if key in self.index or name in self.names:
            return
        self.index[key] = len(self.names)
        self.names.append(name)
        self.kinds.append(kind)
        self.notes.append(note)
        self.rows.append(words)

    def freeze(self):
        self.matrix = np.array(self.rows, dtype=np.uint64).reshape(len(self.rows), self.size)


class Search:
    """Smallest chain of spare gates that gives a target on its care set."""

    def __init__(self, signals):
        self.signals = signals
        self.matrix = signals.matrix
        self.calls = 0
        self.memo = {}

    def leaves(self, target, care):
        if not len(self.matrix):
            return []
        misses = ((self.matrix ^ target) & care).any(axis=1)
        return list(np.nonzero(~misses)[0])

    def run(self, target, care, depth=SEARCH_DEPTH):
        self.calls = 0
        self.memo = {}
        try:
            return self.find(target, care, depth)
        except Undecided:
            return None

    def find(self, target, care, depth):
        self.calls += 1
        if self.calls > SEARCH_BUDGET:
            raise Undecided("search budget")
        key = (target.tobytes(), care.tobytes(), depth)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        leaves = self.leaves(target, care)
        if leaves:
            result = ("leaf", int(leaves[0]))
        elif depth == 0:
            result = None
        else:
            result = self.expand(target, care, depth)
        self.memo[key] = result
        return result

    def expand(self, target, care, depth):
        """One gate on known nets where it suffices, else the closest few gates, one level down."""
        scored = []
        for gate, pins, (need, need_care, pin) in self.options(target, care):
            misses = (((self.matrix ^ need) & need_care) != 0).sum(axis=1)
            best = int(misses.min()) if len(misses) else self.matrix.shape[1]
            if best == 0:
                return (gate, dict(pins, **{pin: ("leaf", int(np.argmin(misses)))}))
            scored.append((best, len(scored), gate, pins, need, need_care, pin))
        if depth == 1:
            return None
        scored.sort(key=lambda item: item[:2])
        for best, order, gate, pins, need, need_care, pin in scored[:BEAM]:
            found = self.find(need, need_care, depth - 1)
            if found is not None:
                return (gate, dict(pins, **{pin: found}))
        return None

    def options(self, target, care):
        """Gates with all inputs but one on known nets, and the need of that input."""
        m = self.matrix
        n = len(m)
        yield ("inv", {}, (~target, care, "A"))
        # nand2: where the side input is 0 the target must be 1
        for i in np.nonzero(~((~m & care & ~target).any(axis=1)))[0]:
            yield ("nand2", {"A": ("leaf", int(i))}, (~target, care & m[i], "B"))
        for i in np.nonzero(~((m & care & target).any(axis=1)))[0]:
            yield ("nor2", {"A": ("leaf", int(i))}, (~target, care & ~m[i], "B"))
        for i in range(n):
            a = m[i]
            # mux2 with the select and one data input known
            bad = ((~a & care) & (m ^ target)).any(axis=1)
            for j in np.nonzero(~bad)[0]:
                yield ("mux2", {"S": ("leaf", i), "A0": ("leaf", int(j))}, (target, care & a, "A1"))
            bad = ((a & care) & (m ^ target)).any(axis=1)
            for j in np.nonzero(~bad)[0]:
                yield ("mux2", {"S": ("leaf", i), "A1": ("leaf", int(j))}, (target, care & ~a, "A0"))
            # a21oi and o21ai with the single input unknown
            products = m[i:] & a
            for offset in np.nonzero(~((products & care & target).any(axis=1)))[0]:
                j = i + int(offset)
                yield ("a21oi", {"A1": ("leaf", i), "A2": ("leaf", j)}, (~target, care & ~products[offset], "B1"))
            sums = m[i:] | a
            for offset in np.nonzero(~((~sums & care & ~target).any(axis=1)))[0]:
                j = i + int(offset)
                yield ("o21ai", {"A1": ("leaf", i), "A2": ("leaf", j)}, (~target, care & sums[offset], "B1"))
        for j in range(n):
            b = m[j]
            # a21oi with B1 known: B1 high needs a low target, and A1 low a high one
            if (b & care & target).any():
                continue
            bad = (~m & ~b & care & ~target).any(axis=1)
            for i in np.nonzero(~bad)[0]:
                yield ("a21oi", {"A1": ("leaf", int(i)), "B1": ("leaf", j)}, (~target, care & m[i] & ~b, "A2"))
        for j in range(n):
            b = m[j]
            # o21ai with B1 known: B1 low needs a high target, and A1 high a low one
            if (~b & care & ~target).any():
                continue
            bad = (m & b & care & target).any(axis=1)
            for i in np.nonzero(~bad)[0]:
                yield ("o21ai", {"A1": ("leaf", int(i)), "B1": ("leaf", j)}, (~target, care & b & ~m[i], "A2"))


def tree_cost(tree):
    if tree[0] == "leaf":
        return 0
    return 1 + sum(tree_cost(sub) for sub in tree[1].values())


# ==================================================================
# patch
# ==================================================================

class SparePatch:
    """Patch gates by spare type, each with input signals and one output net."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.flops = []
        self.nets = []
        self.moves = []
        self.support = {}
        self.counter = 0

    def fresh_net(self, label):
        self.counter += 1
        name = "%s_%s_%d" % (self.prefix, label, self.counter)
        self.nets.append(name)
        return name

    def materialize(self, tree, signals, label, values, size):
        """Gates of a search result. Returns the net of its root and its words."""
        if tree[0] == "leaf":
            return signals.names[tree[1]], signals.matrix[tree[1]]
        gate, pins = tree
        inputs = {}
        words = {}
        for pin, sub in pins.items():
            inputs[pin], words[pin] = self.materialize(sub, signals, label, values, size)
        output = self.fresh_net(label)
        self.gates.append({"type": gate, "inputs": inputs, "output": output})
        self.support[output] = set()
        for net in inputs.values():
            self.support[output] |= self.support.get(net, {net})
        result = gate_words(gate, words)
        values[output] = result
        return output, result


def gate_words(gate, words):
    if gate == "inv":
        return ~words["A"]
    if gate == "buf":
        return words["A"]
    if gate == "nand2":
        return ~(words["A"] & words["B"])
    if gate == "nor2":
        return ~(words["A"] | words["B"])
    if gate == "a21oi":
        return ~((words["A1"] & words["A2"]) | words["B1"])
    if gate == "o21ai":
        return ~((words["A1"] | words["A2"]) & words["B1"])
    if gate == "mux2":
        return (words["S"] & words["A1"]) | (~words["S"] & words["A0"])
    raise PatchError("no words for %s" % gate)


def cone_nets(design, net, depth):
    """Nets of a cone, nearest first, down to a number of levels."""
    found = []
    level = [net]
    seen = {net}
    for _ in range(depth):
        following = []
        for current in level:
            source = design.driver.get(current)
            if current in design.cut or not source or design.kind(source[0]) != "logic":
                continue
            for pin, other in design.netlist.pins[source[0]].items():
                if design.direction(source[0], pin) == "input" and other not in seen and other[0] != "1":
                    seen.add(other)
                    following.append(other)
                    found.append(other)
        level = following
    return found


class Builder:
    """Context nets, exact reuse and the search for each target function."""

    def __init__(self, old, new, old_values, new_values, size, patch, diagrams, memo, flop_nets):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.size = size
        self.patch = patch
        self.diagrams = diagrams
        self.memo = memo
        self.flop_nets = flop_nets
        self.confirmed = {}
        self.reused = {}
        self.touched = set()
        self.cut_net = {name: net for net, name in old.cut.items()}
        self.by_words = defaultdict(list)
        for net, words in old_values.items():
            if net in old.driver or net in old.cut:
                self.by_words[words.tobytes()].append(net)

    def exact(self, old_net, new_net):
        key = (old_net, new_net)
        if key not in self.confirmed:
            try:
                self.confirmed[key] = same_function(self.old, old_net, self.new, new_net, self.diagrams,
                                                    self.memo) is None
            except Undecided:
                self.confirmed[key] = False
        return self.confirmed[key]

    def boundary(self, new_nets):
        """Routed twins of the nets that feed the new logic: inputs of new-cone nets that
        have no twin, nearest to the endpoints first."""
        found = []
        seen = set()
        level = list(new_nets)
        while level and len(found) < TWIN_LIMIT:
            following = []
            for net in level:
                if net in seen:
                    continue
                seen.add(net)
                if net in self.new.cut or self.has_twin(net):
                    found.append(net)
                    continue
                source = self.new.driver.get(net)
                if not source:
                    continue
                for pin, other in self.new.netlist.pins[source[0]].items():
                    if self.new.direction(source[0], pin) == "input" and other[0] != "1":
                        following.append(other)
            level = following
        return found

    def has_twin(self, new_net):
        words = self.new_values.get(new_net)
        return words is not None and bool(self.by_words.get(words.tobytes()))

    def signals_for(self, old_nets, new_nets, exclude):
        """Signals for one target: new registers, patch nets, routed nets near the
        replaced net, and routed twins where the new logic starts."""
        signals = Signals(self.size)
        for name, (net, words) in self.flop_nets.items():
            signals.add(net, words, "flop", "new register %s" % name)
        for gate in self.patch.gates:
            if not (self.patch.support[gate["output"]] & exclude):
                signals.add(gate["output"], self.old_values[gate["output"]], "patch", "")
        usable = [net for net in old_nets if net not in exclude and net in self.old_values
                  and (net in self.old.driver or net in self.old.cut)]
        for net in usable[:NEAR_LIMIT]:
            signals.add(net, self.old_values[net], "routed", "routed cone")
        for net in self.boundary(new_nets):
            if len(signals.names) >= CONTEXT_LIMIT:
                break
            self.twin(net, signals, exclude)
        for net in usable[NEAR_LIMIT:]:
            if len(signals.names) >= CONTEXT_LIMIT:
                break
            signals.add(net, self.old_values[net], "routed", "routed cone")
        signals.freeze()
        return signals

    def twin(self, new_net, signals, exclude=()):
        """The routed net with exactly the function of a new net, if there is one."""
        if new_net in self.new.cut:
            name = self.new.cut[new_net]
            for flop, (net, words) in self.flop_nets.items():
                if name == "sequential:%s/Q" % flop:
                    return net
            old_net = self.cut_net.get(name)
            if old_net is not None and old_net not in exclude:
                signals.add(old_net, self.old_values[old_net], "routed", name.split(":", 1)[1])
            return old_net
        words = self.new_values.get(new_net)
        if words is None:
            return None
        for old_net in self.by_words.get(words.tobytes(), [])[:4]:
            if old_net not in exclude and old_net not in self.touched and self.exact(old_net, new_net):
                signals.add(old_net, words, "routed", "as %s of the new netlist" % new_net)
                self.reused[old_net] = new_net
                return old_net
        return None

    def build(self, new_net, old_nets, label):
        """A net of the patched design with the function of a new net."""
        target = self.new_values[new_net]
        care = ~np.zeros(self.size, dtype=np.uint64)
        signals = self.signals_for(old_nets, [new_net], set())
        index = signals.index.get(target.tobytes())
        if index is not None:
            return signals.names[index], 0
        tree = Search(signals).run(target, care)
        if tree is None:
            return self.decompose(new_net, old_nets, label)
        net, words = self.patch.materialize(tree, signals, label, self.old_values, self.size)
        return net, tree_cost(tree)

    def decompose(self, new_net, old_nets, label):
        """The new cell's own function over its inputs, each built first."""
        inst, output_pin = self.new.driver[new_net]
        master = self.new.netlist.masters[inst]
        inputs = {}
        cost = 0
        for pin, other in self.new.netlist.pins[inst].items():
            if self.new.direction(inst, pin) != "input":
                continue
            if other in ("1'b0", "1'b1"):
                raise PatchError("a constant input in the new logic at %s" % inst)
            inputs[pin], part = self.build(other, old_nets, label)
            cost += part
        signals = Signals(self.size)
        for pin, net in inputs.items():
            signals.add(net, self.old_values[net], "input", pin)
        signals.freeze()
        target = self.new_values[new_net]
        care = ~np.zeros(self.size, dtype=np.uint64)
        tree = Search(signals).run(target, care, SEARCH_DEPTH + 2)
        if tree is None:
            raise PatchError("no spare gates found for %s of %s" % (new_net, master))
        net, words = self.patch.materialize(tree, signals, label, self.old_values, self.size)
        return net, cost + tree_cost(tree)


IGNORED = ["scan_out*"]


# ==================================================================
# spare cells
# ==================================================================

def spare_cells(netlist, hub_groups):
    """Free spare cells by group and type, and the places of the groups."""
    groups = defaultdict(lambda: defaultdict(list))
    places = defaultdict(list)
    for inst, master in netlist.masters.items():
        match = re.fullmatch(r"(spare_g\d+)_(\w+?)_(\d+)", inst)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        places[group].append(netlist.places[inst])
        if kind == "conb":
            continue
        tie = group + "_lo"
        pins = netlist.pins[inst]
        outputs = [pin for pin in pins if pin in ("X", "Y", "Q", "Q_N")]
        if outputs or any(net != tie for net in pins.values()):
            continue
        groups[group][kind].append(inst)
    centres = {group: (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots))
               for group, spots in places.items()}
    return groups, centres


def read_hub_groups(def_path, region):
    """Spare groups with a cell in the named DEF group."""
    members = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("GROUPS"):
                inside = True
                continue
            if line.startswith("END GROUPS"):
                break
            if inside:
                members.extend(line.replace(";", " ").split())
    if not inside:
        raise PatchError("no GROUPS section in %s" % def_path)
    text = " ".join(members)
    found = re.search(r"-\s+%s\s+(.*?)(?=\s-\s|$)" % re.escape(region), text)
    if not found:
        raise PatchError("no group %s in %s" % (region, def_path))
    names = found.group(1).split()
    return sorted({re.match(r"(spare_g\d+)_", name).group(1) for name in names if name.startswith("spare_g")})


def bind(patch, old, spares, centres, hub_groups, anchor):
    """Each patch gate on a free spare of its type, near its nets, hub groups first."""
    net_places = defaultdict(list)
    for net, (inst, pin) in old.driver.items():
        if inst in old.netlist.places:
            net_places[net].append(old.netlist.places[inst])
    for net, loads in old.loads.items():
        for inst, pin in loads[:8]:
            if inst in old.netlist.places:
                net_places[net].append(old.netlist.places[inst])
    for inst, pin, net, target in patch.moves:
        if inst in old.netlist.places:
            net_places[target].append(old.netlist.places[inst])

    need = defaultdict(int)
    for gate in patch.gates:
        need[gate["type"]] += 1
    need["dfrtp"] += len(patch.flops)

    # Groups in order of distance, hub groups first, taken until each type suffices
    def distance(group):
        x, y = centres[group]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    order = sorted(hub_groups, key=distance) + sorted((g for g in spares if g not in hub_groups), key=distance)
    chosen = []
    have = defaultdict(int)
    for group in order:
        if all(have[kind] >= count for kind, count in need.items()):
            break
        if any(have[kind] < count and spares[group].get(kind) for kind, count in need.items()):
            chosen.append(group)
            for kind, insts in spares[group].items():
                have[kind] += len(insts)
    missing = [kind for kind, count in need.items() if have[kind] < count]
    if missing:
        raise PatchError("too few free spares of type %s" % ", ".join(missing))

    free = {kind: [inst for group in chosen for inst in spares[group].get(kind, [])] for kind in need}
    places = old.netlist.places

    def spot(nets):
        spots = [p for net in nets for p in net_places.get(net, [])]
        if not spots:
            return anchor
        return (sum(x for x, _ in spots) // len(spots), sum(y for _, y in spots) // len(spots))

    binding = {}
    # Registers first, then gates from the loads back, each at the middle of its known nets
    items = [("dfrtp", flop["output"], list(flop["inputs"].values()) + [flop["output"]], flop) for flop in patch.flops]
    items += [(gate["type"], gate["output"], list(gate["inputs"].values()) + [gate["output"]], gate)
              for gate in reversed(patch.gates)]
    for kind, output, nets, item in items:
        x, y = spot(nets)
        inst = min(free[kind], key=lambda name: abs(places[name][0] - x) + abs(places[name][1] - y))
        free[kind].remove(inst)
        binding[output] = inst
        item["inst"] = inst
        net_places[output].append(places[inst])
        for net in item["inputs"].values():
            net_places[net].append(places[inst])
    return chosen, binding


# ==================================================================
# main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Patch a routed netlist to a new function on its spare cells")
    parser.add_argument("--routed", required=True, help="connectivity of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the spare groups' region")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"])
    parser.add_argument("--region", default="hub")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    IGNORED[:] = arguments.ignore

    cells, macros = eco_edits.load_views(arguments.liberty, arguments.lef)
    constants = {"port:" + port: 0 for port in arguments.hold}
    old_netlist = patch_tools.read_connectivity(arguments.routed)
    old = patch_tools.Design(old_netlist, cells, macros, constants)
    new = patch_tools.Design(patch_tools.read_verilog(arguments.synthesized), cells, macros, constants)
    say("netlists read: routed %d instances, synthesized %d" % (len(old.netlist.masters), len(new.netlist.masters)))
    log = []

    # Changed endpoints
    diagrams = Diagrams()
    memo = {}
    patterns = Patterns()
    old_points = patch_tools.endpoints(old, arguments.ignore)
    new_points = patch_tools.endpoints(new, arguments.ignore)
    changed = changed_endpoints(old, new, old_points, new_points, patterns, log)
    added_points = sorted(set(new_points) - set(old_points))
    say("%d endpoints changed, %d new" % (len(changed), len(added_points)))

    old_registers = {register_key(inst): inst for inst in old.netlist.masters if old.kind(inst) == "sequential"}
    new_registers = {register_key(inst): inst for inst in new.netlist.masters if new.kind(inst) == "sequential"}
    added_registers = sorted(key for key in new_registers if key not in old_registers)
    if [key for key in old_registers if key not in new_registers and not key.startswith("spare_g")]:
        raise PatchError("registers that the new RTL drops are not handled")

    hub_groups = read_hub_groups(arguments.def_path, arguments.region)
    spares, centres = spare_cells(old.netlist, hub_groups)
    say("%d spare groups, hub groups %s" % (len(spares), " ".join(hub_groups)))

    state = {"old": old, "new": new, "old_netlist": old_netlist, "old_points": old_points, "new_points": new_points,
             "changed": changed, "added_registers": added_registers, "new_registers": new_registers,
             "old_registers": old_registers, "patterns": patterns, "diagrams": diagrams, "memo": memo,
             "prefix": arguments.prefix, "spares": spares, "centres": centres, "hub_groups": hub_groups,
             "cells": cells, "macros": macros, "constants": constants, "ignored": arguments.ignore}
    for attempt in range(ROUNDS):
        state["round"] = attempt
        result = build_patch(state)
        if not result["failures"]:
            break
        say("round %d: %d endpoints wrong in the exact compare, patterns added" % (attempt + 1, len(result["failures"])))
        patterns.witnesses.extend(witness for name, witness in result["failures"])
    if result["failures"]:
        raise PatchError("no exact patch after %d rounds: %s"
                         % (ROUNDS, ", ".join(name for name, _ in result["failures"])))
    if result["misses"]:
        raise PatchError("the patched netlist differs on fresh patterns at %s" % ", ".join(result["misses"]))
    write_outputs(arguments, state, result, log)
    say("%d patch cells on %d spare groups, edits in %s" % (len(result["patch"].gates) + len(result["patch"].flops),
                                                            len(result["groups"]), arguments.edits))


# ==================================================================
# one round: rectify, build, bind, check
# ==================================================================

def label_of(name):
    text = name.rsplit("/", 1)[0].rsplit(".", 1)[-1]
    return re.sub(r"\W+", "", text.replace("[", "").replace("]", ""))


def build_patch(state):
    old, new = state["old"], state["new"]
    patterns = state["patterns"]
    size = patterns.count()
    old_values = simulate(old, patterns)
    new_values = simulate(new, patterns)
    state["new_values"] = new_values
    state["points_by_net"] = defaultdict(list)
    for name, net in state["old_points"].items():
        state["points_by_net"][net].append(name)
    log = []
    patch = SparePatch(state["prefix"])

    # New registers: their outputs first, so that the logic in front of them can read them
    flop_nets = {}
    for key in state["added_registers"]:
        inst = state["new_registers"][key]
        q_net = "%s_%s_q" % (state["prefix"], label_of(key))
        words = new_values[new.netlist.pins[inst]["Q"]]
        old_values[q_net] = words
        flop_nets[key] = (q_net, words)
        patch.nets.append(q_net)

    anchor = anchor_of(state)
    builder = Builder(old, new, dict(old_values), new_values, size, patch, state["diagrams"], state["memo"],
                      flop_nets)

    # Registers' data first, so that the changed endpoints can read them
    flops = []
    for key in state["added_registers"]:
        inst = state["new_registers"][key]
        siblings = sibling_registers(state, key)
        context = []
        for sibling in siblings:
            context += cone_nets(old, old.netlist.pins[sibling]["D"], CONTEXT_DEPTH)
        d_net, cost = builder.build(new.netlist.pins[inst]["D"], context, label_of(key))
        flops.append({"type": "dfrtp", "key": key, "siblings": siblings, "output": flop_nets[key][0],
                      "inputs": {"D": d_net}})
        log.append("register %s: data built with %d cells" % (key, cost))
    patch.flops = flops

    # Changed endpoints: the routed net whose loads take a new function with the fewest cells
    rank = {inst: index for index, inst in enumerate(old.order)}
    values = builder.old_values
    remaining = set(state["changed"])
    while remaining and state["round"] < COPY_ROUND:
        choice = rectify_step(state, builder, values, remaining, rank, size)
        if choice is None:
            break
        cost, suspect, fixes, tree, signals, order = choice
        target, words = patch.materialize(tree, signals, label_of(suspect), builder.old_values, size)
        for inst, pin in old.loads.get(suspect, []):
            if old.netlist.masters[inst].endswith("diode_2"):
                continue
            patch.moves.append((inst, pin, suspect, target))
        log.append("loads of %s moved to %s, %d cells, for %s" % (suspect, target, cost, ", ".join(sorted(fixes))))
        zero = np.zeros(size, dtype=np.uint64)
        overlay = {suspect: words}
        old.evaluate(overlay, order, zero, ~zero, values)
        values.update(overlay)
        builder.touched |= set(overlay)
        remaining -= fixes

    # Endpoints left: a routed net takes the function of a new net, built with exact reuse
    if remaining:
        saved_words = patch_tools.WORDS
        patch_tools.WORDS = size
        try:
            finder = patch_tools.Patch(old, new, dict(values), new_values, state["prefix"], anchor)
            replacements, left = patch_tools.rectify(finder, state["old_points"], state["new_points"],
                                                     sorted(remaining), log)
        finally:
            patch_tools.WORDS = saved_words
        dead = set(builder.touched)
        for suspect, offer in replacements:
            dead.add(suspect)
            dead |= patch_tools.outputs_of(old, patch_tools.fanout_order(old, suspect, rank))
        for name in left:
            dead.add(state["old_points"][name])
        builder.touched |= dead
        for suspect, offer in replacements:
            context = [suspect] + [net for net in cone_nets(old, suspect, CONTEXT_DEPTH) if net not in dead]
            target, cost = builder.build(offer, context, label_of(suspect))
            for inst, pin in old.loads.get(suspect, []):
                if not old.netlist.masters[inst].endswith("diode_2"):
                    patch.moves.append((inst, pin, suspect, target))
            log.append("loads of %s moved to %s, the function of %s of the new netlist, %d cells"
                       % (suspect, target, offer, cost))
        for name in left:
            key, pin = name.rsplit("/", 1)
            old_net = state["old_points"][name]
            context = [net for net in cone_nets(old, old_net, CONTEXT_DEPTH) if net not in dead]
            target, cost = builder.build(state["new_points"][name], context, label_of(name))
            patch.moves.append((state["old_registers"].get(key, key), pin, old_net, target))
            log.append("endpoint %s rebuilt with %d cells" % (name, cost))

    # Reset and clock of the new registers from their siblings
    for flop in flops:
        first = flop["siblings"][0]
        reset = old.netlist.pins[first]["RESET_B"]
        new_reset = new.netlist.pins[state["new_registers"][flop["key"]]]["RESET_B"]
        if same_function(old, reset, new, new_reset, state["diagrams"], state["memo"]) is not None:
            raise PatchError("the reset of %s is not the reset of %s" % (first, flop["key"]))
        flop["inputs"]["RESET_B"] = reset

    # Binding, with each register's clock leaf taken from the sibling nearest its spare
    chosen, binding = bind(patch, old, state["spares"], state["centres"], state["hub_groups"], anchor)
    for flop in flops:
        leaves = []
        for sibling in flop["siblings"]:
            clock = old.netlist.pins[sibling]["CLK"]
            source = old.driver.get(clock)
            if source is None or old.kind(source[0]) == "clock_gate" or clock in [leaf[1] for leaf in leaves]:
                continue
            x, y = old.netlist.places[source[0]]
            spot = old.netlist.places[flop["inst"]]
            leaves.append((abs(x - spot[0]) + abs(y - spot[1]), clock, source[0]))
        if not leaves:
            raise PatchError("no clock leaf below a buffer for %s" % flop["key"])
        flop["inputs"]["CLK"] = min(leaves)[1]
        flop["leaves"] = sorted(leaves)

    commands = edit_commands(patch, state)
    registers = {flop["inst"]: flop["key"] for flop in flops}

    # Check: exact compare where the patch reaches, then fresh patterns over every endpoint
    patched = copy_netlist(state["old_netlist"])
    eco_edits.apply_to_connectivity(patched, commands)
    eco_edits.rename_registers(patched, registers)
    checked = patch_tools.Design(patched, state["cells"], state["macros"], state["constants"])
    checked_points = patch_tools.endpoints(checked, state["ignored"])
    reached = reached_endpoints(checked, checked_points, [item["output"] for item in patch.gates + flops])
    reached |= set(state["changed"]) | (set(state["new_points"]) - set(state["old_points"]))
    failures = []
    diagrams = Diagrams()
    memo = {}
    for name in sorted(reached):
        witness = same_function(checked, checked_points[name], new, state["new_points"][name], diagrams, memo)
        if witness is not None:
            failures.append((name, witness))
    count, misses = 0, []
    if not failures:
        count, misses = eco_edits.compare(patched, copy_netlist(new.netlist), state["cells"], state["macros"],
                                          state["constants"], state["ignored"], "spare")
    say("check: %d endpoints compared exactly, %d differ; %d endpoints on fresh patterns, %d differ"
        % (len(reached), len(failures), count, len(misses)))
    return {"patch": patch, "flops": flops, "groups": chosen, "binding": binding, "commands": commands,
            "registers": registers, "failures": failures, "misses": misses, "count": count, "exact": sorted(reached),
            "log": log, "builder": builder}


def required(state, values, suspect, rank, size):
    """The function a net must take so that every endpoint it reaches is as in the
    new netlist: its words, the patterns where it matters, the endpoints and the cone."""
    old, new = state["old"], state["new"]
    order = patch_tools.fanout_order(old, suspect, rank)
    if len(order) > FANOUT_LIMIT:
        return None
    nets = patch_tools.outputs_of(old, order) | {suspect}
    reached = [name for name in state["points_by_net"].get(suspect, [])]
    for net in nets:
        reached += state["points_by_net"].get(net, [])
    reached = [name for name in reached if name in state["new_points"]]
    if not reached:
        return None
    zero = np.zeros(size, dtype=np.uint64)
    one = ~zero
    works = []
    for forced in (zero, one):
        overlay = {suspect: forced}
        old.evaluate(overlay, order, zero, one, values)
        good = one.copy()
        for name in reached:
            net = state["old_points"][name]
            word = overlay.get(net, values.get(net, zero))
            good &= ~(word ^ state["new_values"][state["new_points"][name]])
        works.append(good)
    if (~works[0] & ~works[1]).any():
        return None
    care = works[0] ^ works[1]
    return works[1], care, set(reached), order


def rectify_step(state, builder, values, remaining, rank, size):
    """The cheapest spare-cell function for one routed net, among the nets that mend
    the most remaining endpoints."""
    old = state["old"]
    candidates = []
    seen = set()
    for name in sorted(remaining):
        net = state["old_points"][name]
        for suspect in [net] + cone_nets(old, net, RECTIFY_DEPTH):
            if suspect in seen or suspect in old.cut or suspect not in old.driver:
                continue
            seen.add(suspect)
            found = required(state, values, suspect, rank, size)
            if found is None:
                continue
            target, care, reached, order = found
            fixes = reached & remaining
            if not fixes:
                continue
            delta = ones((target ^ values[suspect]) & care)
            candidates.append((-len(fixes), delta, suspect, target, care, fixes, order))
    candidates.sort(key=lambda item: item[:3])
    # Where the net does not matter on these patterns it first keeps its own value, so
    # that the patch changes the routed function only where the new one asks for it.
    # Failing that, the patterns' own care set is used, and the exact check decides.
    for keep in (True, False):
        best = None
        for negative, delta, suspect, target, care, fixes, order in candidates[:CANDIDATES]:
            if keep:
                target = (target & care) | (values[suspect] & ~care)
                care = ~np.zeros(size, dtype=np.uint64)
            exclude = patch_tools.outputs_of(old, order) | {suspect}
            near = [suspect] + cone_nets(old, suspect, CONTEXT_DEPTH)
            near = [net for net in near if net not in exclude or net == suspect]
            signals = builder.signals_for(near, [state["new_points"][name] for name in sorted(fixes)],
                                          exclude - {suspect})
            tree = Search(signals).run(target, care, SEARCH_DEPTH)
            if tree is None:
                continue
            score = (tree_cost(tree), negative)
            if best is None or score < best[0]:
                best = (score, suspect, fixes, tree, signals, order)
        if best is not None:
            return best[0][0], best[1], best[2], best[3], best[4], best[5]
    return None


def ones(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def anchor_of(state):
    old = state["old"]
    insts = []
    for name in list(state["changed"]) + list(state["added_registers"]):
        key = name.split("/")[0]
        if key in state["old_registers"]:
            insts.append(state["old_registers"][key])
    for key in state["added_registers"]:
        insts += sibling_registers(state, key)
    places = [old.netlist.places[inst] for inst in insts if inst in old.netlist.places]
    if not places:
        raise PatchError("no placed register near the change")
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def sibling_registers(state, key):
    """Registers of the same word, lowest bit first."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", key)
    if not match:
        raise PatchError("a new register outside a word is not handled: %s" % key)
    found = []
    for other, inst in state["old_registers"].items():
        twin = re.fullmatch(re.escape(match.group(1)) + r"\[(\d+)\]", other)
        if twin:
            found.append((int(twin.group(1)), inst))
    if not found:
        raise PatchError("no register of the word of %s" % key)
    return [inst for _, inst in sorted(found)]


def copy_netlist(netlist):
    copy = patch_tools.Netlist()
    copy.masters = dict(netlist.masters)
    copy.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in netlist.pins.items()})
    copy.places = dict(netlist.places)
    copy.inputs = list(netlist.inputs)
    copy.outputs = list(netlist.outputs)
    copy.port_net = dict(netlist.port_net)
    return copy


def reached_endpoints(design, points, nets):
    by_net = defaultdict(list)
    for name, net in points.items():
        by_net[net].append(name)
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found.update(by_net.get(net, []))
        for inst, pin in design.loads.get(net, []):
            if design.kind(inst) != "logic":
                continue
            for other, output in design.netlist.pins[inst].items():
                if design.direction(inst, other) == "output":
                    stack.append(output)
    return found


def edit_commands(patch, state):
    old = state["old"]
    commands = []

    # Where every load of an old net moves to one new net, the old
    # net's driver moves instead, to the new net's name, and the patch
    # drives the old net. The loads then keep their wiring, and only
    # the driver's branch is cut.
    moved = defaultdict(set)
    targets = defaultdict(set)
    for inst, pin, net, target in patch.moves:
        moved[net].add((inst, pin))
        targets[net].add(target)
    swap = {}
    for net, pins in moved.items():
        if len(targets[net]) == 1 and pins == set(old.loads.get(net, [])) and net in old.driver:
            target = next(iter(targets[net]))
            swap[net] = target
            swap[target] = net
    driver_moves = [(old.driver[net], swap[net]) for net in moved if net in swap]

    used = {gate["output"] for gate in patch.gates} | {flop["output"] for flop in patch.flops}
    for net in patch.nets:
        if net in used:
            commands.append(("net", net))
    for (inst, pin), target in driver_moves:
        commands.append(("disconnect", inst, pin))
        commands.append(("connect", inst, pin, target))
    for item in patch.flops + patch.gates:
        inst = item["inst"]
        for pin, net in sorted(item["inputs"].items()):
            commands.append(("disconnect", inst, pin))
            commands.append(("connect", inst, pin, swap.get(net, net)))
        output = [pin for pin in old.cells[old.netlist.masters[inst]]["dir"]
                  if old.direction(inst, pin) == "output"]
        commands.append(("connect", inst, output[0], swap.get(item["output"], item["output"])))
    for inst, pin, net, target in patch.moves:
        if net in swap:
            continue
        commands.append(("disconnect", inst, pin))
        commands.append(("connect", inst, pin, target))
    return commands


# ==================================================================
# edits and report
# ==================================================================

def write_outputs(arguments, state, result, log):
    old = state["old"]
    patch = result["patch"]
    lines = ["# generated by flow/eco_spare.py", "# metal-only patch on the spare cells of the routed database"]
    for inst, key in sorted(result["registers"].items()):
        lines.append("# register %s %s" % (inst, key))
    for command in result["commands"]:
        lines.append(" ".join(command))
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = ["# generated by flow/eco_spare.py", ""]
    report.append("changed endpoints")
    report += ["  " + line for line in log]
    for name in state["changed"]:
        report.append("  changed %s" % name)
    for name in sorted(set(state["new_points"]) - set(state["old_points"])):
        report.append("  new %s" % name)
    report.append("")
    report.append("rectification")
    report += ["  " + line for line in result["log"]]
    report.append("")
    report.append("patch cells")
    for item in patch.flops + patch.gates:
        inputs = " ".join("%s=%s" % (pin, net) for pin, net in sorted(item["inputs"].items()))
        report.append("  %-22s %-6s %s -> %s" % (item["inst"], item["type"], inputs, item["output"]))
    report.append("")
    report.append("registers and clock leaves")
    for flop in patch.flops:
        report.append("  %s on %s (%s)" % (flop["key"], flop["inst"], ", ".join(
            "%s=%s" % (pin, net) for pin, net in sorted(flop["inputs"].items()))))
        for distance, clock, driver in flop["leaves"]:
            loads = [inst for inst, pin in old.loads.get(clock, []) if pin == "CLK"]
            picked = "picked" if clock == flop["inputs"]["CLK"] else "      "
            report.append("    %s leaf %s driven by %s %s, %d um from the spare, %d flops: %s"
                          % (picked, clock, driver, old.netlist.masters[driver].replace("sky130_fd_sc_hd__", ""),
                             distance // 1000, len(loads), " ".join(sorted(plain(inst) for inst in loads)[:12])
                             + (" ..." if len(loads) > 12 else "")))
    report.append("")
    report.append("spare usage")
    used = {item["inst"] for item in patch.flops + patch.gates}
    for group in result["groups"]:
        taken = sorted(inst for inst in used if inst.startswith(group + "_"))
        report.append("  %s%s: %s" % (group, " (hub)" if group in state["hub_groups"] else "", " ".join(taken)))
    report.append("  free in the hub cluster after the patch:")
    for group in state["hub_groups"]:
        free = sorted(inst for kind in state["spares"][group].values() for inst in kind if inst not in used)
        report.append("    %s: %s" % (group, " ".join(free)))
    report.append("")
    report.append("routed nets read by the patch")
    read = sorted({net for item in patch.flops + patch.gates for net in item["inputs"].values()
                   if net not in patch.nets})
    for net in read:
        builder = result["builder"]
        if net in builder.reused:
            text = "exactly %s of the new netlist" % builder.reused[net]
        elif net in old.cut:
            text = old.cut[net]
        else:
            source = old.driver.get(net)
            text = "routed logic (%s), its own function" % (source[0] if source else "no driver")
        report.append("  %-48s %s" % (net, text))
    report.append("")
    report.append("existing pins moved")
    for inst, pin, net, target in patch.moves:
        report.append("  %s/%s: %s -> %s" % (inst, pin, net, target))
    report.append("")
    report.append("checks")
    report.append("  fresh patterns: %d endpoints compared, %d differ" % (result["count"], len(result["misses"])))
    report.append("  exact compare of the %d endpoints that the patch reaches: all equal" % len(result["exact"]))
    for name in result["exact"]:
        report.append("    %s" % name)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, eco_edits.EditError, Undecided) as error:
        print("eco_spare: %s" % error, file=sys.stderr)
        sys.exit(1)
