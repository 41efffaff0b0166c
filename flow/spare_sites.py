#!/usr/bin/env python3
"""Choose the centres of the spare cell clusters from the registers' places."""

import argparse
import csv
import heapq
import sys
from collections import defaultdict

BIN_UM = 10.0


def read_registers(path):
    with open(path) as stream:
        return [(row["name"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(stream)]


def read_regions(path):
    with open(path) as stream:
        return [(row["region"], float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
                for row in csv.DictReader(stream)]


def region_of(x, y, regions):
    """The region whose box holds (x, y), else the nearest one."""
    best = None
    for name, x0, y0, x1, y1 in regions:
        distance = max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--registers", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--radius", type=float, required=True, help="cover radius in um (Manhattan)")
    parser.add_argument("--keep-out", action="append", default=[], metavar="Y0:Y1",
                        help="band of y in um where no centre is taken")
    parser.add_argument("--keep-out-box", action="append", default=[], metavar="X0:Y0:X1:Y1",
                        help="box in um where no centre is taken, such as a macro and its halo")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = read_registers(args.registers)
    regions = read_regions(args.regions)
    if not registers or not regions:
        sys.exit("spare_sites: no registers or no regions")
    bands = [tuple(float(v) for v in band.split(":")) for band in args.keep_out]
    boxes = [tuple(float(v) for v in box.split(":")) for box in args.keep_out_box]

    def allowed(x, y):
        return (not any(y0 <= y <= y1 for y0, y1 in bands)
                and not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes))

    # Registers by bin, so that a centre's neighbourhood is a few bins.
    bins = defaultdict(list)
    for index, (_, x, y) in enumerate(registers):
        bins[(int(x // BIN_UM), int(y // BIN_UM))].append(index)
    reach = int(args.radius // BIN_UM) + 1

    def near(x, y):
        bx, by = int(x // BIN_UM), int(y // BIN_UM)
        for i in range(bx - reach, bx + reach + 1):
            for j in range(by - reach, by + reach + 1):
                for index in bins.get((i, j), ()):
                    _, rx, ry = registers[index]
                    if abs(rx - x) + abs(ry - y) <= args.radius:
                        yield index

    # Candidates: each distinct register place (to 0.5 um) outside the keep-outs, never a
    # grid point. A place inside a keep-out offers the points just beyond its edges
    # instead. Greedy cover then takes, again and again, the candidate that covers the
    # most registers still uncovered.
    places = set()
    for _, x, y in registers:
        places.add((x, y))
        for band_y0, band_y1 in bands:
            if band_y0 <= y <= band_y1:
                places.update({(x, band_y0 - 0.5), (x, band_y1 + 0.5)})
        for box_x0, box_y0, box_x1, box_y1 in boxes:
            if box_x0 <= x <= box_x1 and box_y0 <= y <= box_y1:
                places.update({(x, box_y0 - 0.5), (x, box_y1 + 0.5), (box_x0 - 0.5, y), (box_x1 + 0.5, y)})
    candidates = sorted({(round(x * 2) / 2, round(y * 2) / 2) for x, y in places if allowed(x, y)})
    if not candidates:
        sys.exit("spare_sites: every register lies in a keep-out band")
    covered = [False] * len(registers)

    def gain(candidate):
        return sum(1 for index in near(*candidate) if not covered[index])

    # Lazy greedy: a candidate's gain only falls as registers are covered, so the head of
    # the heap is the best once its gain is fresh. Ties go to the lowest place.
    heap = [(-gain(c), c) for c in candidates]
    heapq.heapify(heap)
    clusters = []
    left = len(registers)
    while left > 0 and heap:
        negative, candidate = heapq.heappop(heap)
        fresh = gain(candidate)
        if fresh == 0:
            continue
        if fresh < -negative:
            heapq.heappush(heap, (-fresh, candidate))
            continue
        for index in near(*candidate):
            if not covered[index]:
                covered[index] = True
                left -= 1
        clusters.append((candidate, fresh))
    if left > 0:
        missed = [registers[i][0] for i in range(len(registers)) if not covered[i]]
        sys.exit(f"spare_sites: {left} registers lie beyond {args.radius} um of every allowed centre, "
                 f"such as {missed[0]}")

    # Name clusters region by region, west to east.
    by_region = defaultdict(list)
    for (x, y), count in clusters:
        by_region[region_of(x, y, regions)].append((x, y, count))
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cluster", "region", "x_um", "y_um", "covered"])
        for name, *_ in regions:
            for number, (x, y, count) in enumerate(sorted(by_region.get(name, []))):
                writer.writerow([f"{name}_{number:02d}", name, f"{x:.1f}", f"{y:.1f}", count])
    for name, *_ in regions:
        print(f"spare_sites: region {name} {len(by_region.get(name, []))} clusters")
    print(f"spare_sites: {len(clusters)} clusters cover {len(registers)} registers within {args.radius} um")


if __name__ == "__main__":
    main()
