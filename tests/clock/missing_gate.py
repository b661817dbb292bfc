#!/usr/bin/env python3
# ------------------------------------------------------------------
# missing_gate.py  clock tree DEF copy without gate_decoder
# ------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="DEF after the clock tree")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as def_file:
        text = def_file.read()

    # The gate keeps its cell and nets under another name, so the
    # report can no longer find the region's gate by its name.
    old = "gate_decoder.u_cell"
    count = text.count(old)
    if count == 0:
        print(f"missing_gate: {old} not in {arguments.design}")
        return 1
    with open(arguments.output, "w") as output:
        output.write(text.replace(old, "spare_clock_cell"))
    print(f"missing_gate: {count} mentions of {old} renamed in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
