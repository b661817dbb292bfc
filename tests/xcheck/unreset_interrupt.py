#!/usr/bin/env python3
# ------------------------------------------------------------------
# unreset_interrupt.py  RTL copy whose interrupt registers skip reset
# ------------------------------------------------------------------

import argparse
import glob
import os
import sys

# The interrupt enable and status then hold their power-up value, so
# mcu_irq and mcu_wake stay unknown after every reset.
EDITS = {
    "control_registers.sv": [
        ("irq_enable <= 3'b000;", "irq_enable <= irq_enable;"),
        ("irq_status <= 3'b000;", "irq_status <= irq_status;"),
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
                print(f"unreset_interrupt: '{old}' not found once in {name}")
                return 1
            text = text.replace(old, new)
        with open(os.path.join(arguments.output, name), "w") as copy:
            copy.write(text)
    print(f"unreset_interrupt: RTL with unreset interrupt registers in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
