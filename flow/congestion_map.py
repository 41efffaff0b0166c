#!/usr/bin/env python3
"""Draw the global route's use of each gcell from its guides, and list the fullest gcells."""
import argparse
import re
import struct
import zlib
from collections import defaultdict

# ROUTING LAYERS
# Track pitch in nm, direction, and the share that the supply mesh and the
# global router's adjustment leave to signals (flow/power.tcl, flow/route.tcl).
LAYERS = {
    "M2": (36, "H", 0.80 * 0.87),
    "M3": (36, "V", 0.90),
    "M4": (48, "H", 0.90),
    "M5": (48, "V", 0.90 * 0.93),
    "M6": (64, "H", 0.90 * 0.86),
    "M7": (64, "V", 0.90 * 0.85),
}
MACRO_BLOCKED = {"M2", "M3", "M4"}


def read_die_and_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    die = None
    macros = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] / dbu, numbers[3] / dbu)
            match = re.match(r"\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
                macros.append((match.group(1), x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    return die, macros


# GUIDES
# A guide longer than one gcell is a wire that takes a track in each gcell it
# crosses. One-gcell guides are vias and pin access and take no track here.
def read_demand(guide_path, gcell):
    demand = defaultdict(int)
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in LAYERS:
                continue
            x1, y1, x2, y2 = (int(v) for v in fields[:4])
            layer = fields[4]
            first_x, first_y = x1 // gcell, y1 // gcell
            last_x, last_y = (x2 - 1) // gcell, (y2 - 1) // gcell
            if LAYERS[layer][1] == "H" and last_x > first_x:
                for column in range(first_x, last_x + 1):
                    demand[(column, first_y, layer)] += 1
            elif LAYERS[layer][1] == "V" and last_y > first_y:
                for row in range(first_y, last_y + 1):
                    demand[(first_x, row, layer)] += 1
    return demand


# Guides of the named nets, as rectangles in database units.
def read_net_guides(guide_path, names):
    boxes = defaultdict(list)
    with open(guide_path) as handle:
        net = None
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0] if fields[0] in names else None
            elif net and len(fields) == 5 and fields[4] in LAYERS:
                boxes[net].append(tuple(int(v) for v in fields[:4]))
    return boxes


def usage_map(demand, die, macros, gcell_um, dbu_gcell):
    columns = int(die[0] / gcell_um) + 1
    rows = int(die[1] / gcell_um) + 1
    usage = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            cx, cy = (column + 0.5) * gcell_um, (row + 0.5) * gcell_um
            covered = any(x1 <= cx <= x2 and y1 <= cy <= y2 for _, x1, y1, x2, y2 in macros)
            used = {"H": 0, "V": 0}
            capacity = {"H": 0.0, "V": 0.0}
            for layer, (pitch, direction, share) in LAYERS.items():
                if covered and layer in MACRO_BLOCKED:
                    continue
                capacity[direction] += dbu_gcell / pitch * share
                used[direction] += demand.get((column, row, layer), 0)
            usage[row][column] = max(used[d] / capacity[d] if capacity[d] else 0.0 for d in "HV")
    return usage


# PICTURE
def color(value):
    stops = [(0.0, (20, 20, 80)), (0.4, (30, 110, 220)), (0.6, (40, 190, 90)),
             (0.8, (240, 220, 40)), (1.0, (230, 40, 30)), (1.2, (255, 255, 255))]
    value = min(max(value, 0.0), stops[-1][0])
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, usage, macros, gcell_um, scale, net_boxes=(), dbu=1000):
    rows = len(usage)
    columns = len(usage[0])
    pixels = []
    for y in range(rows * scale):
        row = rows - 1 - y // scale
        pixels.append([color(usage[row][x // scale]) for x in range(columns * scale)])
    for _, x1, y1, x2, y2 in macros:
        left, right = int(x1 / gcell_um * scale), int(x2 / gcell_um * scale)
        top, bottom = int((rows - y2 / gcell_um) * scale), int((rows - y1 / gcell_um) * scale)
        for x in range(max(left, 0), min(right, columns * scale)):
            for y in (top, bottom - 1):
                if 0 <= y < rows * scale:
                    pixels[y][x] = (160, 160, 160)
        for y in range(max(top, 0), min(bottom, rows * scale)):
            for x in (left, right - 1):
                if 0 <= x < columns * scale:
                    pixels[y][x] = (160, 160, 160)
    # Named nets in magenta, one pixel wide along their guides.
    for x1, y1, x2, y2 in net_boxes:
        left, right = int(x1 / dbu / gcell_um * scale), int(x2 / dbu / gcell_um * scale)
        top, bottom = int((rows - y2 / dbu / gcell_um) * scale), int((rows - y1 / dbu / gcell_um) * scale)
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        for x in range(max(left, 0), min(max(right, left + 1), columns * scale)):
            if 0 <= middle_y < rows * scale:
                pixels[middle_y][x] = (255, 0, 255)
        for y in range(max(top, 0), min(max(bottom, top + 1), rows * scale)):
            if 0 <= middle_x < columns * scale:
                pixels[y][middle_x] = (255, 0, 255)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gcell", type=int, default=570, help="gcell size in database units")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    parser.add_argument("--png", required=True)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--nets", help="file of net names, one a line, whose guides are drawn over the map")
    args = parser.parse_args()

    die, macros = read_die_and_macros(args.def_path, args.lef)
    if die is None or not macros:
        raise SystemExit("congestion map: no die area or no macros in " + args.def_path)
    demand = read_demand(args.guide, args.gcell)
    if not demand:
        raise SystemExit("congestion map: no wires in " + args.guide)
    gcell_um = args.gcell / args.dbu
    usage = usage_map(demand, die, macros, gcell_um, args.gcell * 1000 // args.dbu)
    net_boxes = {}
    if args.nets:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        net_boxes = read_net_guides(args.guide, names)
        missing = names - set(net_boxes)
        if missing:
            raise SystemExit(f"congestion map: no guides for {len(missing)} nets, such as {sorted(missing)[0]}")
    draw(args.png, usage, macros, gcell_um, args.scale, [box for boxes in net_boxes.values() for box in boxes],
         args.dbu)

    cells = sorted(((value, column, row) for row, line in enumerate(usage) for column, value in enumerate(line)),
                   reverse=True)
    total = len(cells)
    for bound in (0.8, 0.9, 1.0):
        share = sum(1 for value, *_ in cells if value > bound) / total
        print(f"CONGESTION gcells above {bound:.0%}: {100 * share:.2f}%")
    for value, column, row in cells[:args.top]:
        print(f"CONGESTION {value:.0%} at ({column * gcell_um:.1f}, {row * gcell_um:.1f}) um")
    for name, boxes in sorted(net_boxes.items()):
        x1 = min(box[0] for box in boxes) / args.dbu
        y1 = min(box[1] for box in boxes) / args.dbu
        x2 = max(box[2] for box in boxes) / args.dbu
        y2 = max(box[3] for box in boxes) / args.dbu
        peak = max(usage[row][column]
                   for box in boxes
                   for row in range(int(box[1] / args.dbu / gcell_um), int((box[3] - 1) / args.dbu / gcell_um) + 1)
                   for column in range(int(box[0] / args.dbu / gcell_um), int((box[2] - 1) / args.dbu / gcell_um) + 1)
                   if row < len(usage) and column < len(usage[0]))
        print(f"CONGESTION net {name} from ({x1:.1f}, {y1:.1f}) to ({x2:.1f}, {y2:.1f}) um, fullest gcell {peak:.0%}")


if __name__ == "__main__":
    main()
