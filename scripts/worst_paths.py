#!/usr/bin/env python3

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SESSIONS = [("slow", "max", "setup"), ("fast", "min", "hold")]
NEAR_NS = 0.3    # endpoints counted within this much of their class's worst slack
CLOSURE_NS = 0.005    # four-digit report lines, summed over up to a hundred points

# CLASSES
# Regular expressions on the start pin or port (a register's Q, a macro's output, an input port) and on the end pin
# or port. The first rule whose two expressions both match names the path. Paths that no rule takes are named by
# the modules at their two ends.
ANY = ""
FIT = r"^u_fit\."
LANE = r"^g_lane\["
CLASSES = [
    ("scan chain", ANY, r"/SC[DE]$|^scan_out"),
    ("scan chain", r"^scan_in", ANY),
    ("reset", r"^u_reset_sync\.|^rst_n$", ANY),
    ("clock-gate enable", ANY, r"/GATE$"),
    ("SRAM read data (A_DOUT)", r"\.u_macro/", ANY),
    ("SRAM inputs", ANY, r"\.u_macro/"),
    ("link ports (dc_)", r"^dc_[^/]*$", ANY),
    ("link ports (dc_)", ANY, r"^dc_[^/]*$"),
    ("phase outputs (ph_)", ANY, r"^ph_[^/]*$"),
    ("register-file read to multiplier operand", ANY, r"^u_fit\.u_mul[01]\.[ab]_q\["),
    ("register-file read to adder operand", ANY, r"^u_fit\.u_adder\.[ab]_q\["),
    ("register-file read to write-back", ANY, r"^u_fit\.u_writeback\.stage_data\["),
    ("multiplier write-back into register file", r"^u_fit\.u_mul[01]\.", r"^u_fit\.u_regfile\."),
    ("adder and load write into register file", FIT, r"^u_fit\.u_regfile\."),
    ("CORDIC", r"\.u_cordic\.", ANY),
    ("CORDIC", ANY, r"\.u_cordic\."),
    ("multiplier and adder stages", r"^u_fit\.u_mul0\.", r"^u_fit\.u_mul0\."),
    ("multiplier and adder stages", r"^u_fit\.u_mul1\.", r"^u_fit\.u_mul1\."),
    ("multiplier and adder stages", r"^u_fit\.u_adder\.", r"^u_fit\.u_adder\."),
    ("fit control (sequencer, capture, write-back)", FIT, FIT),
    ("lane pipeline", LANE, LANE + r"|^ph_"),
    ("lane records to fit capture", LANE, r"^u_fit\.u_capture\."),
    ("configuration, link and initialization", r"^(u_config|u_link|u_init)\.", ANY),
    ("configuration, link and initialization", ANY, r"^(u_config|u_link|u_init)\."),
]


def tcl_rules():
    return " ".join("{{%s} {%s} {%s}}" % rule for rule in CLASSES)


def run_session(args, mode, corner, side):
    name = f"{mode}_{corner}"
    endpoints = os.path.join(args.work, f"{name}.tsv")
    log = os.path.join(args.work, f"{name}.log")
    spef = os.path.join(args.parasitics, f"{CORNERS[corner]}.spef") if args.parasitics else ""
    sdc = os.path.join(args.constraints, f"albacore_iqc_{mode}.sdc")
    for path in (args.def_path, sdc) + ((spef,) if spef else ()):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  no {path}")

    # The SDC would leave scan free or drop the port drivers on these, which sign-off never does
    environment = {key: value for key, value in os.environ.items() if key not in ("SCAN_FREE", "NO_DRIVING_CELLS")}
    environment.update(PLATFORM_DIR=args.platform, SRAM_DIR=args.sram, CORNER=CORNERS[corner], DEF=args.def_path,
                       SPEF=spef, SDC=sdc, SIDE=side, CLASSES=tcl_rules(), ENDPOINTS=endpoints)
    print(f"      {mode} mode, {CORNERS[corner]}: log in {log}", file=sys.stderr)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", SCRIPT], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            sys.exit(f"FAIL  cannot start openroad: {error}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M) or "\nENDPOINTS " not in text:
        print("".join(line + "\n" for line in text.splitlines()[-12:]), end="")
        sys.exit(f"FAIL  {mode} mode at {CORNERS[corner]} could not be timed (log in {log})")
    return text, endpoints


# REPORT PARSING
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((.+)\)$")
STEP_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.+)$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \(\w+\))$")


def parse_lines(lines):
    steps = []
    for line in lines:
        match = PIN_LINE.match(line)
        if match:
            delay, time, pin, cell = match.groups()
            steps.append({"delay": float(delay), "time": float(time), "pin": pin, "cell": cell})
            continue
        match = STEP_LINE.match(line)
        if match:
            delay, time, label = match.groups()
            steps.append({"delay": float(delay), "time": float(time), "label": label.strip()})
    return steps


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(block, start, side, buffers, inverters):
    totals = {}
    launch, capture, part = [], [], 0
    for line in block:
        match = TOTAL_LINE.match(line)
        if match:
            totals.setdefault(match.group(2).split(" (")[0], float(match.group(1)))
            part = max(part, 1 if match.group(2) == "data arrival time" else 2)
        elif part == 0:
            launch.append(line)
        elif part == 1:
            capture.append(line)
    if set(totals) != {"data arrival time", "data required time", "slack"}:
        raise ValueError("no arrival, required time and slack in the path report")
    launch, capture = parse_lines(launch), parse_lines(capture)

    # Launch: the clock up to the start, then the data path from the start pin or port
    begin = next((index for index, step in enumerate(launch) if step.get("pin") == start), None)
    if begin is None:
        raise ValueError(f"the path report does not pass {start}")
    edge = next((step["time"] for step in launch[:begin] if step.get("label", "").endswith("edge)")), 0.0)
    clock_end = max((index for index in range(begin) if "pin" in launch[index]), default=None)
    path = {"launch": 0.0 if clock_end is None else launch[clock_end]["time"] - edge, "cell": 0.0, "wire": 0.0,
            "stages": 0, "buffers": 0, "buffer_ns": 0.0, "inverters": 0, "delay_cells": 0, "slowest": None}
    path["external"] = sum(step["delay"] for step in launch[(0 if clock_end is None else clock_end + 1):begin])
    previous = None
    for step in launch[begin:]:
        if "pin" not in step:
            raise ValueError(f"unexpected line in the data path: {step['label']}")
        if previous is None or instance_of(step["pin"]) == previous:
            path["cell"] += step["delay"]
            if previous is not None:
                path["stages"] += 1
                if path["slowest"] is None or step["delay"] > path["slowest"]["delay"]:
                    path["slowest"] = step
                if step["cell"] in buffers:
                    path["buffers"] += 1
                    path["buffer_ns"] += step["delay"]
                    path["delay_cells"] += step["cell"].startswith("sg13g2_dlygate")
                path["inverters"] += step["cell"] in inverters
        else:
            path["wire"] += step["delay"]
        previous = instance_of(step["pin"])

    # Capture: the edge or path delay limit, the clock to the capturing pin, then the adjustments
    adjustments = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "crpr",
                   "output external delay": "output"}
    path.update(budget=0.0, capture=0.0, uncertainty=0.0, crpr=0.0, check=0.0, output=0.0)
    first = next((index for index, step in enumerate(capture) if step.get("label") in adjustments
                  or re.match(r"(library|clock gating) \w+ time", step.get("label", ""))), len(capture))
    head = next((step for step in capture[:first] if "label" in step and (step["label"].endswith("edge)")
                                                                          or step["label"].endswith("_delay"))), None)
    if head is None:
        raise ValueError("no capturing edge or path delay limit in the path report")
    path["budget"] = head["time"] - edge
    if first > 0:
        path["capture"] = capture[first - 1]["time"] - head["time"]
    for step in capture[first:]:
        label = step.get("label", "")
        if label in adjustments:
            path[adjustments[label]] += step["delay"]
        elif re.match(r"(library|clock gating) \w+ time", label):
            path["check"] += step["delay"]
        else:
            raise ValueError(f"unexpected line in the required time: {label or step['pin']}")

    # Setup terms reduce the required time and hold terms raise it; both are shown as the library gives them
    sign = -1.0 if side == "max" else 1.0
    path["uncertainty"] = abs(path["uncertainty"])
    path["crpr"] = abs(path["crpr"])
    path["check"] = sign * path["check"]
    path["external"] -= path.pop("output")
    path["skew"] = path["capture"] - path["launch"]
    path["slack"] = totals["slack"]
    if side == "max":
        rebuilt = (path["budget"] + path["skew"] + path["crpr"] - path["uncertainty"] - path["check"]
                   - path["external"] - path["cell"] - path["wire"])
    else:
        rebuilt = (path["external"] + path["cell"] + path["wire"] - path["skew"] + path["crpr"]
                   - path["uncertainty"] - path["check"] - path["budget"])
    if abs(rebuilt - path["slack"]) > CLOSURE_NS:
        raise ValueError(f"the terms give {rebuilt:.4f} ns against the reported slack {path['slack']:.4f} ns")
    return path


def parse_session(text, endpoints, side):
    buffers = set(re.findall(r"^BUFFER (\S+)$", text, re.M))
    inverters = set(re.findall(r"^INVERTER (\S+)$", text, re.M))
    if not buffers or not inverters:
        raise ValueError("no buffer or inverter cells listed")
    classes = {}
    for match in re.finditer(r"^CLASS (-?\d+\.\d+) ([^\n]+)\nSTART (\S+) (\S+) (\S+) (\S+)\nEND (\S+) (\S+) (\S+) (\S+)\n"
                             r"RUN ([^\n]+)\n(.*?)^CLASS END$", text, re.M | re.S):
        worst, name, start, start_master, start_x, start_y, end, end_master, end_x, end_y, run, report = match.groups()
        path = parse_path(report.splitlines(), start, side, buffers, inverters)
        if abs(path["slack"] - float(worst)) > 0.0002:
            raise ValueError(f"{name}: the reported path has {path['slack']:.4f} ns, the endpoint {worst} ns")
        path.update(start=start, end=end, start_master=start_master, end_master=end_master,
                    start_at=(float(start_x), float(start_y)), end_at=(float(end_x), float(end_y)))
        path["distance"] = abs(path["start_at"][0] - path["end_at"][0]) + abs(path["start_at"][1] - path["end_at"][1])
        path["run"], *path["box"] = (float(value) for value in run.split())
        classes[name] = path

    modules = {name: [float(value) for value in values.split()] for name, values in
               re.findall(r"^MODULE (\S+) (.+)$", text, re.M)}

    slacks = collections.defaultdict(list)
    with open(endpoints) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[row["class"]].append(float(row["slack_ns"]))
    if set(slacks) != set(classes):
        raise ValueError("the endpoint table and the path reports name different classes")
    for name, path in classes.items():
        path["endpoints"] = len(slacks[name])
        path["near"] = sum(slack <= path["slack"] + NEAR_NS for slack in slacks[name])
    return classes, modules


# TABLES
def table(mode, corner, check, classes, modules):
    lines = [f"{mode} mode, {CORNERS[corner]}, {check}: {sum(path['endpoints'] for path in classes.values())} "
             f"endpoints, worst {min(path['slack'] for path in classes.values()):+.3f} ns", ""]
    width = max(len(name) for name in classes)
    header = (f"{'class':<{width}}  {'ends':>5}  {'worst':>7}  {'near':>4}  {'cell':>6}  {'wire':>6}  {'skew':>6}  "
              f"{'crpr':>5}  {'unc':>5}  {check:>6}  {'extern':>6}  {'stages':>6}  {'buf':>3}  {'buf_ns':>6}  {'inv':>3}  "
              f"{'apart':>5}  {'run':>5}")
    lines += [header, "-" * len(header)]
    ordered = sorted(classes.items(), key=lambda item: item[1]["slack"])
    for name, path in ordered:
        lines.append(f"{name:<{width}}  {path['endpoints']:>5}  {path['slack']:>+7.3f}  {path['near']:>4}  "
                     f"{path['cell']:>6.3f}  {path['wire']:>6.3f}  {path['skew'] + 0.0:>+6.3f}  {path['crpr']:>5.3f}  "
                     f"{path['uncertainty']:>5.3f}  {path['check'] + 0.0:>+6.3f}  {path['external']:>6.3f}  "
                     f"{path['stages']:>6}  {path['buffers']:>3}  {path['buffer_ns']:>6.3f}  {path['inverters']:>3}  "
                     f"{path['distance']:>5.0f}  {path['run']:>5.0f}")
    lines += ["", "worst path of each class, start and end cell centres in um"]
    for name, path in ordered:
        x_low, x_high, y_low, y_high = path["box"]
        details = [f"passing x {x_low:.0f} to {x_high:.0f} and y {y_low:.0f} to {y_high:.0f}",
                   f"launch {path['launch']:.3f} ns", f"capture {path['capture']:.3f} ns"]
        if path["slowest"]:
            slowest = path["slowest"]
            details.append(f"slowest stage {instance_of(slowest['pin'])} ({slowest['cell']}) {slowest['delay']:.3f} ns")
        if path["delay_cells"]:
            details.append(f"{path['delay_cells']} delay cells")
        lines.append(f"{name}: {path['start']} ({path['start_at'][0]:.0f}, {path['start_at'][1]:.0f}) to "
                     f"{path['end']} ({path['end_at'][0]:.0f}, {path['end_at'][1]:.0f}), {', '.join(details)}")

    lines += ["", "registers of the modules at those ends: count, mean and 10 to 90% range in um"]
    width = max((len(name) for name in modules), default=6)
    for name, (count, x, y, x_low, x_high, y_low, y_high) in sorted(modules.items()):
        lines.append(f"{name:<{width}}  {count:>5.0f}  ({x:>4.0f}, {y:>4.0f})  x {x_low:>4.0f} to {x_high:>4.0f}  "
                     f"y {y_low:>4.0f} to {y_high:>4.0f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--parasitics", help="the sign-off run's parasitics folder (CORNER.spef)")
    source.add_argument("--estimate", action="store_true",
                        help="time an unrouted stage with wires estimated from placement, as the layout stages do")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--setup-guard", type=float,
                        help="fail unless the functional mode's worst setup slack at the slow corner, over every "
                             "class, is at least this many ns")
    args = parser.parse_args()
    if args.setup_guard is not None and "func" not in args.modes:
        sys.exit("FAIL  the setup guard is judged in the functional mode, which --modes leaves out")
    args.platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                                   "platforms/ihp-sg13g2")
    args.sram = os.environ.get("SRAM_DIR") or os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.ref/sg13g2_sram")
    os.makedirs(args.work, exist_ok=True)

    output = []
    guarded = None
    for mode in args.modes:
        for corner, side, check in SESSIONS:
            text, endpoints = run_session(args, mode, corner, side)
            try:
                classes, modules = parse_session(text, endpoints, side)
            except ValueError as error:
                sys.exit(f"FAIL  {mode} mode at {CORNERS[corner]}: {error}")
            if not classes:
                sys.exit(f"FAIL  {mode} mode at {CORNERS[corner]}: no timed path")
            output.append(table(mode, corner, check, classes, modules))
            print(output[-1])
            if mode == "func" and corner == "slow" and side == "max":
                guarded = min(classes.items(), key=lambda item: item[1]["slack"])

    # SETUP GUARD
    # The worst setup path of the functional mode at the slow corner, whatever its class, against the guard
    status = 0
    if args.setup_guard is not None:
        name, path = guarded
        verdict = "PASS" if path["slack"] >= args.setup_guard else "FAIL"
        status = verdict == "FAIL"
        output.append(f"{verdict}  setup guard: worst func setup at {CORNERS['slow']} {path['slack']:+.4f} ns "
                      f"({name}, {path['start']} to {path['end']}), at least {args.setup_guard:+.3f} ns\n")
        print(output[-1])
    with open(os.path.join(args.work, "worst_paths.txt"), "w") as handle:
        handle.write("\n".join(output))
    return status


if __name__ == "__main__":
    sys.exit(main())
