#!/usr/bin/env python3
# ------------------------------------------------------------------
# stuck_scan_enable.py  netlist copy with one scan enable tied low
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", type=int, default=5000, help="index of the scan flop in netlist order")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # The flop captures its functional input during shift, so the
    # chain through it loses the pattern.
    matches = list(re.finditer(r"(sky130_fd_sc_hd__sdf\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SCE\()([^()]*)\)", text))
    if len(matches) <= arguments.flop:
        print(f"stuck_scan_enable: only {len(matches)} scan flops")
        return 1
    match = matches[arguments.flop]
    text = text[:match.start(3)] + "1'b0" + text[match.end(3):]
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"stuck_scan_enable: SCE of {match[2].lstrip(chr(92))} tied low in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
