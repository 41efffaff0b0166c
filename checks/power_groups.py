#!/usr/bin/env python3
"""Sign-off's power at the workload, split into the clock tree, registers, combinational cells, hold cells, SRAMs,
unused spare cells and the spare cells that a change has used."""

import argparse
import csv
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import spare_use  # noqa: E402

GROUPS = ("clock tree", "registers", "combinational", "hold cells", "SRAMs", "spares", "change")


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# Instances that drive a clock net of the layout: tree buffers, clock gates and the SRAM taps.
def clock_drivers(design, def_path):
    drivers = {instance for net, use in design.net_use.items() if use == "CLOCK"
               for instance, pin in design.nets[net] if pin in ("Y", "GCLK")}
    if not drivers:
        fail(f"no clock net drivers in {def_path}")
    return drivers


# CHANGE
# The change's cells are the spares that the layout uses. A list of them, when given, must name
# the same cells.
def change_cells(connections, args):
    used = spare_use.used_spares(connections)
    if not args.change:
        return set(used), f"{len(used)} spare cells in use in {args.def_path}"
    try:
        with open(args.change) as stream:
            listed = {layout.bare(line.strip()) for line in stream if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.change}: {error}")
    if not listed:
        fail(f"no cells in {args.change}")
    unlisted = sorted(set(used) - listed)
    unused = sorted(listed - set(used))
    if unlisted or unused:
        fail(f"{args.change} and {args.def_path} disagree: {len(unused)} listed cells not used spares"
             f"{f' (first {unused[0]})' if unused else ''}, {len(unlisted)} used spares not listed"
             f"{f' (first {unlisted[0]})' if unlisted else ''}")
    return listed, f"{len(listed)} cells of {args.change}, the spares in use in {args.def_path}"


def group_of(instance, cell, drivers, change):
    if instance in change:
        return "change"
    if instance.startswith("spare_"):
        return "spares"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if instance.startswith("hold"):
        return "hold cells"
    if instance in drivers:
        return "clock tree"
    if re.match(r"(SDFH|DFF)", cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of sign-off's power check")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that sign-off read")
    parser.add_argument("--limits", required=True, help="the limits file, whose [power] table states each SRAM's own figure")
    parser.add_argument("--total-mw", type=float, help="sign-off's power figure, which the groups must add up to")
    parser.add_argument("--change", help="the spare cells that a change used, one name a line")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()

    # Sign-off adds the stated figure of each SRAM to what its typical view gives.
    try:
        with open(args.limits, "rb") as stream:
            stated = tomllib.load(stream)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no stated SRAM power in {args.limits}: {error}")
    try:
        design, connections = spare_use.read_layout(args.def_path, args.platform)
        drivers = clock_drivers(design, args.def_path)
        change, source = change_cells(connections, args)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.def_path}: {error}")
    totals = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    seen = set()
    try:
        with open(args.instances) as stream:
            for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
                try:
                    watts = float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    fail(f"{args.instances}: cannot read line {number}")
                instance = layout.bare(row["instance"])
                seen.add(instance)
                group = group_of(instance, row["cell"], drivers, change)
                totals[group] += watts * 1000.0
                if group == "SRAMs":
                    if row["cell"] not in stated:
                        fail(f"no stated power for {row['cell']} in {args.limits}")
                    totals[group] += float(stated[row["cell"]])
                if watts > 0.0:
                    counts[group] += 1
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")

    total = sum(totals.values())
    missing = change - seen
    if missing:
        fail(f"{len(missing)} cells of the change are not in {args.instances}, such as {sorted(missing)[0]}")
    print(f"power_groups: change: {source}")
    for group in GROUPS:
        print(f"power_groups: {group:14s} {totals[group]:8.2f} mW  {counts[group]:6d} cells  "
              f"{100.0 * totals[group] / total:5.1f}%")
    if args.total_mw is not None and abs(total - args.total_mw) > 0.01 * args.total_mw:
        fail(f"the groups add up to {total:.2f} mW against sign-off's {args.total_mw:.2f} mW")
    print(f"power_groups: total {total:.2f} mW")


if __name__ == "__main__":
    main()
