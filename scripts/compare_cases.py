#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_cases.py  cases against an earlier release's
# ------------------------------------------------------------------

import argparse
import os
import sys

# setup.hex words that an extended run may change: the five counts and
# the watchdog
SETUP_COUNTS = {0, 1, 2, 3, 4, 9}


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def setup_words(lines):
    return [line for line in lines if line and not line.startswith("@") and not line.startswith("//")]


def compare_extended(run, earlier, current):
    faults = []
    for name in sorted(os.listdir(earlier)):
        old_path = os.path.join(earlier, name)
        new_path = os.path.join(current, name)
        if not os.path.exists(new_path):
            faults.append(f"{run}/{name} is missing")
            continue
        old = read_lines(old_path)
        new = read_lines(new_path)
        if name == "setup.hex":
            old_words = setup_words(old)
            new_words = setup_words(new)
            if len(old_words) != len(new_words):
                faults.append(f"{run}/setup.hex has {len(new_words)} words, release had {len(old_words)}")
                continue
            for index, (before, after) in enumerate(zip(old_words, new_words)):
                if before != after and index not in SETUP_COUNTS:
                    faults.append(f"{run}/setup.hex word {index} changed from {before} to {after}")
        else:
            # The ingress stream ends with the end command, which moves
            # behind the added steps.
            kept = old[:-1] if name == "ingress.hex" else old
            if new[:len(kept)] != kept:
                faults.append(f"{run}/{name} does not begin with the release's {len(kept)} lines")
    for name in sorted(os.listdir(current)):
        if not os.path.exists(os.path.join(earlier, name)):
            faults.append(f"{run}/{name} is new")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--earlier", required=True, help="case folder of the earlier release")
    parser.add_argument("--current", required=True, help="case folder of this release")
    parser.add_argument("--extended", nargs="*", default=[], help="runs with steps added at their end")
    parser.add_argument("--new", nargs="*", default=[], help="runs that the earlier release lacks")
    parser.add_argument("--listing", required=True, help="document whose table lists the extended runs")
    parser.add_argument("--release", required=True, help="name of the earlier release")
    arguments = parser.parse_args()

    listing = read_lines(arguments.listing)
    status = 0
    for run in arguments.extended:
        if not any(line.split()[:1] == [run] for line in listing):
            print(f"cases: FAIL {run} is extended but not listed in {arguments.listing}")
            status = 1

    runs = sorted(name for name in os.listdir(arguments.earlier) if os.path.isdir(os.path.join(arguments.earlier, name)))
    if not runs:
        sys.exit(f"cases: FAIL no runs under {arguments.earlier}")
    for run in runs:
        earlier = os.path.join(arguments.earlier, run)
        current = os.path.join(arguments.current, run)
        if not os.path.isdir(current):
            print(f"cases: FAIL {run} is missing")
            status = 1
            continue
        same = sorted(os.listdir(earlier)) == sorted(os.listdir(current)) and all(
            read_lines(os.path.join(earlier, name)) == read_lines(os.path.join(current, name)) for name in os.listdir(earlier))
        if same:
            print(f"cases: {run} equals release {arguments.release}")
        elif run in arguments.extended:
            faults = compare_extended(run, earlier, current)
            if faults:
                for fault in faults:
                    print(f"cases: FAIL {fault}")
                status = 1
            else:
                print(f"cases: {run} extends release {arguments.release}, whose steps it begins with")
        else:
            print(f"cases: FAIL {run} differs from release {arguments.release}")
            status = 1

    # Every run beyond the earlier release's must be listed as new
    current = sorted(name for name in os.listdir(arguments.current) if os.path.isdir(os.path.join(arguments.current, name)))
    for run in arguments.new:
        if run in runs:
            print(f"cases: FAIL {run} is listed as new but release {arguments.release} has it")
            status = 1
        elif run not in current:
            print(f"cases: FAIL {run} is listed as new but missing")
            status = 1
        else:
            print(f"cases: {run} is new since release {arguments.release}")
    for run in current:
        if run not in runs and run not in arguments.new:
            print(f"cases: FAIL {run} is not in release {arguments.release} and not listed as new")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
