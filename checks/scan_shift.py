#!/usr/bin/env python3
"""Trace every scan chain of a layout's netlist, hold it to the chain list and shift patterns through it."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import layout  # noqa: E402
import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402
import spare_use  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))
CHAINS = 9


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# CELL ROLES
def evaluate(expression, values):
    text = liberty.to_verilog(expression)
    text = text.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    text = text.replace("1'b0", " False ").replace("1'b1", " True ")
    if "^" in text:
        raise ValueError(f"no evaluation of {expression!r}")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


class Roles:
    def __init__(self, cells):
        self.cells = cells
        self.outputs = {name: set(liberty.output_pins(cell)) for name, cell in cells.items()}
        self.repeaters = {}
        for name, cell in cells.items():
            inputs = liberty.input_pins(cell)
            outputs = liberty.output_pins(cell)
            if len(inputs) == 1 and len(outputs) == 1 and not cell["ff"] and not cell["latch"]:
                function = cell["pins"][outputs[0]].get("function")
                if function:
                    high = evaluate(function, {inputs[0]: True})
                    low = evaluate(function, {inputs[0]: False})
                    if high != low:
                        self.repeaters[name] = (inputs[0], outputs[0], int(low))

    def is_output(self, master, pin):
        return pin in self.outputs.get(master, ())

    def scan_flop(self, master):
        cell = self.cells.get(master)
        if not cell or len(cell["ff"]) != 1 or "SI" not in cell["pins"] or "SE" not in cell["pins"]:
            return None
        group = cell["ff"][0]
        state, complement = group["vars"]
        outputs = liberty.output_pins(cell)
        if len(outputs) != 1:
            raise ValueError(f"{master}: scan flop with {len(outputs)} outputs")

        # In shift the flop takes SI; the output's value for SI = 1 gives its inversion.
        inputs = {pin: False for pin in liberty.input_pins(cell)}
        inputs.update(SE=True, SI=True)
        captured = evaluate(group["next_state"], inputs)
        shown = evaluate(cell["pins"][outputs[0]]["function"], {state: captured, complement: not captured})
        return outputs[0], int(not shown)


# TRACE
def trace_chains(design, roles):
    loads = {}
    drivers = {}
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            net = design.find(net)
            if roles.is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, kind in design.ports.items():
        net = design.find(port)
        if kind == "output":
            loads.setdefault(net, []).append(("port", port))

    def next_links(net):
        # Every scan input or scan output reached through buffers and inverters.
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for name, pin in loads.get(current, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                master, pins = design.instances[name]
                if pin == "SI" and roles.scan_flop(master):
                    found.append((name, pin, parity))
                elif master in roles.repeaters:
                    in_pin, out_pin, inverts = roles.repeaters[master]
                    if pin == in_pin and out_pin in pins:
                        pending.append((design.find(pins[out_pin]), parity ^ inverts))
        return found

    def clock_root(net):
        for _ in range(200):
            if net in design.ports and design.ports[net] == "input":
                return net
            if net not in drivers:
                return "none"
            name, pin = drivers[net]
            master, pins = design.instances[name]
            if master in roles.repeaters:
                net = design.find(pins[roles.repeaters[master][0]])
            elif roles.cells[master]["icg"]:
                net = design.find(pins["CLK"])
            else:
                return "none"
        return "none"

    chains = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        result = {"flops": [], "clocks": [], "parity": 0, "inverters": 0, "error": None, "end": None}
        chains[chain] = result
        if design.ports.get(port) != "input":
            result["error"] = f"no input port {port}"
            continue
        net = design.find(port)
        seen = set()
        while True:
            links = next_links(net)
            if len(links) != 1:
                places = ", ".join(f"{name}/{pin}" for name, pin, _ in links) or "nothing"
                last = result["flops"][-1] if result["flops"] else port
                result["error"] = f"after {last} the chain reaches {places}"
                break
            name, pin, parity = links[0]
            result["parity"] ^= parity
            result["inverters"] += parity
            if name == "port":
                result["end"] = pin
                if pin != f"scan_out[{chain}]":
                    result["error"] = f"ends at {pin}"
                break
            if name in seen:
                result["error"] = f"loops back to {name}"
                break
            seen.add(name)
            master, pins = design.instances[name]
            out_pin, inverts = roles.scan_flop(master)
            result["flops"].append(name)
            result["clocks"].append(clock_root(design.find(pins.get("CLK", ""))))
            result["parity"] ^= inverts
            if out_pin not in pins:
                result["error"] = f"{name} drives nothing"
                break
            net = design.find(pins[out_pin])
    return chains


def read_chain_list(path):
    listed = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["chain", "position", "clock", "instance"]:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            try:
                chain, position = int(row["chain"]), int(row["position"])
            except (TypeError, ValueError):
                fail(f"{path}: cannot read line {reader.line_num}")
            listed.setdefault(chain, []).append((position, row["clock"], layout.bare(row["instance"])))
    for chain, rows in listed.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(rows) - 1}")
    return listed


# SIMULATION
def write_parameters(path, lengths, inversions, cycles):
    with open(path, "w") as stream:
        stream.write("// Generated by checks/scan_shift.py from the traced chains.\n")
        stream.write("package scan_shift_params;\n")
        stream.write(f"  localparam int CHAINS = {CHAINS};\n")
        stream.write(f"  localparam int CYCLES = {cycles};\n")
        stream.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        stream.write("  localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
        stream.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="layout database; its netlist is written first")
    source.add_argument("--netlist", help="netlist to read as it is")
    parser.add_argument("--chains", required=True, help="chain list (chain,position,clock,instance)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and the top")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond twice the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-simulation", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in [args.chains, args.def_file or args.netlist]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # NETLIST
    if args.def_file:
        netlist_path = os.path.join(args.work, "netlist.v")
        environment = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_DEF=args.def_file,
                           CHECK_NETLIST=netlist_path)
        with open(os.path.join(args.work, "write_netlist.log"), "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(CHECKS, "write_netlist.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        if status != 0 or not os.path.isfile(netlist_path):
            fail(f"no netlist written from {args.def_file} (see {args.work}/write_netlist.log)")
    else:
        netlist_path = args.netlist

    # CELL MODELS
    models = os.path.join(args.work, "cells.v")
    subprocess.run([sys.executable, os.path.join(CHECKS, "cell_models.py"), "--platform", args.platform,
                    "--cache", os.path.join(args.work, "cells.json"), "-o", models], check=True)
    cells = liberty.read_libraries(cell_models.library_files(args.platform, "SS", ["LVT", "SLVT", "RVT"]),
                                   os.path.join(args.work, "cells.json"))
    roles = Roles(cells)

    # STRUCTURE
    design = netlist_reader.Netlist(netlist_path, "lupus_eft")
    unknown = sorted({master for master, _ in design.instances.values()
                      if master not in cells and not master.startswith("fakeram7_")})
    if unknown:
        fail(f"cells without a Liberty view: {', '.join(unknown[:5])}")
    traced = trace_chains(design, roles)
    listed = read_chain_list(args.chains)
    if sorted(listed) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(listed)}, not 0 to {CHAINS - 1}")

    problems = []
    lengths = []
    inversions = []
    for chain in range(CHAINS):
        result = traced[chain]
        rows = listed[chain]
        names = [row[2] for row in rows]
        expected_clock = "ring_clk" if chain == CHAINS - 1 else "clk"
        if result["error"]:
            problems.append(f"chain {chain}: {result['error']}")
        if result["flops"] != names:
            for position, (found, wanted) in enumerate(zip(result["flops"], names)):
                if found != wanted:
                    problems.append(f"chain {chain} position {position}: netlist has {found}, list has {wanted}")
                    break
            else:
                problems.append(f"chain {chain}: netlist has {len(result['flops'])} flops, list has {len(names)}")
        wrong_clock = [name for name, clock in zip(result["flops"], result["clocks"]) if clock != expected_clock]
        if wrong_clock:
            problems.append(f"chain {chain}: {len(wrong_clock)} flops not on {expected_clock}, first {wrong_clock[0]}")
        listed_clock = {row[1] for row in rows}
        if listed_clock != {expected_clock}:
            problems.append(f"chain {chain}: list gives clock {sorted(listed_clock)}")
        if result["error"]:
            # A broken chain is still shifted, against the list's length, to show what comes out.
            lengths.append(len(names))
            inversions.append(len(names) % 2)
        else:
            lengths.append(len(result["flops"]))
            inversions.append(result["parity"])
        print(f"scan_shift: chain {chain} on {expected_clock}: traced {len(result['flops'])} flops, "
              f"listed {len(names)}, {result['inverters']} inverting links, "
              f"scan_out {'inverted' if result['parity'] else 'true'}")

    # SHIFT
    simulated = {}
    if not args.no_simulation:
        cycles = 2 * max(lengths) + args.extra
        parameters = os.path.join(args.work, "scan_shift_params.sv")
        write_parameters(parameters, lengths, inversions, cycles)
        root = os.path.dirname(CHECKS)
        files = [models, *sorted(os.path.join(root, "tb", "models", name)
                                 for name in os.listdir(os.path.join(root, "tb", "models")) if name.endswith(".sv")),
                 netlist_path, parameters, os.path.join(CHECKS, "scan_shift_tb.sv")]
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as stream:
            stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
        command = [part.replace("{files}", file_list).replace("{top}", "scan_shift_tb")
                   for part in shlex.split(args.simulator)]
        log_path = os.path.join(args.work, "simulation.log")
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation did not end in {args.timeout} s")
        line_format = re.compile(r"^SCAN_SHIFT chain (\d+) length (\d+) first_out (-?\d+) compared (\d+) "
                                 r"mismatches (\d+) early (\d+)$")
        verdict = None
        with open(log_path) as log:
            for line in log:
                line = line.strip()
                match = line_format.match(line)
                if match:
                    simulated[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
                elif line.startswith("SCAN_SHIFT RESULT "):
                    verdict = line.split()[-1]
        if verdict is None or sorted(simulated) != list(range(CHAINS)):
            problems.append(f"simulation gave no result for every chain (exit {status}, see {log_path})")
        elif status != 0 and verdict == "PASS":
            problems.append(f"simulation exited {status} (see {log_path})")
        for chain in sorted(simulated):
            length, first_out, compared, mismatches, early = simulated[chain]
            shifted = first_out + 1 if first_out >= 0 else None
            print(f"scan_shift: chain {chain} shifted: first known bit after {shifted} clocks (expected {length}), "
                  f"{compared} bits compared, {mismatches} wrong, {early} known too early")
            if shifted != length or mismatches or early or compared == 0:
                problems.append(f"chain {chain}: shift gives length {shifted}, {mismatches} of {compared} bits wrong")

    # SPARE FLIP-FLOPS
    # An unused spare flop shifts in a clk chain. One in use is a register of the clock of its CLK
    # net and shifts in a chain of that clock.
    connections = spare_use.Connections.from_netlist(design, layout.platform_lef(args.platform).directions)
    unused, in_use = spare_use.flop_roles(connections)
    chain_clock = {name: "ring_clk" if chain == CHAINS - 1 else "clk"
                   for chain in range(CHAINS) for name in traced[chain]["flops"]}
    unchained = [name for name in unused if chain_clock.get(name) != "clk"]
    misplaced = [name for name, clock in in_use.items() if clock is None or chain_clock.get(name) != clock]
    print(f"scan_shift: {len(unused) - len(unchained)} of {len(unused)} unused spare flip-flops shifted through the "
          "clk chains; " + spare_use.in_use_summary(in_use, misplaced,
                                                    "shifted through a chain of the clock of their CLK net"))
    if unchained:
        problems.append(f"{len(unchained)} unused spare flip-flops on no clk chain, first {unchained[0]}")
    if misplaced:
        first = misplaced[0]
        problems.append(f"{len(misplaced)} spare flip-flops in use on no chain of their clock, first {first} "
                        f"(net from {in_use[first]}, chain of {chain_clock.get(first, 'no clock')})")

    for problem in problems:
        print(f"scan_shift: {problem}")
    total = sum(len(traced[chain]["flops"]) for chain in range(CHAINS))
    mode = "structure only" if args.no_simulation else f"{max(lengths) * 2 + args.extra} shift cycles"
    if problems:
        fail(f"{len(problems)} problems in {CHAINS} chains, {total} flops traced ({mode})")
    print(f"scan_shift: PASS {CHAINS} chains, {total} flops, lengths and inversions as traced ({mode})")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        fail(f"cannot run: {error}")
