#!/usr/bin/env python3
# ------------------------------------------------------------------
# broken_views.py  abstract and fast view with known faults
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

SUPPLIES = ("VPWR", "VGND")


def break_abstract(text):
    """Drops the supply shapes at the east edge and the met4 obstructions."""
    width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
    lines = []
    pin = None
    section = None
    dropped = {"east": 0, "met4": 0}
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["LAYER"] and section == "obs":
            section = "obs-met4" if words[1] == "met4" else "obs"
        elif words[:1] == ["END"] and section and len(words) == 1:
            section = None
        if pin in SUPPLIES and words[:1] == ["RECT"] and abs(float(words[3]) - width) < 0.001:
            dropped["east"] += 1
            continue
        if section == "obs-met4":
            dropped["met4"] += 1
            continue
        if words[:2] == ["END", pin]:
            pin = None
        lines.append(line)
    return "".join(lines), dropped


def slow_as_fast(text):
    """Renames the slow view as the fast corner's, as a session with
    both corners loaded would write it. The grade's part of the library
    name is kept."""
    replacements = [
        (r"library \((fellhorn_mdm\w*)_ss_100C_1v60\)", r"library (\1_ff_n40C_1v95)"),
        (r"nom_temperature : 100\.0;", "nom_temperature : -40.0;"),
        (r"nom_voltage : 1\.60;", "nom_voltage : 1.95;"),
        (r'voltage_map\("VPWR", 1\.60\);', 'voltage_map("VPWR", 1.95);'),
    ]
    for pattern, new in replacements:
        text, count = re.subn(pattern, new, text)
        if count == 0:
            raise ValueError(f"'{pattern}' not found in the slow view")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    parser.add_argument("--slow", required=True, help="hand-off timing view at ss")
    parser.add_argument("--output", required=True, help="folder of the broken copies")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    with open(arguments.lef) as lef:
        abstract, dropped = break_abstract(lef.read())
    if not dropped["east"] or not dropped["met4"]:
        print(f"broken_views: nothing to drop in {arguments.lef}: {dropped}")
        return 1
    with open(os.path.join(arguments.output, "fellhorn_mdm.lef"), "w") as output:
        output.write(abstract)
    with open(arguments.slow) as liberty:
        try:
            fast = slow_as_fast(liberty.read())
        except ValueError as error:
            print(f"broken_views: {error}")
            return 1
    with open(os.path.join(arguments.output, "fellhorn_mdm.ff_n40C_1v95.lib"), "w") as output:
        output.write(fast)
    print(f"broken_views: {dropped['east']} east supply shapes and {dropped['met4']} met4 obstruction lines dropped; "
          f"slow view written as the fast one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
