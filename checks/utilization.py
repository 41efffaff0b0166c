#!/usr/bin/env python3
"""Starting utilization of the floorplan: standard cells after scan replacement and macros over the core."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="layout database after scan replacement (2_scan_swap.def)")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--target", type=float, default=53.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either way")
    args = parser.parse_args()

    try:
        design = layout.Def(args.design)
        sizes = layout.platform_lef(args.platform).sizes
    except (OSError, ValueError) as error:
        fail(str(error))
    if not design.rows:
        fail(f"{args.design}: no rows, so no core area")

    # The core is the box around the rows; cut_rows leaves holes at the macros but keeps the outline.
    scale = float(design.units)
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    unknown_sites = {row[0] for row in design.rows} - set(sizes)
    if unknown_sites:
        fail(f"{args.design}: no LEF size for site {', '.join(sorted(unknown_sites))}")
    x1 = max(row[1] + row[3] * sizes[row[0]][0] * scale for row in design.rows)
    y1 = max(row[2] + row[4] * sizes[row[0]][1] * scale for row in design.rows)
    core_area = (x1 - x0) * (y1 - y0) / scale / scale

    cells = 0.0
    macros = 0.0
    counted = 0
    scan_flops = 0
    missing = set()
    for master, _ in design.components.values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram7_"):
            macros += width * height
        elif not master.startswith(layout.PHYSICAL):
            cells += width * height
            counted += 1
            scan_flops += master.startswith("SDFH")
    if missing:
        fail(f"{args.design}: no LEF size for {', '.join(sorted(missing)[:5])}")
    if scan_flops == 0:
        fail(f"{args.design}: no scan flops, so scan replacement has not run")

    utilization = 100.0 * (cells + macros) / core_area
    figures = (f"utilization {utilization:.2f}% ({counted} cells with {scan_flops} scan flops {cells:.1f} um2, "
               f"macros {macros:.1f} um2, core {(x1 - x0) / scale:.3f} x {(y1 - y0) / scale:.3f} um = "
               f"{core_area:.1f} um2), target {args.target:.0f}% +-{args.tolerance:.1f}")
    if abs(utilization - args.target) > args.tolerance:
        fail(f"{figures} in {args.design}")
    print(f"utilization: PASS {figures} in {args.design}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(f"cannot run: {error}")
