#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py  worst paths by unit and class
# ------------------------------------------------------------------

import argparse
import csv
import sys
from collections import defaultdict

CLASSES = ("cell delay", "fan-out", "wire", "detour")

# Loops of one cycle that no register move shortens
LOOPS = {
    "ACS recursion": "u_decoder.u_viterbi.u_acs_array.",
    "CORDIC step": "u_detector.u_cordic.",
}


def unit_of(register):
    parts = register.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def classify(row):
    """The class of a path is where its time goes beyond the gates'
    own delay. A path whose logic takes at least 80% of its arrival is
    a cell-delay path; otherwise the largest of repair buffers (fan-out),
    the shortest wire (wire) and the wire beyond it (detour) names it."""
    logic = float(row["logic"])
    shares = {
        "fan-out": float(row["buffer"]),
        "wire": float(row["best_wire"]),
        "detour": max(float(row["wire"]) - float(row["best_wire"]), 0.0),
    }
    total = logic + sum(shares.values())
    if total <= 0.0:
        raise ValueError("path to %s has no delay" % row["end"])
    if logic >= 0.8 * total:
        return "cell delay"
    return max(shares, key=shares.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="worst path of each register, as tab-separated values")
    parser.add_argument("--margin", type=float, default=500.0, help="slack in ps below which a path is listed")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"register", "start_register", "end", "slack", "logic", "buffer", "wire", "best_wire", "gates", "length", "distance"}
    if not rows or not needed <= set(rows[0]):
        sys.exit("path_classes: %s has no paths or lacks columns %s" % (args.paths, sorted(needed - set(rows[0] if rows else {}))))
    rows = [row for row in rows if row["check"] == "setup" and float(row["slack"]) < args.margin]

    by_unit = defaultdict(lambda: {"paths": 0, "worst": None, "classes": defaultdict(int), "logic": 0.0, "wire": 0.0})
    for row in rows:
        unit = by_unit[unit_of(row["register"])]
        slack = float(row["slack"])
        unit["paths"] += 1
        unit["worst"] = slack if unit["worst"] is None else min(unit["worst"], slack)
        unit["classes"][classify(row)] += 1
        unit["logic"] += float(row["logic"])
        unit["wire"] += float(row["wire"])

    print("# %s" % (args.title or args.paths))
    print("# registers whose worst setup path has less than %.0f ps of slack, written by path_classes.py" % args.margin)
    print("%-36s %5s %9s %9s %9s  %s" % ("unit", "paths", "worst ps", "logic ns", "wire ns", "  ".join("%-10s" % name for name in CLASSES)))
    for name, unit in sorted(by_unit.items(), key=lambda item: item[1]["worst"]):
        print("%-36s %5d %9.1f %9.2f %9.2f  %s" % (
            name, unit["paths"], unit["worst"], unit["logic"] / unit["paths"] / 1000.0,
            unit["wire"] / unit["paths"] / 1000.0,
            "  ".join("%-10d" % unit["classes"][cls] for cls in CLASSES)))
    print("%-36s %5d" % ("total", len(rows)))

    print()
    print("%-16s %9s %9s %9s %6s %9s  %s" % ("loop", "slack ps", "logic ps", "wire ps", "gates", "length", "worst path"))
    with open(args.paths) as handle:
        every = [row for row in csv.DictReader(handle, delimiter="\t") if row["check"] == "setup"]
    for loop, prefix in LOOPS.items():
        inside = [row for row in every if row["register"].startswith(prefix) and row["start_register"].startswith(prefix)]
        if not inside:
            print("%-16s %9s  no path listed inside the loop" % (loop, "-"))
            continue
        worst = min(inside, key=lambda row: float(row["slack"]))
        print("%-16s %9.1f %9.1f %9.1f %6s %9s  %s -> %s" % (
            loop, float(worst["slack"]), float(worst["logic"]), float(worst["wire"]), worst["gates"], worst["length"],
            worst["start_register"], worst["register"]))


if __name__ == "__main__":
    main()
