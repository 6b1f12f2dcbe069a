#!/usr/bin/env python3
"""Workload power of a layout stage: the workload run on the stage's netlist gives the activity, and the layout
tool prices it with the stage's wires at the typical corner."""
import argparse
import os
import re
import subprocess
import sys

import json

from scan_shift_sim import kit_models, simulate


def run_workload(netlist, simulator, work):
    with open("design.json") as handle:
        project = json.load(handle)
    bench = project["bench"]
    period = project["clocks"][0]["period_ns"]
    entries = [*kit_models(), netlist, *bench["files"], "+test=workload", f"+period_ns={period}"]
    code, lines, log = simulate(simulator, bench["top"], entries, work, "workload", seconds=3600)
    return code == 0 and [line for line in lines if line.startswith("BENCH")] == ["BENCH PASS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="stage name, such as 3_cts")
    parser.add_argument("--pnr-dir", required=True)
    parser.add_argument("--netlist", required=True, help="the stage's netlist")
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files}, {activity} and {scope} in place of the top, file list, "
                             "activity file and the design's scope")
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse-activity", action="store_true", help="take the activity file left in --work")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    activity = os.path.abspath(os.path.join(args.work, f"{args.stage}_activity.saif"))
    table = os.path.abspath(os.path.join(args.work, f"{args.stage}_power.txt"))

    # ACTIVITY
    simulator = args.simulator.replace("{activity}", activity).replace("{scope}", "iqc_tb.dut")
    if args.reuse_activity and os.path.isfile(activity):
        print(f"note: the activity of an earlier run is reused: {activity}")
    elif not run_workload(args.netlist, simulator, args.work):
        sys.exit(f"FAIL  the workload did not pass on {args.netlist}; no power without it")
    if not os.path.isfile(activity):
        sys.exit(f"FAIL  the simulator wrote no activity to {activity}")

    commands = os.path.join(args.work, f"{args.stage}_activity.tcl")
    converted = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "saif_activity.py"),
                                activity, commands])
    if converted.returncode != 0:
        sys.exit("FAIL  the activity file could not be read")

    # POWER
    environment = dict(os.environ, STAGE=args.stage, ACTIVITY=os.path.abspath(commands), POWER_TABLE=table, CORNERS="typ",
                       RESULTS_DIR=args.pnr_dir)
    log = os.path.join(args.work, f"{args.stage}_power.log")
    with open(log, "w") as handle:
        code = subprocess.run(args.pnr.split() + ["flow/power.tcl"], env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code != 0 or not os.path.isfile(table):
        sys.exit(f"FAIL  the power script ended with exit code {code} (log in {log})")
    unannotated = re.search(r"(\d+) of (\d+) .*not annotated|unannotated", text)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        sys.exit(f"FAIL  no total in the power report (log in {log})")
    print(f"stage {args.stage}: {float(total.group(4)) * 1000:.2f} mW on the workload at the typical corner")
    if unannotated:
        print(f"note: {unannotated.group(0)}")
    print(f"table {table}, activity {activity}")


if __name__ == "__main__":
    main()
