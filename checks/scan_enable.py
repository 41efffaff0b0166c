#!/usr/bin/env python3
"""Insertion, slew and spread of the scan_en tree, and the window around each clock edge in which scan_en must hold."""

import argparse
import math
import os
import subprocess
import sys
import time

CHECKS = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, CHECKS)
import spare_use  # noqa: E402

CHECK = "scan_enable"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


# REPORTS
# One timing session a corner, side by side. A report is used again while the layout, its
# parasitics and the constraints are those it was made from.
def make_reports(args):
    for name in [args.design, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.isfile(name):
            fail(f"missing input {name}")
    stamp = f"{os.path.abspath(args.design)} {os.path.getmtime(args.design)} {args.spef or ''} {args.sdc}"
    paths = {corner: os.path.join(args.work, f"{corner}.rpt") for corner in args.corners}

    def current(path):
        return os.path.isfile(path) and os.path.isfile(path + ".source") and open(path + ".source").read() == stamp

    sessions = []
    for corner in [corner for corner in args.corners if not current(paths[corner])]:
        for old in (paths[corner], paths[corner] + ".source"):
            if os.path.exists(old):
                os.remove(old)
        environment = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_CORNER=corner, CHECK_DEF=args.design,
                           CHECK_SDC=args.sdc, CHECK_OUT=paths[corner], CHECK_SPEF=args.spef or "")
        log_path = os.path.join(args.work, f"{corner}.log")
        with open(log_path, "w") as log:
            command = ["openroad", "-threads", str(args.threads), "-no_init", "-exit",
                       os.path.join(CHECKS, "scan_enable.tcl")]
            sessions.append((corner, log_path, subprocess.Popen(command, env=environment, stdout=log,
                                                                stderr=subprocess.STDOUT)))

    deadline = time.monotonic() + args.timeout
    try:
        for corner, log_path, process in sessions:
            if process.wait(timeout=max(1.0, deadline - time.monotonic())) != 0 or not os.path.isfile(paths[corner]):
                fail(f"timing at {corner} failed (see {log_path})")
            with open(paths[corner] + ".source", "w") as stream:
                stream.write(stamp)
    except subprocess.TimeoutExpired:
        fail(f"timing did not end in {args.timeout} s")
    finally:
        for _, _, process in sessions:
            if process.poll() is None:
                process.kill()
    return paths


def number(text):
    value = float(text)
    if not math.isfinite(value) or abs(value) > 1e20:
        raise ValueError(f"no value ({text})")
    return value


def read_report(path):
    report = {"clocks": {}, "means": {}, "loads": [], "tree": [], "nets": [], "timed": {}, "stray": [],
              "corner": None}
    ended = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "CORNER":
                    report["corner"], report["parasitics"] = fields[1], fields[2]
                elif kind == "CLOCK":
                    report["clocks"][fields[1]] = number(fields[2])
                elif kind == "NET":
                    report["nets"].append((fields[1], int(fields[2]), int(fields[3])))
                elif kind in ("BUFFER", "DRIVER"):
                    if list(report["clocks"])[:1] == [fields[1]]:
                        report["tree"].append((kind, fields[2].replace("\\", ""), int(fields[4]),
                                               max(number(fields[5]), number(fields[6])), number(fields[7])))
                elif kind == "LOAD":
                    clock, master, pin, _, level, inverted = fields[1:7]
                    early = min(number(fields[7]), number(fields[8]))
                    late = max(number(fields[9]), number(fields[10]))
                    report["loads"].append({"clock": clock, "master": master, "pin": pin.replace("\\", ""),
                                            "level": int(level), "inverted": inverted == "1", "early": early,
                                            "late": late, "slew": number(fields[11]),
                                            "setup_slack": number(fields[12]), "hold_slack": number(fields[13])})
                elif kind == "CLOCKPIN":
                    load = report["loads"][-1]
                    if load["pin"] != fields[1].replace("\\", ""):
                        raise ValueError("clock pin out of order")
                    load["clock_early"], load["clock_late"] = number(fields[2]), number(fields[3])
                elif kind == "TIMED":
                    report["timed"][fields[1]] = int(fields[2])
                elif kind == "MEAN":
                    report["means"][fields[1]] = (int(fields[2]), number(fields[3]))
                elif kind in ("OFF", "OTHER", "OPEN", "UNCLOCKED"):
                    report["stray"].append(" ".join(fields))
                elif kind == "END":
                    ended = True
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError) as error:
                fail(f"{path}: cannot read line {line_number} ({error}): {line.strip()[:100]}")
    if not ended or report["corner"] is None:
        fail(f"{path}: report incomplete")
    if not report["loads"] or not report["tree"]:
        fail(f"{path}: no scan_en loads or tree pins")
    if any("clock_early" not in load for load in report["loads"]):
        fail(f"{path}: a load without its clock arrival")
    if set(report["means"]) != set(report["clocks"]):
        fail(f"{path}: no mean register clock arrival for every clock")
    return report


# BUDGET
# A change at the pin must reach every load the setup need before the capture edge, and no
# load sooner than the hold need after the edge before it. Both needs come from the slacks of
# a change at the ideal edge, so they hold the cell's setup and hold at SE, the clock arrival
# at the cell, the derates and the uncertainty.
def budget(report, clock):
    loads = [load for load in report["loads"] if load["clock"] == clock]
    if not loads:
        return None
    period = report["clocks"][clock]
    setup = max(loads, key=lambda load: period - load["setup_slack"])
    hold = max(loads, key=lambda load: -load["hold_slack"])
    return {"loads": loads, "period": period, "mean": report["means"][clock][1],
            "setup": period - setup["setup_slack"], "setup_load": setup,
            "hold": -hold["hold_slack"], "hold_load": hold}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="layout database (final.def)")
    parser.add_argument("--spef", help="parasitics of the layout; placement estimates without")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--shift-period", type=float, required=True, help="shift cycle in ps")
    parser.add_argument("--outside", type=float, required=True,
                        help="latest change after the clock's mean register arrival in shift, in ps")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    paths = make_reports(args)
    unused, in_use = spare_use.flop_roles(spare_use.read_layout(args.design, args.platform)[1])

    problems = []
    summary = []
    for corner in args.corners:
        report = read_report(paths[corner])
        for stray in report["stray"][:10]:
            print(f"{CHECK}: {corner}: {stray}")
        if report["stray"]:
            problems.append(f"{len(report['stray'])} scan enable pins off the tree or loads that are not one")
        inverted = [load["pin"] for load in report["loads"] if load["inverted"]]
        if inverted:
            problems.append(f"{len(inverted)} loads reached through an odd number of inverters, first {inverted[0]}")
        if sum(report["timed"].values()) != len(report["loads"]):
            problems.append(f"{len(report['loads'])} loads found, {sum(report['timed'].values())} timed at {corner}")

        # SPARE FLIP-FLOPS
        # An unused spare flop shifts on clk. One in use is timed against the clock of its CLK net.
        load_clock = {load["pin"].rsplit("/", 1)[0]: load["clock"] for load in report["loads"]}
        off_tree = [name for name in unused if load_clock.get(name) != "clk"]
        misclocked = [name for name, clock in in_use.items() if clock is None or load_clock.get(name) != clock]
        print(f"{CHECK}: {corner}: {len(unused) - len(off_tree)} of {len(unused)} unused spare flip-flops with SE on "
              "the tree, timed on clk; "
              + spare_use.in_use_summary(in_use, misclocked,
                                         "with SE on the tree, timed on the clock of their CLK net"))
        if off_tree:
            problems.append(f"{len(off_tree)} unused spare flip-flops without SE on the tree or not timed on clk at "
                            f"{corner}, first {off_tree[0]}")
        if misclocked:
            first = misclocked[0]
            problems.append(f"{len(misclocked)} spare flip-flops in use without SE on the tree or not timed on the "
                            f"clock of their CLK net at {corner}, first {first} (net from {in_use[first]}, "
                            f"timed on {load_clock.get(first)})")

        # TREE
        loads = report["loads"]
        depth = max(level for _, level, _ in report["nets"])
        widest = max(count for _, _, count in report["nets"])
        earliest = min(loads, key=lambda load: load["early"])
        latest = max(loads, key=lambda load: load["late"])
        first = min(loads, key=lambda load: load["late"])
        inner = max(report["tree"], key=lambda pin: pin[4])
        load_slew = max(loads, key=lambda load: load["slew"])
        print(f"{CHECK}: {corner}: {len(loads)} loads ({sum(1 for load in loads if load['master'].startswith('ICG'))} "
              f"clock gates), {depth} levels, at most {widest} loads a net, {report['parasitics']} parasitics")
        print(f"{CHECK}: {corner}: insertion from the pin {earliest['early']:.1f} ps (earliest, {earliest['pin']}) to "
              f"{latest['late']:.1f} ps (latest, {latest['pin']}), spread {latest['late'] - first['late']:.1f} ps")
        print(f"{CHECK}: {corner}: worst slew {load_slew['slew']:.1f} ps at a load ({load_slew['pin']}), "
              f"{inner[4]:.1f} ps in the tree ({inner[1]})")

        # WINDOW
        for clock in sorted(report["clocks"]):
            figures = budget(report, clock)
            if figures is None:
                problems.append(f"no scan_en load on {clock} at {corner}")
                continue
            setup_load, hold_load = figures["setup_load"], figures["hold_load"]
            setup_limit = args.shift_period - args.outside - figures["mean"]
            hold_limit = figures["mean"]
            window = figures["period"] - figures["setup"] - figures["hold"]
            print(f"{CHECK}: {corner}: {clock}: {len(figures['loads'])} loads, change at least {figures['setup']:.1f} ps "
                  f"before the edge at the pin (limit {setup_limit:.1f}) and at least {figures['hold']:.1f} ps after it "
                  f"(limit {hold_limit:.1f}), leaving {window:.1f} ps of the {figures['period']:.0f} ps cycle; "
                  f"mean register clock arrival {figures['mean']:.1f} ps")
            print(f"{CHECK}: {corner}: {clock}: setup bound at {setup_load['pin']} (insertion {setup_load['late']:.1f} ps, "
                  f"clock {setup_load['clock_early']:.1f} ps), hold bound at {hold_load['pin']} "
                  f"(insertion {hold_load['early']:.1f} ps, clock {hold_load['clock_late']:.1f} ps)")
            summary.append(f"{corner} {clock} {figures['setup']:.0f} before / {figures['hold']:.0f} after")
            if figures["setup"] > setup_limit:
                problems.append(f"{clock} at {corner}: a change at the latest point of the shift budget misses "
                                f"setup by {figures['setup'] - setup_limit:.1f} ps")
            if figures["hold"] > hold_limit:
                problems.append(f"{clock} at {corner}: a change at the clock's mean arrival misses hold by "
                                f"{figures['hold'] - hold_limit:.1f} ps")
            if window < 0:
                problems.append(f"{clock} at {corner}: no time left in the {figures['period']:.0f} ps cycle, "
                                f"setup and hold need {-window:.1f} ps more")

    for problem in problems:
        print(f"{CHECK}: {problem}")
    figures = (f"scan_en must change {'; '.join(summary)} the edge at the pin (ps), in {args.design}")
    if problems:
        fail(figures)
    print(f"{CHECK}: PASS {figures}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        fail(f"cannot run: {error}")
