#!/usr/bin/env python3
"""SRAM clock offset and hold, and clock arrival at the port registers, from the clock reports of a layout."""

import argparse
import math
import os
import statistics
import subprocess
import sys

CHECKS = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, CHECKS)
import spare_use  # noqa: E402


def fail(check, message):
    print(f"{check}: FAIL {message}")
    sys.exit(1)


# REPORTS
# The corners run side by side, one timing session each.
def make_reports(check, args, corners):
    inputs = [args.design, args.sdc] + ([args.spef] if args.spef else [])
    missing = [name for name in inputs if not os.path.isfile(name)]
    if missing:
        fail(check, f"missing input {missing[0]}")
    stamp = f"{os.path.abspath(args.design)} {os.path.getmtime(args.design)} {args.spef or ''}"
    paths = {corner: os.path.join(args.work, f"{corner}.rpt") for corner in corners}
    running = {}
    for corner, path in paths.items():
        source = path + ".source"
        if os.path.isfile(path) and os.path.isfile(source) and open(source).read() == stamp:
            continue
        for old in (path, source):
            if os.path.exists(old):
                os.remove(old)
        environment = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_CORNER=corner, CHECK_DEF=args.design,
                           CHECK_SDC=args.sdc, CHECK_OUT=path)
        if args.spef:
            environment["CHECK_SPEF"] = args.spef
        log = open(os.path.join(args.work, f"{corner}.log"), "w")
        process = subprocess.Popen(["openroad", "-no_init", "-exit", os.path.join(CHECKS, "clock_report.tcl")],
                                   env=environment, stdout=log, stderr=subprocess.STDOUT)
        running[corner] = (process, log)
    for corner, (process, log) in running.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for other, _ in running.values():
                other.kill()
            fail(check, f"timing at {corner} did not end in {args.timeout} s")
        log.close()
        if status != 0 or not os.path.isfile(paths[corner]):
            fail(check, f"timing at {corner} failed (see {log.name})")
        with open(paths[corner] + ".source", "w") as stream:
            stream.write(stamp)
    return paths


def read_report(check, path):
    report = {"clocks": {}, "sinks": [], "ports": {}, "hold": [], "own": {}, "hold_cells": {}, "corner": None}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "CORNER":
                    report["corner"], report["parasitics"] = fields[1], fields[2]
                elif fields[0] == "CLOCK":
                    report["clocks"][fields[1]] = float(fields[2])
                elif fields[0] == "SINK":
                    clock, kind, pin, early, late = fields[1:6]
                    report["sinks"].append((clock, kind, pin.replace("\\", ""), float(early), float(late)))
                elif fields[0] == "PORT":
                    report["ports"].setdefault(fields[2].replace("\\", ""), set()).add(fields[1])
                elif fields[0] == "HOLD":
                    report["hold"].append((fields[1], float(fields[2])))
                elif fields[0] == "OWN":
                    sram, side, pin = fields[1:4]
                    report["own"].setdefault(sram.replace("\\", ""), {}).setdefault(side, []).append(
                        pin.replace("\\", ""))
                elif fields[0] == "HOLDCELL":
                    report["hold_cells"][fields[1]] = fields[2]
                elif fields[0] == "END":
                    ended = True
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                fail(check, f"{path}: cannot read line {number}: {line.strip()[:100]}")
    if not ended or report["corner"] is None:
        fail(check, f"{path}: report incomplete")
    if not any(kind == "REG" for _, kind, *_ in report["sinks"]):
        fail(check, f"{path}: no register clock pins")
    if not any(kind == "SRAM" for _, kind, *_ in report["sinks"]):
        fail(check, f"{path}: no SRAM clock pins")
    # The flows' own latency is midway between early and late, as sign-off takes it.
    report["arrival"] = {pin: (early + late) / 2.0 for _, _, pin, early, late in report["sinks"]}
    for _, _, pin, early, late in report["sinks"]:
        if not (math.isfinite(early) and math.isfinite(late)):
            fail(check, f"{path}: {pin} has no clock arrival")
    return report


def register_mean(report, clock):
    values = [report["arrival"][pin] for name, kind, pin, *_ in report["sinks"] if name == clock and kind == "REG"]
    return statistics.fmean(values), len(values)


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# SRAM CLOCK
def sram_clock(args):
    check = "sram_clock"
    paths = make_reports(check, args, ["FF", "SS"])
    windows = {}
    for text in args.window:
        try:
            corner, low, high = text.split(":")
            windows[corner] = (float(low), float(high))
        except ValueError:
            fail(check, f"cannot read window {text}")
    problems = []
    summary = []
    reports = {}
    for corner in ("FF", "SS"):
        if corner not in windows:
            fail(check, f"no window given for {corner}")
        low, high = windows[corner]
        report = reports[corner] = read_report(check, paths[corner])
        srams = {instance_of(pin): pin for clock, kind, pin, *_ in report["sinks"] if clock == "clk" and kind == "SRAM"}
        if not srams:
            fail(check, f"no SRAM clock pins at {corner}")
        offsets = []
        for sram, pin in sorted(srams.items()):
            sram_arrival = report["arrival"][pin]
            sides = report["own"].get(sram, {})
            figures = []
            for side in ("launch", "capture"):
                registers = sides.get(side, [])
                missing = [name for name in registers if name not in report["arrival"]]
                if not registers or missing:
                    fail(check, f"{sram} has {len(registers)} {side} registers at {corner}, "
                                f"{len(missing)} of them without a clock arrival")
                leads = [report["arrival"][name] - sram_arrival for name in registers]
                mean = statistics.fmean(leads)
                offsets.append(mean)
                figures.append(f"{side} {len(leads)} registers {mean:.1f} ps ({min(leads):.1f} to {max(leads):.1f})")
                if not low <= mean <= high:
                    problems.append(f"{sram} at {corner}: offset to its {side} registers {mean:.1f} ps, "
                                    f"outside the window {low:.0f} to {high:.0f} ps")
            print(f"{check}: {sram} at {corner}: clock arrival {sram_arrival:.1f} ps, leads its "
                  + ", ".join(figures))
        summary.append(f"{min(offsets):.1f} to {max(offsets):.1f} ps at {corner} (window {low:.0f} to {high:.0f})")

    report = reports["FF"]
    constrained = [entry for entry in report["hold"] if math.isfinite(entry[1]) and abs(entry[1]) < 1e20]
    if not report["hold"]:
        fail(check, "no SRAM input pins in the report")
    if not constrained:
        problems.append("no SRAM input has a hold check")
    negative = [entry for entry in constrained if entry[1] < 0.0]
    for pin, slack in sorted(negative, key=lambda entry: entry[1])[:10]:
        print(f"{check}: hold slack {slack:.1f} ps at {pin}")
    if negative:
        problems.append(f"{len(negative)} SRAM inputs with negative hold slack at FF")
    worst = min(constrained, key=lambda entry: entry[1]) if constrained else None

    classes = {}
    for kind in report["hold_cells"].values():
        classes[kind] = classes.get(kind, 0) + 1
    counted = ", ".join(f"{kind.replace('_', ' ')} {classes.get(kind, 0)}"
                        for kind in ("scan", "sram_input", "read_data", "input_port", "register"))
    print(f"{check}: hold cells by the end they serve: {counted}, total {len(report['hold_cells'])}")

    hold = f"worst hold at {len(constrained)} SRAM inputs {worst[1]:.1f} ps at {worst[0]}" if worst else "no hold check"
    figures = (f"SRAM offset to the mean of its own registers {'; '.join(summary)}; {hold} at FF; "
               f"hold cells serving SRAM inputs {classes.get('sram_input', 0)}; "
               f"{report['parasitics']} parasitics from {args.design}")
    for problem in problems:
        print(f"{check}: {problem}")
    if problems:
        fail(check, figures)
    print(f"{check}: PASS {figures}")


# CLOCK TREE
def clock_tree(args):
    check = "clock_tree"
    problems = []
    summary = []
    paths = make_reports(check, args, ["SS", "FF"])

    # SPARE FLIP-FLOPS
    # An unused spare flop must hang on the clk tree. One in use is a register of the clock that
    # its CLK net comes from. The tree balances both, so the mean and skew take both.
    unused, in_use = spare_use.flop_roles(spare_use.read_layout(args.design, args.platform)[1])
    spares = set(unused)
    for corner in ("SS", "FF"):
        report = read_report(check, paths[corner])
        sink_clock = {instance_of(pin): clock for clock, kind, pin, *_ in report["sinks"] if kind == "REG"}
        unclocked = [name for name in unused if sink_clock.get(name) != "clk"]
        misclocked = [name for name, clock in in_use.items() if clock is None or sink_clock.get(name) != clock]
        print(f"{check}: at {corner}: {len(unused) - len(unclocked)} of {len(unused)} unused spare flip-flops clocked "
              "from the clk tree; "
              + spare_use.in_use_summary(in_use, misclocked, "timed as registers of the clock of their CLK net"))
        if unclocked:
            problems.append(f"{len(unclocked)} unused spare flip-flops not clocked from the clk tree at {corner}, "
                            f"first {unclocked[0]}")
        if misclocked:
            first = misclocked[0]
            problems.append(f"{len(misclocked)} spare flip-flops in use not timed on the clock of their CLK net at "
                            f"{corner}, first {first} (net from {in_use[first]}, timed on {sink_clock.get(first)})")
        kinds = {instance_of(pin): (clock, kind, pin) for clock, kind, pin, *_ in report["sinks"]}
        port_registers = {}
        for instance, ports in report["ports"].items():
            if instance in kinds and kinds[instance][1] == "REG":
                clock, _, pin = kinds[instance]
                port_registers.setdefault(clock, []).append((pin, sorted(ports)))
        if not port_registers:
            fail(check, f"no port registers found at {corner}")

        for clock, period in sorted(report["clocks"].items()):
            mean, count = register_mean(report, clock)
            registers = [report["arrival"][pin] for name, kind, pin, *_ in report["sinks"]
                         if name == clock and kind == "REG"]
            idle = sum(1 for name, kind, pin, *_ in report["sinks"]
                       if name == clock and kind == "REG" and instance_of(pin) in spares)
            limit = max(args.percent / 100.0 * period, args.absolute)
            print(f"{check}: {clock} at {corner}: {count - idle} registers and {idle} unused spare flip-flops, "
                  f"insertion mean {mean:.1f} ps, from {min(registers):.1f} to {max(registers):.1f} ps, "
                  f"skew {max(registers) - min(registers):.1f} ps")

            ports = port_registers.get(clock, [])
            if ports:
                arrivals = [(report["arrival"][pin], pin, names) for pin, names in ports]
                deviation = max(arrivals, key=lambda entry: abs(entry[0] - mean))
                spread = max(entry[0] for entry in arrivals) - min(entry[0] for entry in arrivals)
                worst = deviation[0] - mean
                print(f"{check}: {clock} at {corner}: {len(ports)} port registers, insertion "
                      f"{min(entry[0] for entry in arrivals):.1f} to {max(entry[0] for entry in arrivals):.1f} ps, "
                      f"skew {spread:.1f} ps, farthest from the mean {worst:+.1f} ps at {instance_of(deviation[1])} "
                      f"({', '.join(deviation[2][:3])}), limit {limit:.0f} ps")
                summary.append(f"{clock} {corner} {worst:+.1f} ps")
                outside = [entry for entry in arrivals if abs(entry[0] - mean) > limit]
                if outside:
                    problems.append(f"{len(outside)} of {len(ports)} port registers of {clock} beyond {limit:.0f} ps of the mean "
                                    f"at {corner}")

            srams = [(pin, report["arrival"][pin]) for name, kind, pin, *_ in report["sinks"]
                     if name == clock and kind == "SRAM"]
            if srams:
                values = [arrival for _, arrival in srams]
                print(f"{check}: {clock} at {corner}: {len(srams)} SRAM clock pins, insertion {min(values):.1f} to "
                      f"{max(values):.1f} ps, skew {max(values) - min(values):.1f} ps, lead over the register mean "
                      f"{mean - max(values):.1f} to {mean - min(values):.1f} ps (reported, no limit)")

    for problem in problems:
        print(f"{check}: {problem}")
    figures = (f"port registers farthest from their clock's mean: {'; '.join(summary)} "
               f"(limit the larger of {args.percent:.0f}% of the period and {args.absolute:.0f} ps) in {args.design}")
    if problems:
        fail(check, figures)
    print(f"{check}: PASS {figures}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["sram_clock", "clock_tree"])
    parser.add_argument("design", help="layout database with its clock tree (7_cts.def or final.def)")
    parser.add_argument("--spef", help="parasitics of the layout; placement estimates without")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--work", required=True)
    parser.add_argument("--window", action="append", default=[],
                        help="CORNER:LOW:HIGH, the SRAM clock's lead over its own registers in ps")
    parser.add_argument("--percent", type=float, default=5.0, help="port register limit, percent of the period")
    parser.add_argument("--absolute", type=float, default=30.0, help="port register limit in ps")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    {"sram_clock": sram_clock, "clock_tree": clock_tree}[args.check](args)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        fail("clock", f"cannot run: {error}")
