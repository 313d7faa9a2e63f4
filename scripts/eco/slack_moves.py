#!/usr/bin/env python3
"""Endpoint slacks of two sign-off runs side by side: the worst of each, and every endpoint that moved."""
import argparse
import glob
import os
import sys


def slacks(run):
    found = {}
    files = glob.glob(os.path.join(run, "timing", "*", "*", "sta.tsv"))
    if not files:
        sys.exit(f"no timing/MODE/CORNER/sta.tsv under {run}")
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 6:
                    sys.exit(f"{path}: cannot read '{line.strip()}'")
                _, kind, check, _, value, endpoint = fields[:6]
                found[(mode, corner, kind, check, endpoint)] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    arguments = parser.parse_args()

    before = slacks(arguments.before)
    after = slacks(arguments.after)
    only = set(before) ^ set(after)
    for key in sorted(only):
        print("only in " + ("before" if key in before else "after") + ": " + " ".join(key))

    for kind in ("max", "min"):
        worst_before = min(value for key, value in before.items() if key[2] == kind)
        worst_after = min(value for key, value in after.items() if key[2] == kind)
        print(f"worst {'setup' if kind == 'max' else 'hold'}: {worst_before:+.3f} ns before, {worst_after:+.3f} ns after")

    moved = sorted(((after[key] - before[key]) * 1000, key) for key in set(before) & set(after)
                   if abs(after[key] - before[key]) * 1000 > arguments.limit_ps)
    print(f"{len(moved)} endpoint checks moved by more than {arguments.limit_ps:g} ps")
    for change, (mode, corner, kind, check, endpoint) in moved:
        key = (mode, corner, kind, check, endpoint)
        print(f"{change:+8.1f} ps  {mode} {corner} {kind} {check} {endpoint}: "
              f"{before[key]:+.3f} -> {after[key]:+.3f} ns")


if __name__ == "__main__":
    main()
