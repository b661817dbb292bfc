#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py  outline and pin shapes of an abstract
# ------------------------------------------------------------------

import argparse
import difflib
import re
import sys


def pin_table(path):
    """Lines of the macro's size and of every pin's port shapes, sorted,
    so that two abstracts compare line by line."""
    lines = []
    pin = None
    layer = None
    in_port = False
    with open(path) as handle:
        for raw in handle:
            text = raw.strip()
            size = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
            if size and pin is None:
                lines.append("size %s %s" % size.groups())
            start = re.match(r"PIN\s+(\S+)", text)
            if start:
                pin = start.group(1)
                continue
            if pin is None:
                continue
            if text == "PORT":
                in_port = True
            elif text == "END":
                in_port = False
            elif text == "END " + pin:
                pin = None
                in_port = False
            elif in_port and text.startswith("LAYER"):
                layer = text.split()[1]
            elif in_port and text.startswith("RECT"):
                numbers = [float(value) for value in text.replace(";", "").split()[1:5]]
                lines.append("%s %s %s" % (pin, layer, " ".join("%.3f" % value for value in numbers)))
    if not any(line.startswith("size ") for line in lines):
        raise SystemExit("pin_table: %s has no SIZE" % path)
    if len(lines) < 2:
        raise SystemExit("pin_table: %s has no pin shapes" % path)
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the views")
    parser.add_argument("--write", help="file that gets the table")
    parser.add_argument("--against", help="table of an earlier release to compare with")
    args = parser.parse_args()

    table = pin_table(args.lef)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# outline and pin shapes of the abstract %s, written by scripts/pin_table.py\n" % args.lef.split("/")[-1])
            handle.write("\n".join(table) + "\n")
    if args.against:
        with open(args.against) as handle:
            earlier = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        if not earlier:
            sys.exit("pin_table: %s is empty" % args.against)
        difference = list(difflib.unified_diff(earlier, table, args.against, args.lef, lineterm="", n=0))
        if difference:
            print("\n".join(difference[:40]))
            sys.exit("pin_table: the outline or pin shapes differ from %s (%d lines)" % (args.against, len([line for line in difference if line[:1] in "+-" and not line.startswith(("+++", "---"))])))
        print("pin_table: outline and %d pin shapes equal to %s" % (len(table) - 1, args.against))


if __name__ == "__main__":
    main()
