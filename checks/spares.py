#!/usr/bin/env python3
"""Unused spare cells of every master within reach of every register, and the spares' share of the placed cells."""

import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import spare_use  # noqa: E402

# Flip-flops and latches of the kit, which leaves out the clock gates (ICG)
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="layout database (final.def, or the placed DEF before routing)")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--masters", nargs="+", required=True, help="masters of which a spare must be in reach")
    parser.add_argument("--radius", type=float, required=True, help="largest distance in um, centre to centre")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the placed cells")
    args = parser.parse_args()

    # One read of the kit's LEFs serves the connections and the sizes.
    design = layout.Def(args.design, nets=True)
    cells = layout.platform_lef(args.platform)
    connections = spare_use.Connections.from_def(design, cells.directions)
    scale = float(design.units)
    used = spare_use.used_spares(connections)

    # CELLS
    # A spare flop in use is a register like any other.
    registers = []
    spares = []
    placed = 0
    problems = []
    unplaced = []
    missing_sizes = set()
    for name, (master, location) in design.components.items():
        name = layout.bare(name)
        if master.startswith(("fakeram", *layout.PHYSICAL)):
            continue
        placed += 1
        spare = name.startswith("spare_")
        register = REGISTER.match(master) and (not spare or name in used)
        if not spare and not register:
            continue
        if master not in cells.sizes:
            missing_sizes.add(master)
            continue
        if location is None:
            unplaced.append(name)
            continue
        width, height = cells.sizes[master]
        centre = (location[0] / scale + width / 2.0, location[1] / scale + height / 2.0)
        if spare:
            spares.append((name, master, centre))
        if register:
            registers.append((name, master, centre))
    if missing_sizes:
        fail(f"{args.design}: no LEF size for {', '.join(sorted(missing_sizes)[:5])}")
    if not registers:
        fail(f"{args.design}: no registers")
    if unplaced:
        problems.append(f"{len(unplaced)} registers or spare cells not placed, first {unplaced[0]}")

    # NAMES
    by_region = Counter()
    clusters = {}
    used_in_cluster = {}
    unnamed = []
    for name, _, _ in spares:
        match = spare_use.SPARE.match(name)
        if not match:
            unnamed.append(name)
            continue
        region, number = match.group(1), match.group(2)
        by_region[region] += 1
        clusters.setdefault(region, set()).add(number)
        if name in used:
            used_in_cluster.setdefault(f"{region}_{number}", []).append(f"{match.group(3)}_{match.group(4)}")
    if unnamed:
        problems.append(f"{len(unnamed)} spare cells not named spare_<region>_<NN>_<kind>_<n>, first {unnamed[0]}")

    # DISTANCES
    # Only an unused spare can take the next change.
    worst = (0.0, None, None)
    beyond = set()
    for master in args.masters:
        of_master = [name for name, spare_master, _ in spares if spare_master == master]
        places = [centre for name, spare_master, centre in spares if spare_master == master and name not in used]
        if not places:
            problems.append(f"no unused spare {master} ({len(of_master)} spares, all used)")
            continue
        farthest = (0.0, None)
        far = 0
        for name, _, (x, y) in registers:
            distance = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in places)
            if distance > farthest[0]:
                farthest = (distance, name)
            if distance > args.radius:
                far += 1
                beyond.add(name)
        print(f"spares: {master}: {len(of_master)} spares, {len(of_master) - len(places)} used, farthest register "
              f"from an unused one {farthest[0]:.2f} um ({farthest[1]}), {far} beyond {args.radius:g} um")
        if farthest[0] > worst[0]:
            worst = (farthest[0], master, farthest[1])
    if beyond:
        problems.append(f"{len(beyond)} registers beyond {args.radius:g} um of an unused spare of some master, "
                        f"first {sorted(beyond)[0]}")

    # SHARE
    share = 100.0 * len(spares) / placed
    if share > args.max_share:
        problems.append(f"spare cells are {share:.2f}% of the placed cells, more than {args.max_share:g}%")

    by_master = Counter(master for _, master, _ in spares)
    print("spares: by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print("spares: by region: " + ", ".join(f"{region} {count} ({len(clusters[region])} clusters)"
                                            for region, count in sorted(by_region.items())))

    # USED SPARES
    used_by_master = Counter(master for name, master, _ in spares if name in used)
    print("spares: used by master: "
          + (", ".join(f"{master} {count}" for master, count in sorted(used_by_master.items())) or "none"))
    print("spares: used by cluster: " + ("; ".join(f"{cluster} {' '.join(sorted(cells))}"
                                                   for cluster, cells in sorted(used_in_cluster.items())) or "none"))
    for name in sorted(used):
        print(f"spares: used {name}: {used[name]}")

    for problem in problems:
        print(f"spares: {problem}")
    used_flops = sum(1 for name, _, _ in registers if name in used)
    figures = (f"{len(registers)} registers ({used_flops} of them spare flip-flops in use), largest distance to the "
               f"nearest unused spare of a master {worst[0]:.2f} um ({worst[1]} from {worst[2]}), "
               f"{len(beyond)} registers beyond {args.radius:g} um; {len(spares)} spare cells of {placed} placed cells, "
               f"share {share:.2f}% (limit {args.max_share:g}%), {len(used)} of them used, in {args.design}")
    if problems:
        fail(figures)
    print(f"spares: PASS {figures}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(f"cannot run: {error}")
