#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or a layout database."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import netlist  # noqa: E402

CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fakeram7_\w+$")
HEAD = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)
SKIPPED = ("input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1")


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def netlist_masters(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    masters = []
    for statement in netlist.Netlist.statements(body):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement.split()[0] in SKIPPED:
            continue
        match = HEAD.match(statement)
        if not match:
            fail(f"{path}: cannot read statement: {statement[:100]}")
        masters.append(match.group(1).lstrip("\\"))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist (.v) or layout database (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"missing input {args.design}")
    if args.design.endswith(".def"):
        masters = [master for master, _ in layout.Def(args.design).components.values()]
    else:
        masters = netlist_masters(args.design)

    counts = {"L": 0, "SL": 0, "R": 0}
    physical = 0
    macros = 0
    unknown = set()
    for master in masters:
        if MACRO.match(master):
            macros += 1
        elif master.startswith(layout.PHYSICAL):
            physical += 1
        elif CELL.match(master):
            counts[CELL.match(master).group(1)] += 1
        else:
            unknown.add(master)
    if unknown:
        fail(f"{args.design}: cells of no known threshold voltage: {', '.join(sorted(unknown)[:5])}")
    total = sum(counts.values())
    if total == 0:
        fail(f"{args.design}: no standard cells found")

    share = 100.0 * counts["SL"] / total
    figures = (f"SLVT {share:.2f}% of {total} cells (LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}; "
               f"{macros} macros and {physical} physical cells not counted), limit {args.limit:.0f}%")
    if share > args.limit:
        fail(f"{figures} in {args.design}")
    print(f"slvt_share: PASS {figures} in {args.design}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(f"cannot run: {error}")
