#!/usr/bin/env python3
# ------------------------------------------------------------------
# weak_driver.py  SRAM address nets behind delay cells
# ------------------------------------------------------------------

import argparse
import re
import sys

# Every buffer that drives an SRAM address or mask pin becomes a delay
# cell, whose weak output gives slews over the limit.
parser = argparse.ArgumentParser(description="SRAM address nets behind weak drivers")
parser.add_argument("--design", required=True, help="final DEF")
parser.add_argument("--output", required=True, help="DEF with the weak drivers")
args = parser.parse_args()

text = open(args.design).read()
drivers = set()
for line in text[text.index("\nNETS "):].splitlines():
    if not re.search(r"\( \S+u_macro (addr|wmask)\d\[", line):
        continue
    drivers.update(inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line) if pin == "X")
if not drivers:
    sys.exit("weak_driver: no buffer drives an SRAM address or mask pin")

count = 0
for driver in sorted(drivers):
    text, swapped = re.subn(r"(\n    - " + re.escape(driver) + r" )sky130_fd_sc_hd__\S+", r"\1sky130_fd_sc_hd__dlygate4sd3_1", text, count=1)
    count += swapped
open(args.output, "w").write(text)
print(f"weak_driver: {count} drivers of SRAM address and mask pins are now sky130_fd_sc_hd__dlygate4sd3_1")
