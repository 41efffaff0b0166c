#!/usr/bin/env python3
"""Four-state run of the design from reset: no control output may be unknown once the clear sweep has ended."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys


CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
SIGNAL = re.compile(r"^XPROP signal (\S+) unknown_cycles (\d+) first (-?\d+)$")
ACTIVITY = re.compile(r"^XPROP activity checked_cycles (\d+) ev_ready_first (-?\d+) warp_ready_first (-?\d+) "
                      r"events (\d+) warps (\d+) reports (\d+)$")


def fail(label, message):
    print(f"xprop: FAIL {label}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="RTL files or a netlist")
    parser.add_argument("--cells", help="models of the kit cells that the sources instantiate")
    parser.add_argument("--label", default="RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and the top")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    macro_models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    files = ([args.cells] if args.cells else []) + macro_models + args.sources + [os.path.join(CHECKS, "xprop_tb.sv")]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing or not macro_models:
        fail(args.label, f"missing input {missing[0] if missing else 'tb/models/*.sv'}")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    command = [part.replace("{files}", file_list).replace("{top}", "xprop_tb") for part in shlex.split(args.simulator)]
    log_path = os.path.join(args.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(args.label, f"simulation did not end in {args.timeout} s")

    signals = {}
    activity = None
    verdict = None
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            if SIGNAL.match(line):
                name, count, first = SIGNAL.match(line).groups()
                signals[name] = (int(count), int(first))
            elif ACTIVITY.match(line):
                activity = [int(value) for value in ACTIVITY.match(line).groups()]
            elif line.startswith("XPROP RESULT "):
                verdict = line.split()[-1]
    if verdict is None or activity is None or len(signals) != 13:
        fail(args.label, f"simulation gave no complete result (exit {status}, see {log_path})")

    checked, ev_first, warp_first, events, warps, reports = activity
    problems = []
    for name, (count, first) in signals.items():
        if count:
            problems.append(f"{name} unknown in {count} cycles from cycle {first} after release")
    if ev_first < 0 or warp_first < 0:
        problems.append("ev_ready or warp_ready never rose, so the run shows nothing")
    if status != 0 and not problems:
        problems.append(f"simulation exited {status} (see {log_path})")
    for problem in problems:
        print(f"xprop: {args.label}: {problem}")
    figures = (f"{len(signals)} control outputs over {checked} cycles after the clear sweep, "
               f"ev_ready first 1 in cycle {ev_first}, warp_ready in {warp_first}, "
               f"{events} events, {warps} warps, {reports} reports")
    if problems:
        fail(args.label, f"{len(problems)} problems; {figures}")
    print(f"xprop: PASS {args.label}: no unknown control output; {figures}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        fail("run", f"cannot run: {error}")
