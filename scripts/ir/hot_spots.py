#!/usr/bin/env python3
"""Drop at each power-virus hot spot before and after the power ECO, against its targets."""
import argparse
import csv
import re
import sys
from pathlib import Path


def tcl_dict(text, name):
    match = re.search(r"^set %s \{(.*?)^\}" % name, text, re.S | re.M)
    if not match:
        sys.exit(f"hot-spots: FAIL, no 'set {name}' block")
    entries = {}
    for line in match.group(1).strip().splitlines():
        key, value = re.match(r"\s*(\S+)\s+\{(.*)\}\s*$", line).groups()
        entries[key] = value.split()
    return entries


def drops(folder, net, supply):
    path = Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"hot-spots: FAIL, {path} missing")
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not rows:
        sys.exit(f"hot-spots: FAIL, {path} holds no terminal")
    if net == "VSS":
        return [(x, y, volts * 1000) for x, y, volts in rows]
    return [(x, y, (supply - volts) * 1000) for x, y, volts in rows]


def whole(folder, net):
    path = Path(folder) / "summary.txt"
    match = re.search(r"^%s whole ([0-9.]+) mV" % net, path.read_text() if path.is_file() else "", re.M)
    if not match:
        sys.exit(f"hot-spots: FAIL, no {net} whole line in {path}")
    return float(match.group(1))


def worst(points, box=None):
    inside = [drop for x, y, drop in points
              if box is None or (box[0] <= x <= box[2] and box[1] <= y <= box[3])]
    return max(inside) if inside else None


def report(spot, net, before, after, percent):
    change = 100.0 * (after - before) / before
    met = change <= -float(percent)
    print(f"{spot:<16}{net:<6}{before:8.3f}{after:8.3f}{change:8.1f}%{-float(percent):7.0f}%"
          f"  {'met' if met else 'FAIL'}")
    return 0 if met else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spots", help="flow/LEVEL/power_eco.tcl")
    parser.add_argument("before", help="own IR check folder of the closed database")
    parser.add_argument("after", help="own IR check folder of the ECO'd database")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts, as the IR check takes it")
    args = parser.parse_args()

    text = Path(args.spots).read_text()
    boxes = {name: [float(value) for value in box] for name, box in tcl_dict(text, "hot_spots").items()}
    targets = tcl_dict(text, "hot_spot_targets")

    failures = 0
    print(f"{'spot':<16}{'rail':<6}{'before':>8}{'after':>8}{'change':>9}{'target':>8}")
    for spot, values in targets.items():
        for net, percent in zip(values[::2], values[1::2]):
            if spot == "whole":
                before, after = whole(args.before, net), whole(args.after, net)
                failures += report(spot, net, before, after, percent)
                continue
            box = None if spot == "worst" else boxes.get(spot)
            if spot != "worst" and box is None:
                print(f"FAIL {spot}: no box")
                failures += 1
                continue
            before = worst(drops(args.before, net, args.supply), box)
            after = worst(drops(args.after, net, args.supply), box)
            if before is None or after is None:
                print(f"FAIL {spot} {net}: no terminal in the box")
                failures += 1
                continue
            failures += report(spot, net, before, after, percent)
    if failures:
        print(f"hot-spots: FAIL, {failures} targets not met")
        return 1
    print("hot-spots: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
