#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

from scan_shift_sim import kit_models, layout_netlist, simulate

LIMITS = "signoff/albacore_iqc.limits.toml"
# Bench figures and the goals that bound them
GOALS = {"lane_bins_per_cycle": "bench_lane_bins_per_cycle", "fit_interval_cycles": "bench_fit_interval_cycles",
         "refresh_cycles": "bench_refresh_cycles", "latency_cycles": "bench_max_latency_cycles"}


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--def", dest="def_path", help="final layout, whose netlist is simulated")
    design.add_argument("--netlist", help="a netlist of the design")
    design.add_argument("--rtl", action="store_true", help="the RTL that design.json lists")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in place of the top and file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design file, whose first clock gives the period")
    parser.add_argument("--limits", default=LIMITS, help="limits file with the bench goals")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as handle:
        project = json.load(handle)
    with open(args.limits, "rb") as handle:
        goals = {goal["figure"]: goal for goal in tomllib.load(handle).get("goal", [])}
    missing = [goal for goal in GOALS.values() if goal not in goals]
    if missing:
        sys.exit(f"FAIL  {args.limits} has no goal {missing[0]}")

    # SOURCES
    bench = project["bench"]
    period = project["clocks"][0]["period_ns"]
    includes = [f"+incdir+{folder}" for folder in (project.get("inc") or []) + (bench.get("inc") or [])]
    if args.rtl:
        design_files = project["files"]
    else:
        design_files = [args.netlist or layout_netlist(args.def_path, os.path.join(args.work, "netlist.v"))]
    entries = [*includes, *kit_models(), *design_files, *bench["files"], "+test=workload", f"+period_ns={period}"]

    # RUN
    code, lines, log = simulate(args.simulator, bench["top"], entries, args.work, "workload", seconds=3600)
    for line in lines:
        if line.startswith(("FIGURE", "NOTE", "BENCH", "ERROR")):
            print(f"      {line}")

    # VERDICT
    failures = 0
    if code != 0 or [line for line in lines if line.startswith("BENCH")] != ["BENCH PASS"]:
        print(f"FAIL  the workload did not end in BENCH PASS (exit code {code}, log in {log})")
        failures += 1
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M)}
    for figure, goal_name in GOALS.items():
        goal = goals[goal_name]
        if figure not in figures:
            print(f"FAIL  no FIGURE {figure}")
            failures += 1
            continue
        value = figures[figure]
        passed = goal.get("min", value) <= value <= goal.get("max", value)
        failures += not passed
        bounds = " and ".join(f"{key} {goal[key]}" for key in ("min", "max") if key in goal)
        print(f"{'ok    ' if passed else 'FAIL  '}{figure} {value:g} ({bounds})")
    print(f"{failures} failed" if failures else "gate-level workload passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
