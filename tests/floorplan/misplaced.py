#!/usr/bin/env python3
# ------------------------------------------------------------------
# misplaced.py  floorplan check against a deliberately wrong DEF
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# Capture buffer 0 is turned back to R0, which puts its port 0 pins
# against the west die edge, and mcu_irq is moved to the south edge.
EXPECTED = [
    r"FAIL  macros +capture buffer 0 is R0, the plan gives R180",
    r"FAIL  macros +capture buffer 0 has port 0 pins on its west side",
    r"FAIL  pins +mcu_irq is on the south edge, wanted north",
]


def misplace(text):
    text, turned = re.subn(r"(- \S*u_capture_buffer0\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) S ;", r"\1 N ;", text)
    text, moved = re.subn(r"(- mcu_irq \+ NET mcu_irq .*?\+ PLACED \( )(\d+) \d+( \) \w+ ;)",
                          r"\g<1>\g<2> 242\3", text, count=1, flags=re.S)
    if turned != 1 or moved != 1:
        raise ValueError(f"expected one macro and one pin to change, found {turned} and {moved}")
    return text


def main():
    # Options not taken here are the check's own figures, passed on
    parser = argparse.ArgumentParser(description="floorplan check against a deliberately wrong DEF")
    parser.add_argument("--placed", default="build/place/fellhorn_mdm.def")
    parser.add_argument("--floorplan", default="build/floorplan/fellhorn_mdm.def")
    parser.add_argument("--output", default="build/ci/misplaced.def")
    arguments, figures = parser.parse_known_args()

    with open(arguments.placed) as placed:
        text = misplace(placed.read())
    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(text)

    check = [sys.executable, "scripts/check_floorplan.py", "--placed", arguments.output,
             "--floorplan", arguments.floorplan] + figures
    print(" ".join(check))
    result = subprocess.run(check, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"  | {line}")
    missed = [pattern for pattern in EXPECTED if not re.search(pattern, result.stdout)]
    if result.returncode != 1 or missed:
        print(f"misplaced: the check returned {result.returncode} and missed {len(missed)} faults")
        for pattern in missed:
            print(f"  missed: {pattern}")
        return 1
    print(f"misplaced: the check failed on all {len(EXPECTED)} planted faults, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
