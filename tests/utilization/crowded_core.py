#!/usr/bin/env python3
# ------------------------------------------------------------------
# crowded_core.py  floorplan DEF copy with the top rows removed
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--share", type=float, default=0.2, help="share of rows taken off the top")
    arguments = parser.parse_args()

    with open(arguments.floorplan) as def_file:
        lines = def_file.readlines()
    heights = sorted({int(line.split()[4]) for line in lines if line.startswith("ROW ")})
    if not heights:
        print(f"crowded_core: no rows in {arguments.floorplan}")
        return 1
    limit = heights[int(len(heights) * (1.0 - arguments.share))]

    # The same cells then sit on a smaller core
    kept = [line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) >= limit)]
    with open(arguments.output, "w") as output:
        output.writelines(kept)
    print(f"crowded_core: {len(lines) - len(kept)} rows from y {limit} up removed in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
