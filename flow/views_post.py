import argparse
import csv
import pathlib
import re
import sys

HEADER = ("Written by make views (flow/views.tcl, flow/views_sdc.tcl, flow/views_post.py) from the final "
          "database. Do not edit.")

# Planned edge and layer of every signal pin, by name.
PIN_PLAN = [
    (r"^(ev_|warp_)", "north", "M5"),
    (r"^trk_", "south", "M5"),
    (r"^(clk|rst_n|ring_|scan_)", "west", "M4"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = ["M8", "M9"]


def fail(message):
    sys.exit(f"views: {message}")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def drop_tool_line(text):
    return "\n".join(line for line in text.split("\n") if "generated-by:" not in line)


# LIBERTY
def tree_groups(rows, clock):
    groups = []
    for kind, column in (("min_clock_tree_path", "min_ps"), ("max_clock_tree_path", "max_ps")):
        values = {}
        for edge in ("rise", "fall"):
            values[edge] = ",".join(f"{float(row[column]):.2f}" for row in rows
                                    if row["clock"] == clock and row["edge"] == edge)
        groups.append(
            "      timing() {\n"
            "        timing_sense : positive_unate;\n"
            f"        timing_type : {kind};\n"
            f"        cell_rise(clock_tree_slew) {{\n values(\"{values['rise']}\");\n        }}\n"
            f"        cell_fall(clock_tree_slew) {{\n values(\"{values['fall']}\");\n        }}\n"
            "      }\n")
    return "".join(groups)


def pin_groups(text):
    """Pin name and body of every pin group of the cell."""
    groups = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n', text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        groups[match.group(1)] = (match.start() + 1, position, text[match.start() + 1:position])
    return groups


def model_tree(body, kind):
    match = re.search(r"timing_type : " + kind + r";\s*cell_rise\([^)]*\) \{\s*values\(\"([^\"]+)\"", body)
    return [float(value) for value in match.group(1).split(",")] if match else None


def fix_liberty(raw, tree_file, reset_file, out):
    text = drop_tool_line(read(raw))
    with open(tree_file) as handle:
        rows = list(csv.DictReader(handle))
    slews = []
    for row in rows:
        if row["clock"] == "ring_clk" and row["edge"] == "rise":
            slews.append(row["slew_ps"])
    if not slews:
        fail(f"{tree_file} has no ring_clk rows")

    # A clock tree path that the model gives must equal the measurement, and
    # one that it leaves out is added from it.
    groups = pin_groups(text)
    added = []
    for clock in ("ring_clk", "clk"):
        if clock not in groups:
            fail(f"{raw} has no pin {clock}")
        start, end, body = groups[clock]
        measured = [float(row["max_ps"]) for row in rows if row["clock"] == clock and row["edge"] == "rise"]
        own = model_tree(body, "max_clock_tree_path")
        if own is not None:
            if abs(own[0] - measured[0]) > 0.5:
                fail(f"{clock} tree path {own[0]:.2f} ps in the model, {measured[0]:.2f} ps measured")
            continue
        body = re.sub(r"      timing\(\) \{\n        related_pin : \"" + clock + r"\";\n"
                      r"        timing_type : min_pulse_width;\n      \}\n", "", body)
        body = body[:body.rstrip().rfind("}")] + tree_groups(rows, clock) + "    }"
        text = text[:start] + body + text[end:]
        added.append(clock)

    text, reset = set_reset_arc(text, reset_file)

    if added:
        template = ("  lu_table_template(clock_tree_slew) {\n    variable_1 : input_net_transition;\n"
                    f"    index_1(\"{','.join(slews)}\");\n  }}\n")
        text = text.replace('  cell ("lupus_eft") {', template + '  cell ("lupus_eft") {', 1)
    text = f"/* {HEADER} */\n" + text

    summary = summarize_liberty(text)
    out.write_text(text)
    source = f", tree path of {' and '.join(added)} added from the measurement" if added else ""
    print(f"views: {out.name} {summary}{source}, rst_n setup {reset}")


def set_reset_arc(text, reset_file):
    """rst_n's setup arc with the figure of the block's bound, which ignores clock latency.

    The model writes the bound as a setup arc at clk less the tree latency to the first
    synchronizer stage. A chip constraint that ends at the pin takes the arc as the library
    setup time, so the arc carries the path inside the block instead, at every clock slew.
    """
    measured = {"rise": [], "fall": []}
    with open(reset_file) as handle:
        for row in csv.DictReader(handle):
            measured[row["edge"]].append((float(row["slew_ps"]), float(row["path_ps"])))
    if not measured["rise"] or not measured["fall"]:
        fail(f"{reset_file} lacks rise or fall rows")

    start, end, body = pin_groups(text)["rst_n"]
    arcs = re.findall(r"      timing\(\) \{\n.*?\n      \}\n", body, flags=re.S)
    setup = [arc for arc in arcs if 'related_pin : "clk";' in arc and "timing_type : setup_rising;" in arc]
    if len(setup) != 1 or len(arcs) != 1:
        fail(f"rst_n has {len(arcs)} arcs, {len(setup)} of them setup at clk, where one was expected")
    arc = setup[0]
    paths = []
    for edge in ("rise", "fall"):
        table = re.search(edge + r"_constraint\((\w+)\) \{\s*values\(([^)]*)\);", arc)
        if not table or "index_" in arc:
            fail(f"rst_n {edge} constraint is not a plain table of a template")
        variables, indexes = template_axes(text, table.group(1))
        constrained = variables.index("constrained_pin_transition")
        rows = []
        for first in indexes[0]:
            values = []
            for second in indexes[1]:
                slew = (first, second)[constrained]
                values.append(f"{interpolate(measured[edge], slew):.2f}")
            rows.append('"' + ",".join(values) + '"')
        arc = arc.replace(table.group(2), ",\\\n ".join(rows), 1)
        paths += [path for _, path in measured[edge]]
    body = body.replace(setup[0], arc, 1)
    text = text[:start] + body + text[end:]
    return text, f"{min(paths):.1f} to {max(paths):.1f} ps inside the block, without clock latency"


def template_axes(text, name):
    group = re.search(r"lu_table_template\(" + name + r"\) \{(.*?)\}", text, flags=re.S)
    if not group:
        fail(f"no template {name}")
    variables = re.findall(r"variable_\d : (\w+);", group.group(1))
    indexes = [[float(value) for value in index.split(",")]
               for index in re.findall(r'index_\d\("([^"]+)"\);', group.group(1))]
    if len(variables) != 2 or len(indexes) != 2 or "constrained_pin_transition" not in variables:
        fail(f"template {name} is not a table of two transitions")
    return variables, indexes


def interpolate(points, slew):
    points = sorted(points)
    if not points[0][0] <= slew <= points[-1][0]:
        fail(f"slew {slew} ps lies outside the measured {points[0][0]:g} to {points[-1][0]:g} ps")
    for (low, low_value), (high, high_value) in zip(points, points[1:]):
        if low <= slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    return points[0][1]


def summarize_liberty(text):
    groups = pin_groups(text)
    missing = []
    counts = {"setup": 0, "hold": 0, "clock_to_output": 0}
    unarced = []
    for clock in ("clk", "ring_clk"):
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if model_tree(groups[clock][2], kind) is None:
                missing.append(f"{clock} {kind}")
    for name, (_, _, body) in groups.items():
        if name in ("clk", "ring_clk"):
            continue
        direction = re.search(r"direction : (\w+);", body).group(1)
        if direction == "output":
            if "timing_type : rising_edge;" in body:
                counts["clock_to_output"] += 1
            else:
                missing.append(f"{name} clock-to-output")
        else:
            setup = "timing_type : setup_rising;" in body
            hold = "timing_type : hold_rising;" in body
            counts["setup"] += setup
            counts["hold"] += hold
            if not setup and not hold:
                unarced.append(name)
    if missing:
        fail("model lacks " + ", ".join(missing))
    return (f"setup on {counts['setup']} inputs, hold on {counts['hold']}, clock-to-output on "
            f"{counts['clock_to_output']} outputs, {len(unarced)} inputs without arcs "
            f"({', '.join(compress(unarced))})")


def compress(names):
    buses = {}
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        key, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(bit)
    result = []
    for key, bits in sorted(buses.items()):
        if bits == [None]:
            result.append(key)
        else:
            result.append(f"{key}[{len(bits)} bits]")
    return result


# LEF
def fix_lef(raw, def_file, out):
    text = drop_tool_line(read(raw))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail(f"{raw} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # The abstract's own obstructions are merged shapes with gaps, on the
    # implant layers too. A whole-outline blockage on every signal layer
    # covers all the block's metal there, as the SRAMs' own LEFs do; M8
    # and M9 hold the supply straps alone, which stand as pins.
    obstruction = "  OBS\n" + "".join(
        f"    LAYER {layer} ;\n      RECT 0 0 {width:g} {height:g} ;\n" for layer in SIGNAL_LAYERS) + "  END\n"
    text, count = re.subn(r"  OBS\n.*?\n  END\n", obstruction, text, flags=re.S)
    if count != 1:
        fail(f"{raw} has {count} OBS groups")
    text = text.replace(size.group(0), size.group(0) + "\n  SYMMETRY X ;", 1)
    text = f"# {HEADER}\n" + text

    pins = read_pins(text)
    check_pins(pins, width, height)
    straps = check_straps(pins, def_file)
    out.write_text(text)
    signal = [name for name in pins if name not in ("VDD", "VSS")]
    print(f"views: {out.name} {width:g} x {height:g} um, {len(signal)} signal pins on their planned edges, "
          f"{straps} strap shapes on M8 and M9 as pins, blockage on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def read_pins(text):
    pins = {}
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", text, flags=re.S):
        shapes = []
        layer = None
        for line in match.group(2).split("\n"):
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, *map(float, line.split()[1:5])))
        pins[match.group(1)] = shapes
    return pins


def check_pins(pins, width, height):
    wrong = []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        plan = [(edge, layer) for pattern, edge, layer in PIN_PLAN if re.match(pattern, name)]
        if not plan or not shapes:
            wrong.append(f"{name} has no plan or no shape")
            continue
        edge, layer = plan[0]
        for shape_layer, x0, y0, x1, y1 in shapes:
            touches = {"west": x0 == 0, "north": y1 == height, "south": y0 == 0}[edge]
            if shape_layer != layer or not touches:
                wrong.append(f"{name} on {shape_layer} at ({x0:g}, {y0:g}), planned {edge} {layer}")
    if wrong:
        fail(f"{len(wrong)} pins off their plan: " + "; ".join(wrong[:10]))


def check_straps(pins, def_file):
    """Every M8 and M9 shape of the routed DEF must lie inside a supply pin."""
    for net in ("VDD", "VSS"):
        layers = {shape[0] for shape in pins.get(net, [])}
        if not set(STRAP_LAYERS) <= layers:
            fail(f"{net} has no pin on {' and '.join(sorted(set(STRAP_LAYERS) - layers))}")
    covered = [shape for net in ("VDD", "VSS") for shape in pins[net]]
    shapes = 0
    outside = []
    units = 1000.0
    vias = {}
    section = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(("VIAS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS" and "+ VIARULE" in line:
                name, boxes = via_boxes(line)
                if any(box[0] in STRAP_LAYERS for box in boxes):
                    vias[name] = boxes
            elif section in ("SPECIALNETS", "NETS") and (" M8 " in line or " M9 " in line
                                                          or any(name in line for name in vias)):
                for layer, x0, y0, x1, y1 in wire_boxes(line, vias):
                    if layer not in STRAP_LAYERS:
                        continue
                    x0, y0, x1, y1 = (value / units for value in (x0, y0, x1, y1))
                    shapes += 1
                    if not any(cover[0] == layer and cover[1] <= x0 + 1e-6 and cover[2] <= y0 + 1e-6
                               and cover[3] >= x1 - 1e-6 and cover[4] >= y1 - 1e-6 for cover in covered):
                        outside.append(f"{layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
    if shapes == 0:
        fail(f"{def_file} has no M8 or M9 shape")
    if outside:
        fail(f"{len(outside)} M8 or M9 shapes outside the supply pins, first {outside[0]}")
    return shapes


def via_boxes(line):
    """Metal boxes, centred on the via's origin, of a generated via of the DEF."""
    fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", line))
    name = line.split()[1]
    cut_x, cut_y = map(int, fields["CUTSIZE"].split())
    space_x, space_y = map(int, fields["CUTSPACING"].split())
    rows, columns = map(int, fields["ROWCOL"].split())
    bottom, _, top = fields["LAYERS"].split()
    enclosure = list(map(int, fields["ENCLOSURE"].split()))
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    boxes = []
    for layer, (extra_x, extra_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
        half_x, half_y = array_x / 2 + extra_x, array_y / 2 + extra_y
        boxes.append((layer, -half_x, -half_y, half_x, half_y))
    return name, boxes


def wire_boxes(line, vias):
    """Boxes of a DEF wire line: a segment of given width, or a via at a point."""
    boxes = []
    segment = re.search(r"(M\d) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
    if segment:
        layer, width = segment.group(1), int(segment.group(2))
        x0, y0 = int(segment.group(3)), int(segment.group(4))
        x1 = x0 if segment.group(5) == "*" else int(segment.group(5))
        y1 = y0 if segment.group(6) == "*" else int(segment.group(6))
        half = width / 2
        if y0 == y1:
            boxes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            boxes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", line):
        if name in vias:
            for layer, x0, y0, x1, y1 in vias[name]:
                boxes.append((layer, int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1))
    if not boxes and re.search(r"\bM[89]\b", line):
        fail(f"unparsed M8 or M9 line in the DEF: {line.strip()[:120]}")
    return boxes


# SDC
def fix_sdc(raw, references, out, mode, corner):
    text = drop_tool_line(read(raw))
    text = "\n".join(line for line in text.split("\n") if not line.startswith("# libraries:"))
    arrivals = {}
    clocks = {}
    with open(references) as handle:
        for row in csv.DictReader(handle):
            arrivals[row["pin"]] = (float(row["early_ps"]), float(row["late_ps"]))
            clocks[row["pin"]] = row["clock"]

    # Inputs count from the reference register's early arrival for -min
    # and its late one for -max. Outputs count from the capture side, so
    # -max takes the early arrival and -min the late one, and the number
    # is the budget less that arrival.
    pattern = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) (.*?)-(min|max) (.*?)"
                         r"-reference_pin \[get_pins \{([^}]*)\}\] (.*)$")
    converted = 0
    lines = []
    for line in text.split("\n"):
        match = pattern.match(line)
        if match:
            command, direction, value, middle, side, rest, pin, ports = match.groups()
            if pin not in arrivals:
                fail(f"no arrival for the reference pin {pin}")
            early, late = arrivals[pin]
            if direction == "input":
                number = float(value) + (late if side == "max" else early)
            else:
                number = float(value) - (early if side == "max" else late)
            line = f"{command} {number:.4f} {middle}-{side} {rest}{ports}"
            converted += 1
        elif "-reference_pin" in line:
            fail(f"unconverted reference pin: {line[:120]}")
        lines.append(line)

    if "set_driving_cell" not in text:
        fail(f"{raw} has no set_driving_cell")
    head = [f"# {HEADER}",
            f"# Mode {mode} at {corner}. Port delays count from the ideal clock edge and include the",
            "# early and late clock arrival at the register nearest the clock's mean arrival:"]
    head += [f"#   {clocks[pin]} {early:.1f} to {late:.1f} ps at {pin}" for pin, (early, late) in sorted(arrivals.items())]
    head.append("")
    out.write_text("\n".join(head + lines))
    print(f"views: {out.name} {converted} port delays as numbers")


def main():
    parser = argparse.ArgumentParser(description="Finish the hand-off views written by the views sessions.")
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    view_dir = pathlib.Path(args.view_dir)
    raw = view_dir / "raw"
    fix_lef(raw / "lupus_eft.lef", args.def_file, view_dir / "lupus_eft.lef")
    for corner in args.corners:
        fix_liberty(raw / f"lupus_eft_{corner}.lib", raw / f"tree_{corner}.csv", raw / f"reset_{corner}.csv",
                    view_dir / f"lupus_eft_{corner}.lib")
        for mode in args.modes:
            fix_sdc(raw / f"{mode}_{corner}.sdc", raw / f"reference_{mode}_{corner}.csv",
                    view_dir / f"lupus_eft_{mode}_{corner}.sdc", mode, corner)


if __name__ == "__main__":
    main()
