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


def drops(folder, net):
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
    supply = max(volts for _, _, volts in rows)
    return [(x, y, (supply - volts) * 1000) for x, y, volts in rows]


def worst(points, box=None):
    inside = [drop for x, y, drop in points
              if box is None or (box[0] <= x <= box[2] and box[1] <= y <= box[3])]
    return max(inside) if inside else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spots", help="flow/LEVEL/power_eco.tcl")
    parser.add_argument("before", help="own IR check folder of the closed database")
    parser.add_argument("after", help="own IR check folder of the ECO'd database")
    args = parser.parse_args()

    text = Path(args.spots).read_text()
    boxes = {name: [float(value) for value in box] for name, box in tcl_dict(text, "hot_spots").items()}
    targets = tcl_dict(text, "hot_spot_targets")

    failures = 0
    print(f"{'spot':<16}{'rail':<6}{'before':>8}{'after':>8}{'change':>9}{'target':>8}")
    for spot, values in targets.items():
        for net, percent in zip(values[::2], values[1::2]):
            box = None if spot == "worst" else boxes.get(spot)
            if spot != "worst" and box is None:
                print(f"FAIL {spot}: no box")
                failures += 1
                continue
            before = worst(drops(args.before, net), box)
            after = worst(drops(args.after, net), box)
            if before is None or after is None:
                print(f"FAIL {spot} {net}: no terminal in the box")
                failures += 1
                continue
            change = 100.0 * (after - before) / before
            met = change <= -float(percent)
            failures += not met
            print(f"{spot:<16}{net:<6}{before:8.3f}{after:8.3f}{change:8.1f}%{-float(percent):7.0f}%"
                  f"  {'met' if met else 'FAIL'}")
    if failures:
        print(f"hot-spots: FAIL, {failures} targets not met")
        return 1
    print("hot-spots: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
