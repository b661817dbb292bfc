#!/usr/bin/env python3
# ------------------------------------------------------------------
# changed_runs.py  runs whose cases differ from a release
# ------------------------------------------------------------------

import argparse
import filecmp
import os
import sys


def run_folders(root):
    if not os.path.isdir(root):
        raise SystemExit("changed_runs: no folder %s" % root)
    return {name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name))}


def same_run(left, right):
    names = sorted(set(os.listdir(left)) | set(os.listdir(right)))
    for name in names:
        first = os.path.join(left, name)
        second = os.path.join(right, name)
        if not (os.path.isfile(first) and os.path.isfile(second)):
            return False
        if not filecmp.cmp(first, second, shallow=False):
            return False
    return True


def read_list(path):
    listed = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                problems.append("%s:%d: %s has no reason" % (path, number, fields[0]))
            elif fields[0] in listed:
                problems.append("%s:%d: %s is listed twice" % (path, number, fields[0]))
            else:
                listed[fields[0]] = fields[1]
    return listed, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the cases of a copy with a release's")
    parser.add_argument("cases", help="cases of the copy")
    parser.add_argument("--release", required=True, help="cases written by the release's sources")
    parser.add_argument("--patched", required=True, help="cases written by the copy's model")
    parser.add_argument("--list", required=True, help="runs that may differ, each with its reason")
    arguments = parser.parse_args()

    listed, problems = read_list(arguments.list)
    copy_runs = run_folders(arguments.cases)
    release_runs = run_folders(arguments.release)
    patched_runs = run_folders(arguments.patched)
    if not copy_runs or not release_runs:
        problems.append("no runs to compare")

    # Runs that only one side has
    for run in sorted(copy_runs ^ release_runs):
        problems.append("%s is in only one of the copy and the release" % run)
    for run in sorted(copy_runs ^ patched_runs):
        problems.append("%s is in only one of the copy and its model's output" % run)
    for run in sorted(set(listed) - copy_runs):
        problems.append("%s is listed but has no cases" % run)

    for run in sorted(copy_runs & release_runs):
        if run in patched_runs and not same_run(os.path.join(arguments.cases, run),
                                                os.path.join(arguments.patched, run)):
            problems.append("%s differs from what the copy's model writes" % run)
        changed = not same_run(os.path.join(arguments.cases, run), os.path.join(arguments.release, run))
        if changed and run in listed:
            print("cases: %-16s changed: %s" % (run, listed[run]))
        elif changed:
            problems.append("%s differs from the release and is not listed" % run)
        elif run in listed:
            problems.append("%s is listed but equals the release" % run)
        else:
            print("cases: %-16s equals the release" % run)

    for problem in problems:
        print("cases: FAIL %s" % problem)
    print("cases: %d runs compared, %d listed as changed, %d problems"
          % (len(copy_runs & release_runs), len(listed), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
