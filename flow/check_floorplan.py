#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import re
import sys
from pathlib import Path

UTILIZATION = 53.0        # percent at the floorplan, after scan replacement
UTILIZATION_TOLERANCE = 0.5
MIN_HALO_UM = 1.0
SLICE_TOLERANCE_UM = 1.0
CHAIN_COUNT = 9
CHAIN_STAGES = ["6_place", "7_cts"]   # the stages that write scan_chains.csv
SYNC_PATTERN = re.compile(r"(^|[./])\w*sync[./]")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef"]
WEST_PORTS = re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+)(\[\d+\])?$")


class CheckError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, masters):
    macro = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": {}, "block": False}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and words[1] == "BLOCK":
            macro["block"] = True
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# DEF
def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        raise CheckError("no %s section" % section)
    body = match.group(1)
    return [" ".join(s.split()) for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    if not path.is_file():
        raise CheckError("cannot read %s" % path)
    text = path.read_text()
    design = {"path": path}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise CheckError("%s has no rows" % path)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    design["row_height"] = sorted({r[1] for r in design["rows"]})[1] - sorted({r[1] for r in design["rows"]})[0]
    design["site"] = design["rows"][0][3]
    design["core"] = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                      max(r[0] + r[2] * r[3] for r in design["rows"]),
                      max(r[1] for r in design["rows"]) + design["row_height"])

    components = {}
    for s in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", s)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[clean(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "xy": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for s in statements(text, "PINS"):
        name = s.split()[1]
        use = re.search(r"\+ USE (\S+)", s)
        layers = re.findall(r"\+ LAYER (\S+)", s)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", s)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "xy": [(int(x), int(y)) for x, y in place]}
    design["pins"] = pins

    # A routed net's wires follow its pins after the first '+'.
    nets = {}
    for s in statements(text, "NETS"):
        name = s.split()[1]
        nets[clean(name)] = [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", s.split(" + ", 1)[0])]
    design["nets"] = nets

    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    design["supply_layers"] = set(re.findall(r"\b(M\d)\b", special.group(0))) if special else set()
    return design


def area_um2(design, masters, name):
    width, height = masters[name]["size"]
    return width * height


def box(design, masters, component):
    dbu = design["dbu"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["xy"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def banks(design, masters):
    found = {}
    for name, component in design["components"].items():
        if component["master"] == "fakeram7_256x256":
            match = re.search(r"bank_?(\d+)", name) or re.search(r"\[(\d+)\]", name)
            found[int(match.group(1))] = name
    if sorted(found) != list(range(8)):
        raise CheckError("expected banks 0 to 7, found %s" % sorted(found))
    return found


# CHECKS
def check_utilization(floorplan, masters):
    cells = sum(area_um2(floorplan, masters, c["master"]) for c in floorplan["components"].values())
    x0, y0, x1, y1 = floorplan["core"]
    core = (x1 - x0) * (y1 - y0) / floorplan["dbu"] ** 2
    utilization = 100.0 * cells / core
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    return ok, "utilization at the floorplan %.2f %% (target %.1f +- %.1f)" % (
        utilization, UTILIZATION, UTILIZATION_TOLERANCE)


def check_macros(placed, masters):
    problems = []
    dbu = placed["dbu"]
    x0, y0, _, _ = placed["core"]
    macros = {n: c for n, c in placed["components"].items() if masters[c["master"]]["block"]}
    boxes = {}
    for name, component in macros.items():
        if component["status"] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, component["status"]))
        if component["orient"] not in ("N", "FN"):
            problems.append("%s has orientation %s, not R0 or MY" % (name, component["orient"]))
        x, y = component["xy"]
        if (x - x0) % placed["site"] or (y - y0) % placed["row_height"]:
            problems.append("%s at (%d, %d) is off the placement grid" % (name, x, y))
        halo = component["halo"]
        if not halo or min(halo) < MIN_HALO_UM * dbu:
            problems.append("%s has halo %s, under %.1f um" % (name, halo, MIN_HALO_UM))
        boxes[name] = box(placed, masters, component)
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[0] < q[2] and q[0] < p[2] and p[1] < q[3] and q[1] < p[3]:
                problems.append("%s overlaps %s" % (a, b))

    bank = banks(placed, masters)
    for index, name in bank.items():
        wanted = "FN" if index % 2 == 0 else "N"
        if placed["components"][name]["orient"] != wanted:
            problems.append("bank %d has orientation %s, wanted %s" % (
                index, placed["components"][name]["orient"], "MY" if wanted == "FN" else "R0"))
    if len({placed["components"][bank[i]]["xy"][1] for i in range(8)}) != 1:
        problems.append("banks are not in one row")
    if [boxes[bank[i]][0] for i in range(8)] != sorted(boxes[bank[i]][0] for i in range(8)):
        problems.append("banks are not in order from west to east")
    templates = [n for n, c in macros.items() if c["master"] == "fakeram7_64x256"]
    if len(templates) != 1 or not boxes[bank[3]][2] <= boxes[templates[0]][0] < boxes[templates[0]][2] <= boxes[bank[4]][0]:
        problems.append("the template SRAM is not in the hub")

    # Keep-out: no standard cell inside a macro or its halo.
    for name, component in placed["components"].items():
        if name in macros or component["xy"] is None:
            continue
        cell = box(placed, masters, component)
        for macro, outline in boxes.items():
            left, bottom, right, top = macros[macro]["halo"] or (0, 0, 0, 0)
            if (cell[0] < outline[2] + right and outline[0] - left < cell[2]
                    and cell[1] < outline[3] + top and outline[1] - bottom < cell[3]):
                problems.append("%s lies in the keep-out of %s" % (name, macro))
    return not problems, problems or ["9 macros R0/MY, on the grid, with halos, keep-outs clear"]


def check_pins(placed, masters):
    problems = []
    bank = banks(placed, masters)
    hub = (box(placed, masters, placed["components"][bank[3]])[2],
           box(placed, masters, placed["components"][bank[4]])[0])
    x0, y0, x1, y1 = placed["die"]
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["xy"]:
            problems.append("%s is not placed" % name)
            continue
        x, y = pin["xy"][0]
        side = "top" if y >= y1 - 100 else "bottom" if y <= y0 + 100 else "left" if x <= x0 + 100 else "right"
        if name.startswith(("ev_", "warp_")):
            wanted, in_hub = "top", True
        elif name.startswith("trk_"):
            wanted, in_hub = "bottom", True
        elif WEST_PORTS.match(name):
            wanted, in_hub = "left", False
        else:
            problems.append("%s has no planned edge" % name)
            continue
        if side != wanted or (in_hub and not hub[0] <= x <= hub[1]):
            problems.append("%s is on the %s edge at x %.2f, wanted %s%s" % (
                name, side, x / placed["dbu"], wanted, " over the hub" if in_hub else ""))
        for layer in pin["layers"]:
            if layer not in ("M4", "M5"):
                problems.append("%s is on %s" % (name, layer))
    return not problems, problems or ["signal pins on their planned edges, on M4 and M5"]


def clock_root(placed, masters, net, drivers):
    for _ in range(64):
        for component, pin in placed["nets"].get(net, []):
            if component == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        pins = masters[placed["components"][driver]["master"]]["pins"]
        upstream = "CLK" if "CLK" in pins else "A" if "A" in pins else None
        net = placed["pin_net"].get((driver, upstream))
        if net is None:
            return None
    return None


def connect(design, masters):
    """Net of every instance pin, and the instance that drives every net."""
    pin_net = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            pin_net[(component, pin)] = net
            if masters[design["components"][component]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = component
    design["pin_net"] = pin_net
    design["drivers"] = drivers


def scan_successors(design, net):
    """SI pins and scan_out ports that a net reaches through buffers and inverters, with the inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in design["nets"].get(current, []):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin, inverted))
                continue
            master = design["components"][component]["master"]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((component, pin, inverted))
            elif pin == "A" and master.startswith(("BUF", "INV")):
                pending.append((design["pin_net"].get((component, "Y")), inverted ^ master.startswith("INV")))
    return found


# SCAN CHAINS
# Each chain is traced in the layout itself, from scan_in through the SI pins to scan_out.
def trace_chains(design, masters):
    connect(design, masters)
    chains = {}
    for chain in range(CHAIN_COUNT):
        start = next((n for n, t in design["nets"].items() if ("PIN", "scan_in[%d]" % chain) in t), None)
        order = []
        error = None if start else "has no scan_in[%d] net" % chain
        net = start
        while error is None:
            found = scan_successors(design, net)
            where = order[-1] if order else "scan_in[%d]" % chain
            if len(found) != 1:
                error = "is broken after %s, which reaches %s" % (
                    where, ", ".join("%s/%s" % (c, p) for c, p, _ in found) or "no SI pin")
                break
            component, pin, inverted = found[0]
            if inverted:
                error = "inverts between %s and %s" % (where, pin if component == "PIN" else component)
            elif component == "PIN":
                if pin != "scan_out[%d]" % chain:
                    error = "ends at %s" % pin
                break
            elif component in order:
                error = "loops back to %s" % component
            else:
                order.append(component)
                net = design["pin_net"].get((component, "QN"))
        chains[chain] = (order, error)
    return chains


def read_chain_list(path):
    if not path.is_file():
        raise CheckError("cannot read %s" % path)
    chains = {}
    with path.open() as stream:
        for row in csv.DictReader(stream):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["clock"], clean(row["instance"])))
    return {chain: sorted(rows) for chain, rows in chains.items()}


def check_scan(placed, masters, chains_path, stage_defs):
    problems = []
    traced = trace_chains(placed, masters)
    drivers = placed["drivers"]
    scan_flops = {n for n, c in placed["components"].items() if c["master"].startswith("SDFH")}
    seen = set()
    for chain, (names, error) in sorted(traced.items()):
        clock = "ring_clk" if chain == CHAIN_COUNT - 1 else "clk"
        if error:
            problems.append("chain %d %s" % (chain, error))
        roots = {clock_root(placed, masters, placed["pin_net"].get((n, "CLK")), drivers) for n in names}
        if names and roots != {clock}:
            problems.append("chain %d mixes clocks %s" % (chain, sorted(str(r) for r in roots)))
        problems.extend("chain %d holds the synchronizer stage %s" % (chain, n) for n in names if SYNC_PATTERN.search(n))
        last_net = placed["pin_net"].get((names[-1], "QN")) if names else None
        for component, pin in placed["nets"].get(last_net, []):
            master = placed["components"].get(component, {}).get("master", "")
            if component != "PIN" and pin == "D" and not master.startswith("SDFH") and "DFF" in master:
                problems.append("chain %d ends on a flop that feeds the synchronizer %s" % (chain, component))
        seen.update(names)
    if scan_flops - seen:
        problems.append("%d scan flops on no chain, such as %s" % (len(scan_flops - seen), sorted(scan_flops - seen)[0]))
    lengths = [len(traced[c][0]) for c in range(CHAIN_COUNT - 1)]
    if max(lengths) - min(lengths) > max(2, 0.01 * sum(lengths) / len(lengths)):
        problems.append("clk chains are unbalanced: %s" % lengths)

    # CHAIN LIST
    # The tree stage writes the list again in its own order, so a list that differs from this
    # layout is held to the later stages' layouts before it counts as wrong.
    listed = read_chain_list(chains_path)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        problems.append("%s lists chains %s, wanted 0 to %d" % (chains_path, sorted(listed), CHAIN_COUNT - 1))
    for chain, rows in sorted(listed.items()):
        clock = "ring_clk" if chain == CHAIN_COUNT - 1 else "clk"
        if {row[1] for row in rows} != {clock}:
            problems.append("chain %d lists clocks %s" % (chain, sorted({row[1] for row in rows})))
    orders = {chain: [row[2] for row in rows] for chain, rows in listed.items()}
    difference = list_difference(orders, traced)
    note = "the chain list agrees"
    if difference is not None:
        others = [path for path in stage_defs if path.is_file() and path.resolve() != placed["path"].resolve()]
        owner = next((path for path in others
                      if list_difference(orders, trace_chains(read_def(path), masters)) is None), None)
        if owner is None:
            problems.append("%s differs from this layout (%s) and is the order of none of %s" % (
                chains_path, difference, ", ".join(path.name for path in others) or "the other stages' layouts"))
        note = "%s is the order of %s, not compared" % (chains_path.name, owner.name if owner else "no layout")
    if problems:
        return False, problems
    return True, ["nine chains traced, clocks not mixed, lengths %s and %d; %s" % (
        lengths, len(traced[CHAIN_COUNT - 1][0]), note)]


def list_difference(orders, traced):
    for chain in range(CHAIN_COUNT):
        names = traced[chain][0]
        wanted = orders.get(chain, [])
        if names != wanted:
            for position, (found, listed) in enumerate(zip(names, wanted)):
                if found != listed:
                    return "chain %d position %d: layout has %s, list has %s" % (chain, position, found, listed)
            return "chain %d: layout has %d flops, list has %d" % (chain, len(names), len(wanted))
    return None


def check_slices(placed, slices_path):
    if not slices_path.is_file():
        raise CheckError("cannot read %s" % slices_path)
    problems = []
    dbu = placed["dbu"]
    count = 0
    with slices_path.open() as stream:
        for row in csv.DictReader(stream):
            count += 1
            component = placed["components"].get(clean(row["instance"]))
            if component is None or component["xy"] is None:
                problems.append("slice register %s is missing" % row["instance"])
                continue
            dx = component["xy"][0] / dbu - float(row["x_um"])
            dy = component["xy"][1] / dbu - float(row["y_um"])
            if max(abs(dx), abs(dy)) > SLICE_TOLERANCE_UM:
                problems.append("%s moved %.2f um, %.2f um" % (row["instance"], dx, dy))
    if count == 0:
        problems.append("no slice registers listed")
    return not problems, problems or ["%d slice registers within %.0f um of their sites" % (count, SLICE_TOLERANCE_UM)]


def layer_number(layer):
    return int(layer[1:])


def check_layers(placed, flow_dir):
    problems = []
    place = (flow_dir / "place.tcl").read_text()
    match = re.search(r"set_routing_layers -signal (M\d)-(M\d)", place)
    if not match:
        problems.append("place.tcl sets no signal routing layers")
    elif layer_number(match.group(1)) < 1 or layer_number(match.group(2)) > 7:
        problems.append("signal layers %s-%s reach beyond M1-M7" % match.groups())
    pins = (flow_dir / "pins.tcl").read_text()
    for layer in re.findall(r"-(?:hor|ver)_layers \{?([M\d ]+)\}?", pins):
        if any(layer_number(l) > 7 for l in layer.split()):
            problems.append("pins.tcl places pins on %s" % layer)
    power = (flow_dir / "power.tcl").read_text()
    stripes = set(re.findall(r"add_pdn_stripe .*-layer (M\d)", power))
    if "M9" not in stripes or any(layer_number(l) > 9 for l in stripes):
        problems.append("supply straps on %s, wanted up to M9" % sorted(stripes))
    if not re.search(r"-pins \{M8 M9\}", power):
        problems.append("power.tcl does not make the M8 and M9 straps the block's pins")
    if "M9" not in placed["supply_layers"] or any(layer_number(l) > 9 for l in placed["supply_layers"]):
        problems.append("supply wires on %s" % sorted(placed["supply_layers"]))
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and not set(pin["layers"]) <= {"M8", "M9"}:
            problems.append("supply pin %s on %s" % (name, pin["layers"]))
        if pin["use"] not in ("POWER", "GROUND") and any(layer_number(l) > 7 for l in pin["layers"]):
            problems.append("signal pin %s on %s" % (name, pin["layers"]))
    return not problems, problems or ["signals on M1 to M7, supplies up to M9 with pins on M8 and M9"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr-dir", default="build/pnr", type=Path)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7", type=Path)
    parser.add_argument("--flow-dir", default=Path(__file__).resolve().parent, type=Path)
    parser.add_argument("--placed", type=Path, help="placed DEF, default PNR_DIR/6_place.def")
    parser.add_argument("--floorplan", type=Path, help="DEF after scan replacement, default PNR_DIR/2_scan_swap.def")
    parser.add_argument("--chains", type=Path, help="scan chain list, default PNR_DIR/scan_chains.csv")
    args = parser.parse_args()

    try:
        masters = {}
        for lef in CELL_LEFS:
            path = args.platform / "lef" / lef
            if not path.is_file():
                raise CheckError("cannot read %s" % path)
            read_lef(path, masters)
        placed = read_def(args.placed or args.pnr_dir / "6_place.def")
        floorplan = read_def(args.floorplan or args.pnr_dir / "2_scan_swap.def")
        for design in (placed, floorplan):
            unknown = {c["master"] for c in design["components"].values()} - set(masters)
            if unknown:
                raise CheckError("%s uses cells without a LEF: %s" % (design["path"], sorted(unknown)))
        results = [
            ("utilization", check_utilization(floorplan, masters)),
            ("macros", check_macros(placed, masters)),
            ("pins", check_pins(placed, masters)),
            ("scan", check_scan(placed, masters, args.chains or args.pnr_dir / "scan_chains.csv",
                                [args.pnr_dir / (stage + ".def") for stage in CHAIN_STAGES])),
            ("slices", check_slices(placed, args.pnr_dir / "slices.csv")),
            ("layers", check_layers(placed, args.flow_dir)),
        ]
    except (CheckError, OSError, AttributeError, KeyError, ValueError, TypeError) as error:
        print("check_floorplan: FAIL, cannot run: %s" % error)
        return 2

    failed = 0
    for name, (ok, lines) in results:
        if isinstance(lines, str):
            lines = [lines]
        print("%-12s %s  %s" % (name, "pass" if ok else "FAIL", lines[0]))
        for line in lines[1:20]:
            print("%-12s       %s" % ("", line))
        if len(lines) > 20:
            print("%-12s       and %d more" % ("", len(lines) - 20))
        failed += not ok
    print("check_floorplan: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
