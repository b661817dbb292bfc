#!/usr/bin/env python3
# ------------------------------------------------------------------
# unresolved_budgets.py  hand-off SDC copies with unresolved budgets
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^{}]*\}\]")
BUDGET = re.compile(r"-clock \[get_clocks \{(\w+)\}\](.*?) -reference_pin \[get_pins \{[^{}]*\}\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off SDC of one mode and corner")
    parser.add_argument("--output", required=True, help="folder of the broken copies")
    arguments = parser.parse_args()

    with open(arguments.sdc) as sdc:
        text = sdc.read()
    count = len(REFERENCE.findall(text))
    if count == 0:
        print(f"unresolved_budgets: no reference pin in {arguments.sdc}")
        return 1
    os.makedirs(arguments.output, exist_ok=True)

    # The budgets as the project's constraints state them, before the
    # helper has resolved them
    helper = "source /opt/signoff/sdc.tcl\n" + BUDGET.sub(r"{*}[at_mean_arrival \1]\2", text)
    with open(os.path.join(arguments.output, "helper.sdc"), "w") as output:
        output.write(helper)

    # The budgets counted from the clock's edge at the pin, as a writer
    # that drops the reference pins would leave them
    with open(os.path.join(arguments.output, "unreferenced.sdc"), "w") as output:
        output.write(REFERENCE.sub("", text))

    print(f"unresolved_budgets: {count} port budgets left to the helper in helper.sdc and without their reference pin "
          f"in unreferenced.sdc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
