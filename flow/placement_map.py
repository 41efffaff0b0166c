#!/usr/bin/env python3
"""Draw a placed DEF with its cells coloured by floorplan region, and the slice registers and spare cells apart."""
import argparse
import csv
import re

from congestion_map import read_die_and_macros, write_png

COLORS = {
    "macro": (110, 110, 110),
    "channel": (240, 150, 40),
    "hub": (60, 190, 90),
    "north band": (70, 130, 240),
    "south band": (170, 90, 220),
    "west strip": (60, 210, 220),
    "slice": (250, 60, 60),
    "hub slice": (255, 255, 255),
    "spare": (255, 230, 0),
}
BACKGROUND = (15, 15, 30)


def regions(macros):
    banks = sorted((m for m in macros if "bank" in m[0]), key=lambda m: m[1])
    row_bottom = min(m[2] for m in banks)
    row_top = max(m[4] for m in banks)
    boxes = [("hub", banks[3][3], row_bottom, banks[4][1], row_top),
             ("west strip", 0.0, row_bottom, banks[0][1], row_top)]
    for west, east in ((0, 1), (2, 3), (4, 5), (6, 7)):
        boxes.append(("channel", banks[west][3], row_bottom, banks[east][1], row_top))
    return boxes, row_bottom, row_top


def region_of(x, y, boxes, row_bottom, row_top):
    if y < row_bottom:
        return "south band"
    if y >= row_top:
        return "north band"
    for name, x1, y1, x2, y2 in boxes:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "channel"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slices", required=True, help="slice sites written by the slice stage")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels a micron")
    args = parser.parse_args()

    die, macros = read_die_and_macros(args.def_path, args.lef)
    if die is None or len(macros) < 9:
        raise SystemExit("placement map: die or macros missing in " + args.def_path)
    boxes, row_bottom, row_top = regions(macros)
    with open(args.slices) as handle:
        slices = {row["instance"].replace("\\", ""): row["group"] for row in csv.DictReader(handle)}
    if not slices:
        raise SystemExit("placement map: no slice sites in " + args.slices)

    width, height = int(die[0] * args.scale) + 1, int(die[1] * args.scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, color):
        for py in range(max(int((die[1] - y2) * args.scale), 0), min(int((die[1] - y1) * args.scale) + 1, height)):
            row = pixels[py]
            for px in range(max(int(x1 * args.scale), 0), min(int(x2 * args.scale) + 1, width)):
                row[px] = color

    for _, x1, y1, x2, y2 in macros:
        fill(x1, y1, x2, y2, COLORS["macro"])

    counts = {}
    spares = []
    with open(args.def_path) as handle:
        units = 1000
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
            if not match or match.group(2).startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
                continue
            name = match.group(1).replace("\\", "")
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if name.startswith("spare_"):
                spares.append((x, y))
                kind = "spare"
            elif name in slices:
                kind = "hub slice" if slices[name] in ("window", "score") else "slice"
            else:
                kind = region_of(x, y, boxes, row_bottom, row_top)
            counts[kind] = counts.get(kind, 0) + 1
            fill(x, y, x + 0.4, y + 0.27, COLORS[kind])

    # A spare cell is a dot too small to see, so each one gets a 2 um square on top.
    for x, y in spares:
        fill(x - 1.0, y - 1.0, x + 1.0, y + 1.0, COLORS["spare"])
    write_png(args.png, pixels)
    for kind in COLORS:
        if kind in counts:
            print(f"PLACEMENT {kind}: {counts[kind]} cells")


if __name__ == "__main__":
    main()
