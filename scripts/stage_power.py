#!/usr/bin/env python3
"""Workload power of a layout stage: the workload run on the stage's netlist gives the activity, and OpenROAD's
timer, which sign-off's power check uses, prices it on the stage's wires at the typical corner."""
import argparse
import os
import re
import subprocess
import sys

import json

from scan_shift_sim import SRAM, kit_models, simulate


def run_workload(netlist, simulator, work, design):
    with open(design) as handle:
        project = json.load(handle)
    bench = project["bench"]
    period = project["clocks"][0]["period_ns"]
    entries = [*kit_models(), netlist, *bench["files"], "+test=workload", f"+period_ns={period}"]
    code, lines, log = simulate(simulator, bench["top"], entries, work, "workload", seconds=3600)
    return code == 0 and [line for line in lines if line.startswith("BENCH")] == ["BENCH PASS"]


def block_end(text, start):
    """Index just past the brace that closes the block whose body begins at start."""
    depth = 1
    while depth:
        depth += {"{": 1, "}": -1}.get(text[start], 0)
        start += 1
    return start


def sram_views(work):
    """The kit's SRAM views, with the read data's clock-to-output arc taken out of a copy of the typical Liberty.

    The timer carries an annotated activity only to pins that its search reaches, and its search does not cross
    a clock-to-output arc. The read-data nets of the macros would then be priced with no activity at all."""
    kit = os.environ.get("SRAM_DIR") or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram")
    source = os.path.join(kit, "lib", f"{SRAM}_typ_1p20V_25C.lib")
    if not os.path.isfile(source):
        sys.exit(f"FAIL  no SRAM Liberty {source}")
    text = open(source).read()
    bus = re.search(r"\bbus\s*\(\s*A_DOUT\s*\)\s*\{", text)
    arc = bus and re.compile(r"\btiming\s*\(\s*\)\s*\{[^{}]*?timing_type\s*:\s*rising_edge\s*;").search(
        text, bus.end(), block_end(text, bus.end()))
    if not arc:
        sys.exit(f"FAIL  {source}: no clock-to-output arc on A_DOUT")
    end = block_end(text, text.index("{", arc.start()) + 1)

    views = os.path.join(work, "sram")
    os.makedirs(os.path.join(views, "lib"), exist_ok=True)
    with open(os.path.join(views, "lib", os.path.basename(source)), "w") as output:
        output.write(text[:arc.start()] + text[end:])
    lef = os.path.join(views, "lef")
    if os.path.lexists(lef):
        os.remove(lef)
    os.symlink(os.path.abspath(os.path.join(kit, "lef")), lef)
    return os.path.abspath(views)


def run_script(command, script, environment, log):
    with open(log, "w") as handle:
        code = subprocess.run(command.split() + [script], env=environment, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    return code, open(log).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="stage name, such as 3_cts")
    parser.add_argument("--pnr-dir", required=True)
    parser.add_argument("--netlist", required=True, help="the stage's netlist")
    parser.add_argument("--simulator", required=True,
                        help="command with {top}, {files}, {activity} and {scope} in place of the top, file list, "
                             "activity file and the design's scope")
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse-activity", action="store_true", help="take the activity file left in --work")
    parser.add_argument("--design", default="design.json", help="design file, whose first clock gives the period")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    activity = os.path.abspath(os.path.join(args.work, f"{args.stage}_activity.saif"))
    table = os.path.abspath(os.path.join(args.work, f"{args.stage}_power.txt"))

    # ACTIVITY
    simulator = args.simulator.replace("{activity}", activity).replace("{scope}", "iqc_tb.dut")
    if args.reuse_activity and os.path.isfile(activity):
        print(f"note: the activity of an earlier run is reused: {activity}")
    elif not run_workload(args.netlist, simulator, args.work, args.design):
        sys.exit(f"FAIL  the workload did not pass on {args.netlist}; no power without it")
    if not os.path.isfile(activity):
        sys.exit(f"FAIL  the simulator wrote no activity to {activity}")

    commands = os.path.join(args.work, f"{args.stage}_activity.tcl")
    converted = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "saif_activity.py"),
                                activity, commands])
    if converted.returncode != 0:
        sys.exit("FAIL  the activity file could not be read")

    # WIRES
    # A finished layout brings its own extraction, and an earlier stage has the router's estimate written out
    environment = dict(os.environ, STAGE=args.stage, CORNERS="typ", RESULTS_DIR=args.pnr_dir)
    extracted = os.path.join(args.pnr_dir, f"{args.stage}.spef")
    if os.path.isfile(extracted):
        wires = os.path.abspath(extracted)
    else:
        wires = os.path.abspath(os.path.join(args.work, f"{args.stage}_wires.spef"))
        log = os.path.join(args.work, f"{args.stage}_wires.log")
        code, text = run_script(args.pnr, "flow/power.tcl", dict(environment, POWER_STEP="wires", POWER_WIRES=wires),
                                log)
        if code != 0 or not os.path.isfile(wires):
            sys.exit(f"FAIL  the wire estimate ended with exit code {code} (log in {log})")

    # POWER
    # The timer session takes no layout hooks, and the SRAM views with the read arc taken out
    environment.update(POWER_STEP="price", POWER_WIRES=wires, ACTIVITY=os.path.abspath(commands), POWER_TABLE=table,
                       SRAM_DIR=sram_views(args.work), PNR_HOOKS="")
    log = os.path.join(args.work, f"{args.stage}_power.log")
    code, text = run_script(args.timer, "flow/power.tcl", environment, log)
    if code != 0 or not os.path.isfile(table):
        sys.exit(f"FAIL  the power script ended with exit code {code} (log in {log})")
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        sys.exit(f"FAIL  no total in the power report (log in {log})")
    print(f"stage {args.stage}: {float(total.group(4)) * 1000:.2f} mW on the workload at the typical corner")
    if unannotated:
        print(f"note: {unannotated.group(1)} pins and ports without an activity of their own")
    print(f"table {table}, activity {activity}, wires {wires}")


if __name__ == "__main__":
    main()
