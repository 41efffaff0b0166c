#!/usr/bin/env python3
"""Every slice register stands within a set distance of its scripted site."""

import argparse
import csv
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


# DEF orientations by their database names, as the slice list gives them
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def fail(message):
    print(f"slices: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="layout database (final.def, or the placed DEF before routing)")
    parser.add_argument("--sites", required=True, help="slice list (group,instance,x_um,y_um,orient)")
    parser.add_argument("--limit", type=float, default=1.0, help="largest distance in um")
    args = parser.parse_args()

    try:
        design = layout.Def(args.design)
    except (OSError, ValueError) as error:
        fail(str(error))
    if not os.path.isfile(args.sites):
        fail(f"missing input {args.sites}")
    placed = {layout.bare(name): value for name, value in design.components.items()}
    scale = float(design.units)

    sites = []
    with open(args.sites, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["group", "instance", "x_um", "y_um", "orient"]:
            fail(f"{args.sites}: unexpected header {reader.fieldnames}")
        for row in reader:
            try:
                sites.append((row["group"], layout.bare(row["instance"]), float(row["x_um"]), float(row["y_um"]),
                              row["orient"]))
            except (TypeError, ValueError):
                fail(f"{args.sites}: cannot read line {reader.line_num}")
    if not sites:
        fail(f"{args.sites}: no slice registers")

    worst = (0.0, None)
    far = []
    missing = []
    turned = 0
    groups = {}
    for group, name, x, y, orient in sites:
        if name not in placed or placed[name][1] is None:
            missing.append(name)
            continue
        px, py, porient = placed[name][1]
        distance = math.hypot(px / scale - x, py / scale - y)
        groups.setdefault(group, [0, 0.0])
        groups[group][0] += 1
        groups[group][1] = max(groups[group][1], distance)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > args.limit:
            far.append((distance, name, group))
        turned += ORIENTATIONS.get(porient, porient) != orient

    for group, (count, largest) in sorted(groups.items()):
        print(f"slices: {group}: {count} registers, largest distance {largest:.3f} um")
    for distance, name, group in sorted(far, reverse=True)[:10]:
        print(f"slices: {name} ({group}) is {distance:.3f} um from its site")
    for name in missing[:10]:
        print(f"slices: {name} is not placed in {args.design}")
    figures = (f"{len(sites)} slice registers, largest distance {worst[0]:.3f} um"
               f"{f' ({worst[1]})' if worst[1] else ''}, limit {args.limit:.1f} um, "
               f"{len(far)} beyond it, {len(missing)} missing, {turned} in another orientation")
    if far or missing:
        fail(f"{figures} in {args.design}")
    print(f"slices: PASS {figures} in {args.design}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(f"cannot run: {error}")
