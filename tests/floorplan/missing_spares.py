#!/usr/bin/env python3
# ------------------------------------------------------------------
# missing_spares.py  spare group check against a DEF without spares
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# The hub cluster and every group west of the core's centre are
# removed, and one spare flop is put into a scan chain.
EXPECTED = [
    r"FAIL  spares +0 groups in the hub fence, at least \d+ wanted",
    r"FAIL  spares +\d+ spare groups, at least \d+ wanted",
    r"FAIL  spares +row point \(.*\) is \d+\.\d um from the nearest group, at most \d+ um wanted",
    r"FAIL  scan +chain \d passes through the spare flop spare_g\d+_dfrtp_0",
    r"FAIL  spares +spare_g\d+_dfrtp_0 D is on .*, not on the LO output of its group's tie cell",
]

COMPONENT = re.compile(r"^ *- (spare_g(\d+)_\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def statements(lines, start, end):
    # (first, last) line indices of each statement between two keywords
    found = []
    inside = False
    first = None
    for index, line in enumerate(lines):
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            break
        if not inside:
            continue
        if first is None and line.lstrip().startswith("- "):
            first = index
        if first is not None and line.rstrip().endswith(";"):
            found.append((first, index))
            first = None
    return found


def numbers(text, pattern):
    return [int(word) for word in re.search(pattern, text, re.M)[1].split() if re.fullmatch(r"-?\d+", word)]


def hub_fence(text):
    return numbers(text, r"^ *- hub (.*);")


def spare_cells(text):
    # group, x and y of every spare cell
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if match:
            yield int(match[2]), int(match[3]), int(match[4])


def remove_groups(text, removed):
    # cells, tie nets and fence members of the removed groups
    lines = text.splitlines(keepends=True)
    drop = set()
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and int(match[2]) in removed:
            drop.add(index)
    for first, last in statements(lines, "NETS", "END NETS"):
        match = re.match(r" *- spare_g(\d+)_lo ", lines[first])
        if match and int(match[1]) in removed:
            drop.update(range(first, last + 1))
    lines = [line for index, line in enumerate(lines) if index not in drop]

    # members of the hub fence's group
    names = re.compile(r" spare_g(\d+)_\S+(?=\s)")
    first = next(index for index, line in enumerate(lines) if line.startswith("GROUPS"))
    last = next(index for index, line in enumerate(lines) if line.startswith("END GROUPS"))
    for index in range(first, last):
        lines[index] = names.sub(lambda match: "" if int(match[1]) in removed else match[0], lines[index])
    return "".join(lines)


def remove_spares(text):
    die = numbers(text, r"^DIEAREA (.*);")
    middle_x = (die[0] + die[2]) / 2
    hub = hub_fence(text)

    # groups of the hub cluster and of the west half
    removed = set()
    kept = set()
    for group, x, y in spare_cells(text):
        in_hub = hub[0] <= x <= hub[2] and hub[1] <= y <= hub[3]
        if in_hub or x < middle_x:
            removed.add(group)
        else:
            kept.add(group)
    kept -= removed
    if not removed or not kept:
        raise ValueError(f"expected spare groups to remove and to keep, found {len(removed)} and {len(kept)}")
    return remove_groups(text, removed), min(kept), len(removed)


def spare_in_chain(text, group):
    # the flop's D leaves its tie net and takes one link of a chain,
    # and its Q drives the next flop's scan input
    flop = f"spare_g{group:03d}_dfrtp_0"
    text, untied = re.subn(rf" \( {flop} D \)", "", text, count=1)
    match = re.search(r"^( *- \S+ .*?)\( (\S+) SCD \)", text, re.M)
    if untied != 1 or not match:
        raise ValueError(f"expected a tie pin of {flop} and a scan link, found {untied} and {bool(match)}")
    next_flop = match[2]
    start, end = match.span()
    text = text[:start] + match[1] + f"( {flop} D )" + text[end:]
    text = re.sub(r"^END NETS", f"    - spare_chain_fault ( {flop} Q ) ( {next_flop} SCD ) + USE SIGNAL ;\nEND NETS",
                  text, count=1, flags=re.M)
    return text


def run_check(name, output, floorplan, figures, expected):
    # the check must fail, and on every planted fault
    check = [sys.executable, "scripts/check_floorplan.py", "--placed", output, "--floorplan", floorplan] + figures
    print(" ".join(check))
    result = subprocess.run(check, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"  | {line}")
    missed = [pattern for pattern in expected if not re.search(pattern, result.stdout)]
    if result.returncode != 1 or missed:
        print(f"{name}: the check returned {result.returncode} and missed {len(missed)} faults")
        for pattern in missed:
            print(f"  missed: {pattern}")
        return 1
    print(f"{name}: the check failed on all {len(expected)} planted faults, as it must")
    return 0


def main():
    # Options not taken here are the check's own figures, passed on
    parser = argparse.ArgumentParser(description="spare group check against a DEF without spares")
    parser.add_argument("--placed", default="build/place/fellhorn_mdm.def")
    parser.add_argument("--floorplan", default="build/floorplan/fellhorn_mdm.def")
    parser.add_argument("--output", default="build/ci/missing_spares.def")
    arguments, figures = parser.parse_known_args()

    with open(arguments.placed) as placed:
        text, group, removed = remove_spares(placed.read())
    text = spare_in_chain(text, group)
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"missing_spares: {removed} groups removed, spare_g{group:03d}_dfrtp_0 put into a chain")
    return run_check("missing_spares", arguments.output, arguments.floorplan, figures, EXPECTED)


if __name__ == "__main__":
    sys.exit(main())
