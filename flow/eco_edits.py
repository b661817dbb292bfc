#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_edits.py  spare-cell edits applied to a netlist and checked
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

import numpy as np

import eco_patch as patch_tools


class EditError(Exception):
    pass


# ==================================================================
# edits file
# ==================================================================

def read_edits(path):
    """Commands of an edits file and the registers that its comments name."""
    commands = []
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                words = text[1:].split()
                if len(words) == 3 and words[0] == "register":
                    registers[words[1]] = words[2]
                continue
            words = text.split()
            if words[0] == "net" and len(words) == 2:
                commands.append(("net", words[1]))
            elif words[0] == "disconnect" and len(words) == 3:
                commands.append(("disconnect", words[1], words[2]))
            elif words[0] == "connect" and len(words) == 4:
                commands.append(("connect", words[1], words[2], words[3]))
            else:
                raise EditError("%s:%d: unparsed line: %s" % (path, number, text))
    return commands, registers


def apply_to_connectivity(netlist, commands, name=lambda text: text):
    """Edits on a netlist in memory. Names of a netlist read from Verilog
    lose their escapes (name=plain); the database's keep them."""
    declared = set()
    for command in commands:
        if command[0] == "net":
            declared.add(name(command[1]))
        elif command[0] == "disconnect":
            inst, pin = name(command[1]), command[2]
            if inst not in netlist.pins or pin not in netlist.pins[inst]:
                raise EditError("disconnect of a pin that has no net: %s %s" % (inst, pin))
            del netlist.pins[inst][pin]
        else:
            inst, pin, net = name(command[1]), command[2], name(command[3])
            if inst not in netlist.masters:
                raise EditError("connect on an unknown instance: %s" % inst)
            if pin in netlist.pins[inst]:
                raise EditError("connect of a pin that is still on %s: %s %s" % (netlist.pins[inst][pin], inst, pin))
            netlist.pins[inst][pin] = net
    return declared


def rename_registers(netlist, registers):
    """Spare flops take the names of the registers they stand for."""
    for inst, name in registers.items():
        netlist.masters[name] = netlist.masters.pop(inst)
        netlist.pins[name] = netlist.pins.pop(inst)
        if inst in netlist.places:
            netlist.places[name] = netlist.places.pop(inst)


# ==================================================================
# Verilog text
# ==================================================================

def verilog_name(name):
    """A database name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    return "\\" + name.replace("\\", "") + " "


def apply_to_verilog(text, commands):
    """Edits on the text of a flat netlist, one instance statement at a time."""
    header_end = text.index(";") + 1
    statements = text[header_end:].split(";")
    where = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "wire", "module"):
            where[match.group(2).lstrip("\\")] = index
    changed = {}
    new_nets = []
    for command in commands:
        if command[0] == "net":
            new_nets.append(command[1])
            continue
        inst = command[1].replace("\\", "")
        if inst not in where:
            raise EditError("no instance %s in the netlist" % inst)
        index = where[inst]
        if index not in changed:
            statement = statements[index]
            opening = statement.index("(")
            pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement[opening:])
            changed[index] = (statement[:opening], dict((pin, net.strip()) for pin, net in pins))
        pins = changed[index][1]
        if command[0] == "disconnect":
            if command[2] not in pins:
                raise EditError("disconnect of a pin that has no net: %s %s" % (inst, command[2]))
            del pins[command[2]]
        else:
            if command[2] in pins:
                raise EditError("connect of a pin that is still on %s: %s %s" % (pins[command[2]], inst, command[2]))
            pins[command[2]] = verilog_name(command[3]).strip()
    for index, (head, pins) in changed.items():
        body = ",\n    ".join(".%s(%s%s)" % (pin, net, " " if net.startswith("\\") else "") for pin, net in pins.items())
        statements[index] = "%s(%s)" % (head, body)
    body = ";".join(statements)
    declarations = "".join("\n wire %s;" % verilog_name(net).strip() for net in new_nets)
    return text[:header_end] + declarations + body


# ==================================================================
# random-pattern compare
# ==================================================================

# Wide compares (a field equal to zero, an address) are seldom met by
# independent random bits. In these blocks the bits of one word follow
# a common random value, and each bit leaves it with a small chance
# (first list) or a few bits of the word leave it (second list).
WORD_BLOCKS = ((16, 3), (24, 4), (24, 5))
FEW_BLOCKS = ((32, 1), (32, 2), (32, 3))
WORD_WIDTH = 32


def seeded(text):
    seed = int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")
    return np.random.default_rng(seed)


def random_bits(generator, count):
    return generator.integers(0, 2 ** 63, size=count, dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, size=count, dtype=np.uint64)


def word_words(name, salt=""):
    """Words of a cut point that follow its bus."""
    bus = re.sub(r"\[\d+\]", "", name)
    parts = []
    for block, (count, shift) in enumerate(WORD_BLOCKS):
        common = random_bits(seeded("%s%d:%s" % (salt, block, bus)), count)
        generator = seeded("%s%d:%s" % (salt, block, name))
        flips = ~np.zeros(count, dtype=np.uint64)
        for _ in range(shift):
            flips &= random_bits(generator, count)
        parts.append(common ^ flips)
    match = re.findall(r"\[(\d+)\]", name)
    bit = int(match[-1]) if match else -1
    for block, (count, few) in enumerate(FEW_BLOCKS):
        common = random_bits(seeded("%sfew%d:%s" % (salt, block, bus)), count)
        generator = seeded("%sfewbits%d:%s" % (salt, block, bus))
        leaving = np.zeros(count * 64, dtype=bool)
        for _ in range(few):
            leaving |= generator.integers(0, WORD_WIDTH, size=count * 64) == bit
        flips = np.packbits(leaving.reshape(count, 64), axis=1, bitorder="little").view(np.uint64).reshape(count)
        parts.append(common ^ flips)
    return np.concatenate(parts)


def pattern_words(name, salt=""):
    return np.concatenate([patch_tools.random_words(salt + name), word_words(name, salt)])


def simulate(design, words_of, aliases=None):
    aliases = aliases or {}
    values = {}
    size = None
    for net, name in design.cut.items():
        name = aliases.get(name, name)
        values[net] = words_of(name)
        size = len(values[net])
    zero = np.zeros(size, dtype=np.uint64)
    one = ~zero
    for net, name in design.cut.items():
        name = aliases.get(name, name)
        if name in design.constants:
            values[net] = one if design.constants[name] else zero
    design.evaluate(values, design.order, zero, one)
    return values


def differing(first_points, second_points, first_values, second_values):
    changed = []
    for name, net in second_points.items():
        if name not in first_points:
            continue
        first = first_values.get(first_points[name])
        second = second_values.get(net)
        if first is None or second is None:
            if first is not second and not (first is None and first_points[name] == net):
                size = len(next(iter(second_values.values())))
                first = first if first is not None else constant_words(first_points[name], size)
                second = second if second is not None else constant_words(net, size)
            else:
                continue
        if not np.array_equal(first, second):
            changed.append(name)
    return changed


def constant_words(net, size):
    return ~np.zeros(size, dtype=np.uint64) if net == "1'b1" else np.zeros(size, dtype=np.uint64)


def open_inputs(netlist, cells):
    """Logic cell inputs that no net reaches, as the edits may leave them."""
    found = []
    for inst, master in netlist.masters.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, direction in cell["dir"].items():
            if direction == "input" and pin not in netlist.pins[inst]:
                found.append("%s/%s" % (inst, pin))
    return found


def compare(patched, synthesized, cells, macros, constants, ignored, salt):
    """Endpoints of two netlists that differ on fresh patterns."""
    unconnected = open_inputs(patched, cells)
    if unconnected:
        raise EditError("inputs left open: %s" % " ".join(sorted(unconnected)[:10]))
    checked = patch_tools.Design(patched, cells, macros, constants)
    reference = patch_tools.Design(synthesized, cells, macros, constants)
    checked_points = patch_tools.endpoints(checked, ignored)
    reference_points = patch_tools.endpoints(reference, ignored)
    words_of = lambda name: pattern_words(name, salt)
    misses = differing(checked_points, reference_points, simulate(checked, words_of), simulate(reference, words_of))
    misses += ["%s (missing)" % name for name in reference_points if name not in checked_points]
    return len(reference_points), sorted(misses)


def load_views(liberty, lefs):
    cells = patch_tools.liberty_cells(liberty)
    for name, cell in cells.items():
        if name.endswith("conb_1"):
            cell["func"] = {"HI": "1", "LO": "0"}
    return cells, patch_tools.lef_directions(lefs)


# ==================================================================
# main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Apply spare-cell edits to a netlist and compare it")
    parser.add_argument("--netlist", required=True, help="netlist that the edits apply to")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--output", help="patched netlist")
    parser.add_argument("--synthesized", help="netlist that the patched one must match")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--salt", default="edits")
    arguments = parser.parse_args()

    commands, registers = read_edits(arguments.edits)
    text = open(arguments.netlist).read()
    patched_text = apply_to_verilog(text, commands)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(patched_text)
        print("eco_edits: %d edits applied, %s written" % (len(commands), arguments.output))
    if not arguments.synthesized:
        return

    # The patched text is read back, so that the compare sees what was written
    cells, macros = load_views(arguments.liberty, arguments.lef)
    patched = patch_tools.read_verilog(arguments.output) if arguments.output else None
    if patched is None:
        raise EditError("--synthesized needs --output")
    rename_registers(patched, registers)
    synthesized = patch_tools.read_verilog(arguments.synthesized)
    constants = {"port:" + port: 0 for port in arguments.hold}
    count, misses = compare(patched, synthesized, cells, macros, constants, arguments.ignore, arguments.salt)
    print("eco_edits: %d endpoints compared on fresh patterns, %d differ" % (count, len(misses)))
    for name in misses:
        print("eco_edits: differs %s" % name)
    if misses or not count:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (EditError, patch_tools.PatchError) as error:
        print("eco_edits: %s" % error, file=sys.stderr)
        sys.exit(1)
