#!/usr/bin/env python3
"""Sign-off's power at the workload, split into the clock tree, registers, combinational cells, hold cells, SRAMs
and spare cells."""

import argparse
import csv
import re
import sys
import tomllib

GROUPS = ("clock tree", "registers", "combinational", "hold cells", "SRAMs", "spares")


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# Instances that drive a clock net of the layout: tree buffers, clock gates and the SRAM taps.
def clock_drivers(def_path):
    drivers = set()
    with open(def_path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_path}")
    for net in re.split(r"\n\s*- ", text[start:end])[1:]:
        if "+ USE CLOCK" not in net:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.split("+", 1)[0]):
            if pin in ("Y", "GCLK"):
                drivers.add(instance.replace("\\", ""))
    if not drivers:
        fail(f"no clock net drivers in {def_path}")
    return drivers


def group_of(instance, cell, drivers):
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
    args = parser.parse_args()

    # Sign-off adds the stated figure of each SRAM to what its typical view gives.
    try:
        with open(args.limits, "rb") as stream:
            stated = tomllib.load(stream)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no stated SRAM power in {args.limits}: {error}")
    drivers = clock_drivers(args.def_path)
    totals = {group: 0.0 for group in GROUPS}
    counts = {group: 0 for group in GROUPS}
    try:
        with open(args.instances) as stream:
            for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
                try:
                    watts = float(row["total_w"])
                except (KeyError, TypeError, ValueError):
                    fail(f"{args.instances}: cannot read line {number}")
                instance = row["instance"].replace("\\", "")
                group = group_of(instance, row["cell"], drivers)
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
    for group in GROUPS:
        print(f"power_groups: {group:14s} {totals[group]:8.2f} mW  {counts[group]:6d} cells  "
              f"{100.0 * totals[group] / total:5.1f}%")
    if args.total_mw is not None and abs(total - args.total_mw) > 0.01 * args.total_mw:
        fail(f"the groups add up to {total:.2f} mW against sign-off's {args.total_mw:.2f} mW")
    print(f"power_groups: total {total:.2f} mW")


if __name__ == "__main__":
    main()
