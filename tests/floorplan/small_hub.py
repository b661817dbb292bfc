#!/usr/bin/env python3
# ------------------------------------------------------------------
# small_hub.py  hub cluster check against an eight-group cluster
# ------------------------------------------------------------------

import argparse
import os
import sys

from missing_spares import hub_fence, remove_groups, run_check, spare_cells

# The hub cluster is cut back to release 2.0's eight groups, the
# lowest numbered ones, so it holds eight mux2.
KEEP = 8
EXPECTED = [
    rf"FAIL  spares +{KEEP} groups in the hub fence, at least \d+ wanted",
    rf"FAIL  spares +{KEEP} mux2 cells in the hub fence, at least \d+ wanted",
]


def shrink_hub(text):
    # A grid group beside the fence may have a cell inside it, so the
    # cluster is the groups with every cell inside.
    hub = hub_fence(text)
    inside = {}
    for group, x, y in spare_cells(text):
        inside[group] = inside.get(group, True) and hub[0] <= x <= hub[2] and hub[1] <= y <= hub[3]
    in_hub = sorted(group for group, whole in inside.items() if whole)
    if len(in_hub) <= KEEP:
        raise ValueError(f"expected more than {KEEP} groups in the hub fence, found {len(in_hub)}")
    removed = set(in_hub[KEEP:])
    return remove_groups(text, removed), len(removed)


def main():
    # Options not taken here are the check's own figures, passed on
    parser = argparse.ArgumentParser(description="hub cluster check against an eight-group cluster")
    parser.add_argument("--placed", default="build/place/fellhorn_mdm.def")
    parser.add_argument("--floorplan", default="build/floorplan/fellhorn_mdm.def")
    parser.add_argument("--output", default="build/ci/small_hub.def")
    arguments, figures = parser.parse_known_args()

    with open(arguments.placed) as placed:
        text, removed = shrink_hub(placed.read())
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"small_hub: {removed} groups removed from the hub fence, {KEEP} kept")
    return run_check("small_hub", arguments.output, arguments.floorplan, figures, EXPECTED)


if __name__ == "__main__":
    sys.exit(main())
