#!/usr/bin/env python3
# ------------------------------------------------------------------
# unreset_track_gain.py  RTL copy whose tracker gain skips reset
# ------------------------------------------------------------------

import argparse
import glob
import os
import sys

# TRACK_GAIN then keeps its power-up value until the host writes it, so
# every tracked burst reports a phase that depends on that value.
EDITS = {
    "detector.sv": [
        ("track_gain    <= 3'd1;", "track_gain    <= track_gain;"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for path in sorted(glob.glob(os.path.join(arguments.rtl, "*.sv"))):
        name = os.path.basename(path)
        with open(path) as source:
            text = source.read()
        for old, new in EDITS.get(name, []):
            if text.count(old) != 1:
                print(f"unreset_track_gain: '{old}' not found once in {name}")
                return 1
            text = text.replace(old, new)
        with open(os.path.join(arguments.output, name), "w") as copy:
            copy.write(text)
    print(f"unreset_track_gain: RTL with an unreset tracker gain in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
