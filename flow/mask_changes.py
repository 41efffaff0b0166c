#!/usr/bin/env python3
"""Wires and vias that differ between two routed DEFs of one placement, by layer and by net."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from congestion_map import read_die_and_macros, write_png

# Via masters of the kit's stack, by the metal layers that they join
VIA_LAYER = {f"{low}{low + 1}": f"V{low}" for low in range(1, 9)}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def via_layer(name, via_layers):
    if name in via_layers:
        return via_layers[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match and match.group(1) + match.group(2) in VIA_LAYER:
        return VIA_LAYER[match.group(1) + match.group(2)]
    raise ValueError(f"via {name} has no known cut layer")


def read_vias(text):
    """Cut layer of every via that the DEF defines."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return layers
    for block in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", block)
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", block) or re.search(r"\+ RECT (V\d)", block)
        if name and cut:
            layers[name.group(1)] = cut.group(1)
    return layers


def parse_wiring(statement, via_layers):
    """Shapes of one ROUTED or NEW statement as (layer, points, via or rect)."""
    words = statement.split()
    layer = words[0]
    rest = " ".join(words[1:])
    points = []
    x = y = None
    for match in POINT.finditer(rest):
        px = x if match.group(1) == "*" else int(match.group(1))
        py = y if match.group(2) == "*" else int(match.group(2))
        points.append((px, py))
        x, y = px, py
    tail = POINT.sub(" ", rest).split()
    tail = [word for word in tail if word not in ("TAPER", "+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "IOWIRE",
                                                   "RING", "BLOCKWIRE", "FILLWIRE", "DRCFILL")]
    shapes = []
    if "RECT" in tail:
        numbers = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])][:4]
        shapes.append((layer, tuple(points[:1]), ("RECT",) + tuple(numbers)))
        return shapes
    if len(points) >= 2:
        shapes.append((layer, tuple(points), ()))
    via_names = [word for word in tail if not re.fullmatch(r"-?\d+|N|S|E|W|FN|FS|FE|FW", word)]
    if via_names and points:
        shapes.append((via_layer(via_names[-1], via_layers), (points[-1],), (via_names[-1],)))
    return shapes


def read_nets(text, path, section_name, via_layers):
    section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no {section_name} section")
    nets = {}
    for block in section.group(1).split(";\n"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        shapes = set()
        routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", block)
        for statement in routed[1:]:
            statement = re.split(r"\s\+\s(?!SHAPE)", statement)[0]
            statement = statement.split(" + SHAPE")[0] if " + SHAPE" in statement and "RECT" not in statement else statement
            shapes.update(parse_wiring(statement.replace("\n", " "), via_layers))
        nets[name] = shapes
    return nets


# Each DEF is read once, for its vias, die and both sections of nets.
def read_wiring(path):
    text = open(path).read()
    via_layers = read_vias(text)
    return text, {section: read_nets(text, path, section, via_layers) for section in ("NETS", "SPECIALNETS")}


def shape_box(shape, half_width):
    layer, points, extra = shape
    if extra and extra[0] == "RECT":
        x, y = points[0]
        return (x + extra[1], y + extra[2], x + extra[3], y + extra[4])
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) - half_width, min(ys) - half_width, max(xs) + half_width, max(ys) + half_width)


# PICTURE
# Added wires in the colour of their layer over the dim outline of the macros,
# removed wires in grey, each touched window framed, marked cells in yellow.
LAYER_COLOURS = {"M2": (80, 140, 255), "M3": (60, 200, 120), "M4": (240, 90, 90), "M5": (230, 160, 40),
                 "M6": (200, 90, 230), "M7": (60, 220, 230)}
SCALE = 8


def draw(args, drawn, windows, grid):
    x0, y0, step_x, step_y = grid
    die, macros = read_die_and_macros(args.changed, args.lef)

    # The picture shows the touched windows and one window round them, within the die.
    columns = [column for column, _ in windows]
    rows = [row for _, row in windows]
    view_left = max(0.0, (x0 + (min(columns) - 1) * step_x) / args.units)
    view_bottom = max(0.0, (y0 + (min(rows) - 1) * step_y) / args.units)
    view_right = min(die[0], (x0 + (max(columns) + 2) * step_x) / args.units)
    view_top = min(die[1], (y0 + (max(rows) + 2) * step_y) / args.units)
    width = int((view_right - view_left) * SCALE) + 1
    height = int((view_top - view_bottom) * SCALE) + 1
    pixels = [[(15, 15, 30)] * width for _ in range(height)]

    def fill(box_um, colour):
        left, bottom, right, top = box_um
        left, right = left - view_left, right - view_left
        bottom, top = bottom - view_bottom, top - view_bottom
        for row in range(max(0, int(bottom * SCALE)), min(height, int(top * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(left * SCALE)), min(width, int(right * SCALE) + 1)):
                line[column] = colour

    for _, left, bottom, right, top in macros:
        fill((left, bottom, right, top), (60, 60, 60))
    for (column, row) in windows:
        left = (x0 + column * step_x) / args.units
        bottom = (y0 + row * step_y) / args.units
        right = left + step_x / args.units
        top = bottom + step_y / args.units
        for edge in ((left, bottom, right, bottom), (left, top, right, top), (left, bottom, left, top),
                     (right, bottom, right, top)):
            fill(edge, (120, 120, 160))
    for added in (False, True):
        for shape, is_added in drawn:
            if is_added != added or shape[0].startswith("V"):
                continue
            box = [value / args.units for value in shape_box(shape, 20)]
            fill(box, LAYER_COLOURS.get(shape[0], (255, 255, 255)) if added else (130, 130, 130))
    if args.mark:
        names = set(open(args.mark).read().split())
        with open(args.changed) as stream:
            for line in stream:
                match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1) in names:
                    x, y = int(match.group(2)) / args.units, int(match.group(3)) / args.units
                    fill((x - 0.6, y - 0.6, x + 1.2, y + 1.2), (255, 230, 0))
                if line.startswith("END COMPONENTS"):
                    break
    write_png(args.png, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF before the change")
    parser.add_argument("changed", help="routed DEF after the change")
    parser.add_argument("--window", type=float, default=10.0,
                        help="largest window edge in um: the die is cut into equal windows no larger than this")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--windows-out", help="file for the windows that changed shapes touch, one 'column row' a line")
    parser.add_argument("--nets-out", help="file for the nets whose wiring changed")
    parser.add_argument("--png", help="picture of the die with the changed wires and the windows that they touch")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for the picture")
    parser.add_argument("--mark", help="file of cell names to mark in the picture, one a line")
    args = parser.parse_args()

    layers_added = defaultdict(int)
    layers_removed = defaultdict(int)
    changed_nets = {}
    windows = defaultdict(set)
    _, base_wiring = read_wiring(args.base)
    changed_text, changed_wiring = read_wiring(args.changed)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    changed_text, re.M)
    if not die:
        raise ValueError(f"{args.changed}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    columns = math.ceil((x1 - x0) / (args.window * args.units))
    rows = math.ceil((y1 - y0) / (args.window * args.units))
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / rows
    drawn = []
    for section in ("NETS", "SPECIALNETS"):
        base = base_wiring[section]
        changed = changed_wiring[section]
        for name in sorted(set(base) | set(changed)):
            before = base.get(name, set())
            after = changed.get(name, set())
            if before == after:
                continue
            changed_nets[name] = section
            for shapes, counter in ((after - before, layers_added), (before - after, layers_removed)):
                for shape in shapes:
                    counter[shape[0]] += 1
                    drawn.append((shape, counter is layers_added))
                    left, bottom, right, top = shape_box(shape, 20)
                    left, right, bottom, top = left - x0, right - x0, bottom - y0, top - y0
                    for column in range(max(0, int(left // step_x)), min(columns - 1, int(right // step_x)) + 1):
                        for row in range(max(0, int(bottom // step_y)), min(rows - 1, int(top // step_y)) + 1):
                            windows[(column, row)].add(name)

    layers = sorted(set(layers_added) | set(layers_removed), key=lambda name: (name[0] != "M", name))
    print(f"mask changes: {len(changed_nets)} nets with changed wiring "
          f"({sum(1 for s in changed_nets.values() if s == 'SPECIALNETS')} special)")
    for layer in layers:
        print(f"mask changes: {layer}: {layers_added[layer]} shapes added, {layers_removed[layer]} removed")
    print(f"mask changes: layers changed: {', '.join(layers) if layers else 'none'}")
    print(f"mask changes: {len(windows)} of the die's {columns} x {rows} windows "
          f"({step_x / args.units:.2f} x {step_y / args.units:.2f} um) touched")
    if args.windows_out:
        with open(args.windows_out, "w") as stream:
            for (column, row), names in sorted(windows.items()):
                stream.write(f"{column} {row} {' '.join(sorted(names))}\n")
    if args.png:
        draw(args, drawn, windows, (x0, y0, step_x, step_y))
    if args.nets_out:
        with open(args.nets_out, "w") as stream:
            stream.write("\n".join(sorted(changed_nets)) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"mask changes: cannot run: {error}")
        sys.exit(1)
