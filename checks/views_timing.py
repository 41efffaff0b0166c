import argparse
import csv
import os
import re
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, CHECKS)
import layout  # noqa: E402
import netlist as netlist_reader  # noqa: E402
import spare_use  # noqa: E402

NAME = "views"


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


# WRAPPER
def write_wrapper(netlist, path):
    """A top that holds the block as one instance, with the block's own ports."""
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"module lupus_eft \((.*?)\);(.*?)endmodule", text, flags=re.S)
    if not module:
        fail(f"no module lupus_eft in {netlist}")
    ports = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;)", module.group(2), flags=re.M)
    if len(declarations) != len(ports):
        fail(f"{len(ports)} ports but {len(declarations)} declarations in {netlist}")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    body = "\n".join(f"  {line}" for line in declarations)
    with open(path, "w") as handle:
        handle.write(f"module lupus_eft_wrapper ({', '.join(ports)});\n{body}\n"
                     f"  lupus_eft u_block (\n{connections});\nendmodule\n")


def delay_clock_arcs(liberty, path, shift):
    """A copy of the Liberty view whose clock-to-output arcs from clk come shift ps late.

    This is what a model written with the clock port's driver in the constraints would show,
    and it is the broken input of the check.
    """
    text = open(liberty).read()

    def delayed(match):
        group = match.group(0)
        if 'related_pin : "clk";' not in group:
            return group
        return re.sub(r'(cell_(?:rise|fall)\([^)]*\) \{\s*)values\(([^)]*)\)',
                      lambda table: table.group(1) + "values(" + re.sub(
                          r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}",
                          table.group(2)) + ")", group)

    text, count = re.subn(r"timing\(\) \{\n\s*related_pin : \"\w+\";\n\s*timing_type : rising_edge;.*?\n      \}\n",
                          delayed, text, flags=re.S)
    if count == 0:
        fail(f"no clock-to-output arc in {liberty}")
    with open(path, "w") as handle:
        handle.write(text)


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.split("\n") if line.strip() and not line.startswith("#")]


def write_wrapper_sdc(sdc, path):
    """The standalone SDC without what names the block's inside, which the model holds already."""
    kept = [line for line in statements(open(sdc).read())
            if not re.search(r"get_cells|get_pins|get_nets|get_lib_cells|current_design", line)]
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def max_delay_ports(sdc):
    """{port: bound} of the inputs bound by a max delay that ignores clock latency (rst_n).

    The view must carry such a bound in the port's setup arc, so the figure is held to the
    limit like every other, and it must be there in both runs.
    """
    bounds = {}
    for line in statements(open(sdc).read()):
        ports = re.findall(r"-from \[get_ports \{([^}]+)\}\]", line)
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and ports:
            value = re.search(r"\s(-?\d+(?:\.\d+)?)$", line)
            if not value:
                fail(f"unread max delay in {sdc}: {line}")
            for port in ports:
                bounds[port] = float(value.group(1))
    return bounds


def port_clocks(sdc):
    """{port: clock} of the input delays of the standalone SDC."""
    clocks = {}
    for line in statements(open(sdc).read()):
        match = re.match(r"set_input_delay .*-clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^}]+)\}\]$", line)
        if match:
            clocks[match.group(2)] = match.group(1)
    if not clocks:
        fail(f"no input delays in {sdc}")
    return clocks


# TIMING
def time_run(run, corner, args, environment_extra, work):
    report = os.path.join(work, f"{run}_{corner}.txt")
    log = os.path.join(work, f"{run}_{corner}.log")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_CORNER=corner, VIEWS_RUN=run,
                       CHECK_OUT=report, **environment_extra)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        try:
            subprocess.run([args.timer, "-no_init", "-exit", os.path.join(CHECKS, "views_timing.tcl")],
                           env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                           check=True)
        except subprocess.TimeoutExpired:
            fail(f"{run} timing at {corner} did not end in {args.timeout} s")
        except (subprocess.CalledProcessError, OSError) as error:
            fail(f"{run} timing at {corner} stopped ({error}), see {log}")
    return read_report(report)


def read_report(path):
    try:
        lines = open(path).read().split("\n")
    except OSError:
        fail(f"no report {path}")
    if "END" not in lines:
        fail(f"{path} is cut short")
    periods = {}
    ports = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] in ("CORNER", "END"):
            continue
        if fields[0] == "CLOCK" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "PORT" and len(fields) == 6:
            name, direction, side = fields[1:4]
            ports[(name, side)] = (direction, *map(float, fields[4:6]))
        else:
            fail(f"unread line in {path}: {line}")
    return ports, periods


def figures(ports, clocks, periods, bounds):
    """Setup, hold and clock-to-output of every port, in ps.

    An input's arrival at the port is its input delay. Its setup is how long before the capturing
    edge it must arrive, and its hold how long after the edge it must stay, both with the driver
    of the constraints. An input bound by a max delay (rst_n) has for setup the part of the bound
    that the path inside the block takes. Other inputs without an input delay count against clk.
    An output's clock-to-output is its late and early arrival.
    """
    result = {}
    for (name, side), (direction, slack, arrival) in ports.items():
        if direction == "output":
            result[(name, f"clock-to-output {side}")] = arrival
        elif side == "max":
            limit = bounds[name] if name in bounds else periods[clocks.get(name, "clk")]
            result[(name, "setup")] = limit - arrival - slack
        else:
            result[(name, "hold")] = slack - arrival
    return result


def compare(corner, flat, model, limit, bounds):
    missing = sorted(set(flat) ^ set(model))
    if missing:
        named = [f"{name} {figure} only in the {'block' if (name, figure) in flat else 'model'}"
                 for name, figure in missing]
        fail(f"at {corner}, " + ", ".join(named[:8]) + ("" if len(named) <= 8 else f" and {len(named) - 8} more"))
    unbound = sorted(port for port in bounds if (port, "setup") not in flat)
    if unbound:
        fail(f"at {corner}, no setup figure for {', '.join(unbound)}, which the constraints bound by a max delay")
    rows = sorted(((model[key] - flat[key], key) for key in flat), key=lambda row: -abs(row[0]))
    over = [row for row in rows if abs(row[0]) > limit]
    return rows, over


def main():
    parser = argparse.ArgumentParser(description="Time the block's Liberty view in a wrapper against the routed block.")
    parser.add_argument("--views", required=True, help="folder of make views")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--delay-clock-arcs", type=float, default=0.0,
                        help="time a copy of each Liberty view with the clk clock-to-output arcs this many ps late")
    parser.add_argument("--liberty-dir", help="time the Liberty views of this folder in place of those of --views")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints of the routed block")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.join(args.views, "lupus_eft.v")
    wrapper = os.path.join(args.work, "wrapper.v")
    for path in [netlist, args.sdc] + [os.path.join(args.views, f"lupus_eft_{corner}.spef") for corner in args.corners]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    write_wrapper(netlist, wrapper)

    # SPARE FLIP-FLOPS
    # The list must give an unused spare flop on clk, and one in use on the clock of its CLK net.
    chains = os.path.join(args.views, "scan_chains.csv")
    if not os.path.isfile(chains):
        fail(f"missing {chains}")
    connections = spare_use.Connections.from_netlist(netlist_reader.Netlist(netlist, "lupus_eft"),
                                                     layout.platform_lef(args.platform).directions)
    unused, in_use = spare_use.flop_roles(connections)
    with open(chains, newline="") as handle:
        listed = {layout.bare(row["instance"]): row["clock"] for row in csv.DictReader(handle)}
    unlisted = [name for name in unused if listed.get(name) != "clk"]
    misplaced = [name for name, clock in in_use.items() if clock is None or listed.get(name) != clock]
    print(f"{NAME}: {len(unused) - len(unlisted)} of {len(unused)} unused spare flip-flops in the scan chain list on "
          "clk; " + spare_use.in_use_summary(in_use, misplaced, "listed on the clock of their CLK net"))
    if unlisted:
        fail(f"{len(unlisted)} unused spare flip-flops of {netlist} not on a clk chain of {chains}, "
             f"first {unlisted[0]}")
    if misplaced:
        first = misplaced[0]
        fail(f"{len(misplaced)} spare flip-flops in use of {netlist} not listed on the clock of their CLK net in "
             f"{chains}, first {first} (net from {in_use[first]}, listed on {listed.get(first)})")

    failed = []
    summary = []
    for corner in args.corners:
        liberty = os.path.join(args.liberty_dir or args.views, f"lupus_eft_{corner}.lib")
        standalone = os.path.join(args.views, f"lupus_eft_func_{corner}.sdc")
        for path in (liberty, standalone):
            if not os.path.isfile(path):
                fail(f"missing {path}")
        if args.delay_clock_arcs:
            delay_clock_arcs(liberty, os.path.join(args.work, f"delayed_{corner}.lib"), args.delay_clock_arcs)
            liberty = os.path.join(args.work, f"delayed_{corner}.lib")
        wrapper_sdc = os.path.join(args.work, f"wrapper_{corner}.sdc")
        write_wrapper_sdc(standalone, wrapper_sdc)
        clocks = port_clocks(standalone)
        bounds = max_delay_ports(standalone)
        if not bounds:
            fail(f"no max delay without clock latency in {standalone}, where rst_n's bound must stand")

        flat_ports, periods = time_run("flat", corner, args, {
            "VIEWS_NETLIST": netlist, "VIEWS_SPEF": os.path.join(args.views, f"lupus_eft_{corner}.spef"),
            "VIEWS_SDC": args.sdc}, args.work)
        model_ports, _ = time_run("model", corner, args, {
            "VIEWS_NETLIST": wrapper, "VIEWS_LIBERTY": liberty, "VIEWS_SDC": wrapper_sdc}, args.work)
        flat = figures(flat_ports, clocks, periods, bounds)
        model = figures(model_ports, clocks, periods, bounds)
        rows, over = compare(corner, flat, model, args.limit, bounds)

        table = os.path.join(args.work, f"compare_{corner}.csv")
        with open(table, "w") as handle:
            handle.write("port,figure,block_ps,model_ps,difference_ps\n")
            for difference, key in rows:
                handle.write(f"{key[0]},{key[1]},{flat[key]:.2f},{model[key]:.2f},{difference:.2f}\n")
        for port, bound in sorted(bounds.items()):
            key = (port, "setup")
            print(f"{NAME}: {corner} {port} max delay {bound:g} ps: path inside the block {flat[key]:.2f} ps, "
                  f"model {model[key]:.2f} ps, {model[key] - flat[key]:+.2f} ps")
        largest, (port, figure) = rows[0]
        counts = {kind: sum(1 for _, key in rows if key[1].startswith(kind)) for kind in ("setup", "hold", "clock")}
        summary.append(f"{corner} largest {largest:+.2f} ps ({port} {figure}) over {counts['setup']} setup, "
                       f"{counts['hold']} hold and {counts['clock']} clock-to-output figures")
        for difference, (port, figure) in over[:5]:
            print(f"{NAME}: {corner} {port} {figure}: block {flat[(port, figure)]:.2f} ps, model "
                  f"{model[(port, figure)]:.2f} ps, {difference:+.2f} ps")
        if over:
            failed.append(f"{len(over)} figures at {corner} beyond {args.limit:g} ps")

    if failed:
        fail("; ".join(failed) + "; " + "; ".join(summary))
    print(f"{NAME}: PASS " + "; ".join(summary) + f", limit {args.limit:g} ps")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        fail(f"could not run: {error}")
