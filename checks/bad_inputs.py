#!/usr/bin/env python3
"""Deliberately broken copies of the checks' inputs, each of which its check must fail on."""

import argparse
import csv
import os
import re
import shutil
import sys


def stop(message):
    print(f"bad_inputs: {message}")
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        stop(f"{where}: expected exactly one {old!r}, found {text.count(old)}")
    return text.replace(old, new)


# CHAIN LIST WITH TWO FLOPS SWAPPED
def swap_chain_list(source, target, chain=3, position=100):
    with open(source, newline="") as stream:
        rows = list(csv.reader(stream))
    index = [number for number, row in enumerate(rows)
             if row[:2] in ([str(chain), str(position)], [str(chain), str(position + 1)])]
    if len(index) != 2:
        stop(f"{source}: chain {chain} has no positions {position} and {position + 1}")
    first, second = index
    rows[first][3], rows[second][3] = rows[second][3], rows[first][3]
    with open(target, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)


# NETLIST WITH ONE LINK BROKEN
# The scan input of one flop is tied to the scan input of the flop before it, so the
# chain skips a flop and the skipped flop drives no scan input.
def break_link(source, chains, target, chain=5, position=500):
    with open(chains, newline="") as stream:
        names = {(row["chain"], row["position"]): row["instance"] for row in csv.DictReader(stream)}
    victim = names.get((str(chain), str(position)))
    if victim is None:
        stop(f"{chains}: no chain {chain} position {position}")
    with open(source) as stream:
        text = stream.read()
    head = re.search(r"\\" + re.escape(victim) + r"\s+\(", text)
    if not head:
        stop(f"{source}: no instance {victim}")
    end = text.index(";", head.end())
    statement = text[head.end():end]
    skipped = names[(str(chain), str(position - 1))]
    before = re.search(r"\\" + re.escape(skipped) + r"\s+\(", text)
    skipped_si = re.search(r"\.SI\(([^)]*)\)", text[before.end():text.index(";", before.end())]).group(1)
    changed = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({skipped_si})", statement, count=1)
    if changed == statement:
        stop(f"{source}: {victim} has no SI connection to change")
    with open(target, "w") as stream:
        stream.write(text[:head.end()] + changed + text[end:])


# RTL WITH ONE CONTROL REGISTER LEFT WITHOUT RESET
def drop_reset(sources, target_dir):
    os.makedirs(target_dir, exist_ok=True)
    copies = []
    changed = False
    for source in sources:
        target = os.path.join(target_dir, os.path.basename(source))
        shutil.copyfile(source, target)
        if os.path.basename(source) == "surface_sequencer.sv":
            with open(target) as stream:
                text = stream.read()
            text = replace_once(text, "slot_phase <= 5'b00001;", "slot_phase <= {slot_phase[3:0], slot_phase[4]};",
                                target)
            with open(target, "w") as stream:
                stream.write(text)
            changed = True
        copies.append(target)
    if not changed:
        stop("no surface_sequencer.sv among the sources")
    print(" ".join(copies))


# NETLIST WITH A THIRD OF ITS CELLS IN SLVT
def raise_slvt(source, target):
    with open(source) as stream:
        lines = stream.readlines()
    count = 0
    with open(target, "w") as stream:
        for line in lines:
            match = re.match(r"^(\s*\w+_ASAP7_75t_)L(\s)", line)
            if match:
                count += 1
                if count % 3 != 0:
                    line = match.group(1) + "SL" + line[match.end() - 1:]
            stream.write(line)
    if count == 0:
        stop(f"{source}: no LVT cells")


# FLOORPLAN WITH THE TOP QUARTER OF ITS ROWS REMOVED
def shrink_core(source, target):
    with open(source) as stream:
        lines = stream.readlines()
    heights = sorted({int(line.split()[4]) for line in lines if line.startswith("ROW ")})
    if not heights:
        stop(f"{source}: no rows")
    limit = heights[len(heights) * 3 // 4]
    with open(target, "w") as stream:
        for line in lines:
            if line.startswith("ROW ") and int(line.split()[4]) >= limit:
                continue
            stream.write(line)


# LAYOUT WITH ONE SLICE REGISTER MOVED BY 2 UM
def move_slice(source, sites, target):
    with open(sites, newline="") as stream:
        victim = next(csv.DictReader(stream))["instance"]
    with open(source) as stream:
        text = stream.read()
    pattern = re.compile(r"(- " + re.escape(victim) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)")
    match = pattern.search(text)
    if not match:
        stop(f"{source}: slice register {victim} not placed")
    x = int(match.group(2)) + 2000
    with open(target, "w") as stream:
        stream.write(text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}" + text[match.end():])


# LAYOUT WITH CLOCK PINS MOVED
# Each named pin leaves its net of the tree and joins either the net of the clk port, so it
# is clocked ahead of the tree, or the leaf net of the nearest flop, so it is clocked with
# the registers instead of after them.
def reclock(source, target, onto, *pins):
    with open(source) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    places = {}
    flops = []
    if onto == "nearest":
        for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                            text[:start], re.M):
            places[name] = (int(x), int(y))
            if master.startswith("SDFH"):
                flops.append((name, int(x), int(y)))
    for pin in pins:
        instance, name = pin.rsplit("/", 1)
        token = f" ( {instance} {name} )"
        if nets.count(token) != 1:
            stop(f"{source}: pin {pin} is on {nets.count(token)} nets")
        nets = nets.replace(token, "", 1)
        if onto == "root":
            anchor = re.search(r"\n\s*- clk \( PIN clk \)", nets)
        else:
            if instance not in places:
                stop(f"{source}: {instance} is not placed")
            x, y = places[instance]
            nearest = min(flops, key=lambda flop: abs(flop[1] - x) + abs(flop[2] - y))[0]
            anchor = re.search(re.escape(f" ( {nearest} CLK )"), nets)
        if not anchor:
            stop(f"{source}: no net to move {pin} to")
        nets = nets[:anchor.end()] + token + nets[anchor.end():]
    with open(target, "w") as stream:
        stream.write(text[:start] + nets + text[end:])


# LAYOUT WITH THE SCAN_EN LEAVES OF ONE TOP BUFFER MERGED
# Every scan enable pin under the top buffer with the most leaves moves onto the first of its
# leaf nets, so one BUFx4 drives them all and the others drive nothing.
def merge_scan_enable_leaves(source, target):
    with open(source) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for match in re.finditer(r"\n\s*- (scan_en\S*)(.*?);", text[start:end], re.S):
        nets[match.group(1)] = (match.start(2) + start, match.end(2) + start,
                                re.findall(r"\( (\S+) (\S+) \)", match.group(2)))
    driven = {}
    for name, (_, _, pins) in nets.items():
        for instance, pin in pins:
            if pin == "Y":
                driven[instance] = name
    tops = []
    for name, (_, _, pins) in nets.items():
        leaves = [driven[instance] for instance, pin in pins
                  if pin == "A" and re.match(r"scan_en_tree_\d+_0_", instance) and instance in driven]
        if leaves:
            tops.append((-len(leaves), name, leaves))
    if not tops:
        stop(f"{source}: no scan_en top buffer with leaves")
    _, top, leaves = min(tops)
    moved = [pin for leaf in leaves[1:] for pin in nets[leaf][2] if pin[1] == "SE"]
    edits = []
    for leaf in leaves[1:]:
        begin, finish, _ = nets[leaf]
        edits.append((begin, finish, re.sub(r"\s*\( \S+ SE \)", "", text[begin:finish])))
    begin, finish, _ = nets[leaves[0]]
    segment = text[begin:finish]
    last = [match.end() for match in re.finditer(r"\( \S+ \S+ \)", segment)][-1]
    added = "".join(f" ( {instance} SE )" for instance, _ in moved)
    edits.append((begin, finish, segment[:last] + added + segment[last:]))
    for begin, finish, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[finish:]
    with open(target, "w") as stream:
        stream.write(text)
    print(f"bad_inputs: {len(moved)} scan enable pins of {len(leaves)} leaves under {top} moved onto {leaves[0]}")


# LAYOUT WITHOUT THE SPARE CELLS OF ONE REGION
# The removed cells' pins leave their nets too, which breaks the scan chains through them, so
# the copy serves the spares check alone.
def drop_spares(source, target, region="hub"):
    with open(source) as stream:
        lines = stream.readlines()
    kept = []
    header = None
    inside = False
    skipping = False
    dropped = 0
    for line in lines:
        text = line.strip()
        if text.startswith("COMPONENTS "):
            header = len(kept)
            inside = True
        elif text.startswith("END COMPONENTS"):
            inside = False
        elif inside and (skipping or re.match(rf"- spare_{region}_\d+_", text)):
            dropped += not skipping
            skipping = not text.endswith(";")
            continue
        kept.append(line)
    if header is None or dropped == 0:
        stop(f"{source}: no spare cells of {region}")
    count = int(kept[header].split()[1])
    kept[header] = f"COMPONENTS {count - dropped} ;\n"
    text = "".join(kept)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets, pins = re.subn(rf"\s*\( spare_{region}_\d+_\w+ \S+ \)", "", text[start:end])
    with open(target, "w") as stream:
        stream.write(text[:start] + nets + text[end:])
    print(f"bad_inputs: {dropped} spare cells of {region} removed, with {pins} pins on nets")


# LAYOUT WITH ONE MORE SPARE IN USE
# The spare goes in as a repair buffer on the output net of the nearest register that is not a
# spare: its input leaves the tie net for that net, and it takes over one load of the net.
def use_spare(source, target, spare="spare_north_00_bufx4_0"):
    with open(source) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    tied = re.findall(rf"\s*\( {re.escape(spare)} A \)", nets)
    if len(tied) != 1 or f"( {spare} Y )" in nets:
        stop(f"{source}: {spare} is not an unused spare with its input on one net")
    tie = re.search(r"\n\s*- (\S+)[^;]*" + re.escape(tied[0]), nets).group(1)
    if not tie.endswith("_tie"):
        stop(f"{source}: the input of {spare} is on {tie}, not on a tie net")

    placements = re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                            text[:start], re.M)
    places = {name: (int(x), int(y)) for name, _, x, y in placements}
    if spare not in places:
        stop(f"{source}: {spare} is not placed")
    x, y = places[spare]
    registers = sorted((abs(int(rx) - x) + abs(int(ry) - y), name) for name, master, rx, ry in placements
                       if re.match(r"(SDFH|DFF)", master) and not name.startswith("spare_"))
    for _, register in registers[:50]:
        output = f"( {register} QN )"
        if nets.count(output) != 1:
            continue
        head = nets.rfind("\n    - ", 0, nets.index(output))
        statement = nets[head:nets.index(";", nets.index(output))]
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ", 1)[0])
        loads = [(name, pin) for name, pin in pins
                 if name != register and pin != "SI" and not name.startswith("spare_") and name != "PIN"]
        if loads:
            break
    else:
        stop(f"{source}: no register near {spare} with an output net to take a load from")
    net = re.match(r"\n    - (\S+)", statement).group(1)
    load = f"( {loads[0][0]} {loads[0][1]} )"
    nets = nets.replace(tied[0], "", 1)
    nets = nets.replace(statement, statement.replace(load, f"( {spare} A )", 1), 1)
    nets += f"\n    - {spare}_y ( {spare} Y ) {load} + USE SIGNAL ;"
    count = re.match(r"\nNETS (\d+) ;", nets)
    nets = f"\nNETS {int(count.group(1)) + 1} ;" + nets[count.end():]
    with open(target, "w") as stream:
        stream.write(text[:start] + nets + text[end:])
    print(f"bad_inputs: {spare} taken off {tie}, on {net} of {register}, driving {loads[0][0]}/{loads[0][1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap-chain-list", "break-link", "drop-reset", "raise-slvt", "shrink-core",
                                         "move-slice", "reclock", "merge-scan-enable-leaves", "drop-spares",
                                         "use-spare"])
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()
    handlers = {"swap-chain-list": swap_chain_list, "break-link": break_link, "drop-reset": None,
                "raise-slvt": raise_slvt, "shrink-core": shrink_core, "move-slice": move_slice,
                "reclock": reclock, "merge-scan-enable-leaves": merge_scan_enable_leaves,
                "drop-spares": drop_spares, "use-spare": use_spare}
    if args.kind == "drop-reset":
        drop_reset(args.inputs[:-1], args.inputs[-1])
    else:
        handlers[args.kind](*args.inputs)


if __name__ == "__main__":
    main()
