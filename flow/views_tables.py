import argparse
import csv
import pathlib
import re
import statistics
import sys

# Interfaces of the pin table, in the order of the notes.
INTERFACES = [
    ("event", r"^ev_"),
    ("warp", r"^warp_"),
    ("report", r"^trk_"),
    ("clocks and reset", r"^(clk|ring_clk|rst_n)$"),
    ("ring", r"^ring_(rst_n|in_|out_)"),
    ("scan", r"^scan_"),
]
BUDGETS = [
    ("event", "ev_valid", "ev_ready"),
    ("warp", "warp_valid", "warp_ready"),
    ("report", "trk_ready", "trk_valid"),
    ("ring", "ring_in_valid", "ring_out_valid"),
    ("scan 0 to 7", "scan_in[0]", "scan_out[0]"),
    ("scan 8", "scan_in[8]", "scan_out[8]"),
]


def fail(message):
    sys.exit(f"views_tables: {message}")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# LEF
def read_lef(path):
    text = pathlib.Path(path).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    symmetry = re.search(r"SYMMETRY ([^;]*);", text)
    pins = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, flags=re.S):
        layer = None
        shapes = []
        for line in match.group(2).split("\n"):
            fields = line.split()
            if fields and fields[0] == "LAYER":
                layer = fields[1]
            elif fields and fields[0] == "RECT":
                shapes.append((layer, *map(float, fields[1:5])))
        pins[match.group(1)] = shapes
    if not size or not pins:
        fail(f"{path} has no SIZE or no pins")
    return float(size.group(1)), float(size.group(2)), (symmetry.group(1).split() if symmetry else []), pins


def side_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def pin_rows(width, height, pins):
    buses = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side, offset = side_of(shapes[0], width, height)
        buses.setdefault(base, []).append((name, side, shapes[0][0], offset))
    rows = []
    for interface, pattern in INTERFACES:
        for base in sorted(name for name in buses if re.match(pattern, name)):
            members = buses.pop(base)
            sides = sorted({member[1] for member in members})
            layers = sorted({member[2] for member in members})
            offsets = sorted(member[3] for member in members)
            label = f"``{base}[{len(members) - 1}:0]``" if len(members) > 1 else f"``{base}``"
            span = f"{offsets[0]:.3f}" if len(offsets) == 1 else f"{offsets[0]:.3f} to {offsets[-1]:.3f}"
            rows.append([interface, label, ", ".join(sides), ", ".join(layers), span])
    if buses:
        fail(f"pins outside every interface: {', '.join(sorted(buses))}")
    return rows


def strap_rows(pins):
    rows = []
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            shapes = [shape for shape in pins.get(net, []) if shape[0] == layer]
            if not shapes:
                fail(f"{net} has no {layer} strap")
            vertical = (shapes[0][4] - shapes[0][2]) > (shapes[0][3] - shapes[0][1])
            centres = sorted(((s[1] + s[3]) / 2 if vertical else (s[2] + s[4]) / 2) for s in shapes)
            widths = {round((s[3] - s[1]) if vertical else (s[4] - s[2]), 3) for s in shapes}
            pitch = statistics.median(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0
            span = (min(s[2] for s in shapes), max(s[4] for s in shapes)) if vertical else \
                (min(s[1] for s in shapes), max(s[3] for s in shapes))
            rows.append([net, layer, "vertical" if vertical else "horizontal", str(len(shapes)),
                         f"{','.join(f'{w:g}' for w in sorted(widths))}",
                         f"{'x' if vertical else 'y'} = {centres[0]:.2f} + {pitch:g} k",
                         f"{span[0]:.3f} to {span[1]:.3f}"])
    return rows


# CLOCKS
def latency_rows(view_dir, corners):
    rows = []
    for corner in corners:
        path = pathlib.Path(view_dir) / f"clock_arrival_{corner}.csv"
        groups = {}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                groups.setdefault((row["clock"], row["kind"]), []).append(
                    (float(row["early_ps"]), float(row["late_ps"])))
        for clock, kind, label in (("clk", "register", "``clk`` registers"), ("clk", "sram", "``clk`` SRAMs"),
                                   ("ring_clk", "register", "``ring_clk`` registers")):
            values = groups.get((clock, kind))
            if not values:
                fail(f"no {kind} of {clock} in {path}")
            middle = statistics.mean((early + late) / 2 for early, late in values)
            rows.append([corner, label, f"{len(values):,}", f"{middle:.1f}",
                         f"{min(v[0] for v in values):.1f}", f"{max(v[1] for v in values):.1f}"])
    return rows


def budget_rows(view_dir, corners):
    delays = {}
    for corner in corners:
        text = (pathlib.Path(view_dir) / f"lupus_eft_func_{corner}.sdc").read_text()
        for line in text.split("\n"):
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                             r".*\[get_ports \{([^}]+)\}\]$", line)
            if match:
                direction, value, clock, side, port = match.groups()
                delays[(corner, port, direction, side)] = (clock, float(value))
    rows = []
    for interface, source, sink in BUDGETS:
        cells = [interface]
        for corner in corners:
            try:
                clock, input_max = delays[(corner, source, "input", "max")]
                input_min = delays[(corner, source, "input", "min")][1]
                output_max = delays[(corner, sink, "output", "max")][1]
                output_min = delays[(corner, sink, "output", "min")][1]
            except KeyError as missing:
                fail(f"no delay {missing} in the {corner} SDC")
            cells.append(f"{input_min:.1f} / {input_max:.1f}, {output_min:.1f} / {output_max:.1f}")
        rows.append([cells[0], f"``{clock}``"] + cells[1:])
    return rows


def chain_rows(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), [row["clock"], 0])[1] += 1
    if len(chains) == 0:
        fail(f"no chains in {path}")
    return [[str(chain), f"``{clock}``", f"{length:,}"] for chain, (clock, length) in sorted(chains.items())]


# VIEWS CHECK
def max_delays(view_dir, corner):
    """{port: bound} of the max delays without clock latency in the standalone SDC (rst_n)."""
    sdc = (pathlib.Path(view_dir) / f"lupus_eft_func_{corner}.sdc").read_text().replace("\\\n", " ")
    bounds = {}
    for line in sdc.split("\n"):
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            for port in re.findall(r"-from \[get_ports \{([^}]+)\}\]", line):
                bounds[port] = float(line.split()[-1])
    return bounds


def check_rows(check_dir, view_dir, corners):
    """Largest difference of each kind of figure, the ring link and the reset bound."""
    rows = []
    links = []
    resets = []
    for corner in corners:
        path = pathlib.Path(check_dir) / f"compare_{corner}.csv"
        liberty = pathlib.Path(view_dir) / f"lupus_eft_{corner}.lib"
        if not path.exists() or path.stat().st_mtime < liberty.stat().st_mtime:
            fail(f"{path} is missing or older than {liberty}: run make check-views first")
        with open(path) as handle:
            figures = list(csv.DictReader(handle))
        bounds = max_delays(view_dir, corner)
        if not bounds:
            fail(f"no max delay without clock latency in the {corner} SDC")
        for port, bound in sorted(bounds.items()):
            row = [row for row in figures if row["port"] == port and row["figure"] == "setup"]
            if not row:
                fail(f"no setup figure of {port} in {path}")
            block, model = float(row[0]["block_ps"]), float(row[0]["model_ps"])
            rows.append([corner, "max delay without clock latency", "1",
                         f"{float(row[0]['difference_ps']):+.2f}", f"``{port}``"])
            resets.append([corner, f"``{port}``", f"{bound:g}", f"{block:.1f}", f"{model:.1f}",
                           f"{bound - block:.1f}"])
        figures = [row for row in figures if row["port"] not in bounds]
        for kind in ("setup", "hold", "clock-to-output max", "clock-to-output min"):
            chosen = [row for row in figures if row["figure"] == kind]
            worst = max(chosen, key=lambda row: abs(float(row["difference_ps"])))
            rows.append([corner, kind, str(len(chosen)), f"{float(worst['difference_ps']):+.2f}",
                         f"``{worst['port']}``"])
        model = {(row["port"], row["figure"]): float(row["model_ps"]) for row in figures}
        output = min(model[(port, "clock-to-output min")] for port, figure in model
                     if port.startswith("ring_out_") and figure == "clock-to-output min")
        hold = max(model[(port, "hold")] for port, figure in model
                   if port.startswith("ring_in_") and figure == "hold")
        links.append([corner, f"{output:.1f}", f"{hold:.1f}", f"{output - hold:.1f}"])
    return rows, links, resets


# DOCUMENT
def replace(text, name, lines, source):
    begin = f".. table {name} begins"
    end = f".. table {name} ends"
    if begin not in text or end not in text:
        fail(f"the document has no place for the table {name}")
    block = [begin, "", f"Generated by ``flow/views_tables.py`` from {source}.", ""] + lines + ["", end]
    start = text.index(begin)
    stop = text.index(end) + len(end)
    return text[:start] + "\n".join(block) + text[stop:]


def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the integration notes.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--layout", required=True, help="the layout the views came from, as the notes name it")
    parser.add_argument("--checks", required=True, help="work folder of the views check")
    args = parser.parse_args()

    views = pathlib.Path(args.views)
    width, height, symmetry, pins = read_lef(views / "lupus_eft.lef")
    source = f"the views of {args.layout}"
    text = pathlib.Path(args.doc).read_text()

    orientations = ["R0"] + [{"X": "MX", "Y": "MY"}[axis] for axis in symmetry if axis in ("X", "Y")]
    if "X" in symmetry and "Y" in symmetry:
        orientations.append("R180")
    text = replace(text, "outline", table(["Figure", "Value"], [
        ["Outline", f"{width:g} x {height:g} um"],
        ["Area", f"{width * height:,.1f} um²"],
        ["Orientations", ", ".join(orientations)],
        ["Signal pins", str(len(pins) - 2)],
    ]), f"``lupus_eft.lef`` of {args.layout}")
    text = replace(text, "pins", table(["Interface", "Port", "Side", "Layer", "Offset (um)"],
                                       pin_rows(width, height, pins)),
                   f"``lupus_eft.lef`` of {args.layout}")
    text = replace(text, "straps", table(["Net", "Layer", "Direction", "Count", "Width (um)", "Centres (um)",
                                          "Extent (um)"], strap_rows(pins)),
                   f"``lupus_eft.lef`` of {args.layout}")
    corners = ["SS", "TT", "FF"]
    text = replace(text, "latency", table(["Corner", "Sinks", "Count", "Mean (ps)", "Earliest (ps)", "Latest (ps)"],
                                          latency_rows(views, corners)), source)
    text = replace(text, "budgets", table(["Interface", "Clock"] + [f"{corner}: input, output (ps)"
                                                                     for corner in ("SS", "FF")],
                                          budget_rows(views, ["SS", "FF"])), source)
    text = replace(text, "chains", table(["Chain", "Clock", "Length"], chain_rows(views / "scan_chains.csv")),
                   f"``scan_chains.csv`` of {args.layout}")
    rows, links, resets = check_rows(args.checks, views, ["SS", "FF"])
    text = replace(text, "check", table(["Corner", "Figure", "Ports", "Largest difference (ps)", "Port"], rows),
                   f"the views check on {args.layout}")
    text = replace(text, "ring", table(["Corner", "Earliest ``ring_out_*`` (ps)", "Largest ``ring_in_*`` hold (ps)",
                                        "Margin (ps)"], links),
                   f"the Liberty views of {args.layout}, as timed by the views check")
    text = replace(text, "reset", table(["Corner", "Port", "Bound (ps)", "Block (ps)", "View (ps)",
                                         "Left to the chip (ps)"], resets),
                   f"the views check on {args.layout}")
    pathlib.Path(args.doc).write_text(text)
    print(f"views_tables: {args.doc} written from {source}")


if __name__ == "__main__":
    main()
