#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

from scan_shift_sim import kit_models, simulate

CHECKS = ["tb/iqc_fit_checks.sv", "tb/iqc_power_checks.sv"]
# Each forced fault goes to the checks that hold it, through their own plusarg.
FORCED_FAULTS = {
    **{name: "fit_force" for name in ("mul0_offset1", "offset6_read", "skew_read", "slot_lane", "store_lane",
                                       "idle_lane_unknown", "skew_lost")},
    **{name: "power_force" for name in ("seq_load", "seq_mul", "seq_add", "seq_store", "mul_operand",
                                         "mul_product", "mul_result", "mul_idle", "adder_operand", "adder_stage",
                                         "adder_idle", "adder_data", "writeback_stage", "writeback_offsets",
                                         "writeback_buffer", "config_held", "config_counter", "config_response",
                                         "memory_held", "memory_data", "sram_rdata", "sram_dout", "lane_record",
                                         "record_set", "capture_open")},
}
# Every bench run with the fit engine on; test=errors keeps it off and would judge nothing.
RUNS = {
    "workload": ["+test=workload"],
    "config": ["+test=config"],
    "degenerate": ["+test=degenerate"],
    "kvalues": ["+test=kvalues"],
    "short_1": ["+test=short", "+seed=1"],
    "short_2": ["+test=short", "+seed=2"],
    "reset_1": ["+test=reset", "+seed=1"],
    "reset_2": ["+test=reset", "+seed=2"],
}
COUNTS = re.compile(r"^NOTE fit checks: (\d+) issues of multiplier 0, (\d+) cycles reading offset 6, "
                    r"(\d+) stores of offset 9$", re.M)
LANE_COUNTS = re.compile(r"^NOTE sequencer lane checks: (\d+) busy slot cycles, (\d+) idle slot cycles, "
                         r"(\d+) stores$", re.M)
REGFILE_COUNTS = re.compile(r"^NOTE register file checks: (\d+) writes, (\d+) adder writes at offset 9$", re.M)
POWER_COUNTS = re.compile(r"^NOTE power checks ([\w -]+): (\d+) (?:gate pulses|open cycles)\b", re.M)
POWER_KINDS = ("sequencer", "multiplier", "adder", "write-back", "configuration", "lane memory", "SRAM",
               "lane record", "record sets", "capture")
ERROR = re.compile(r"^%?error\b", re.I)


def check(name, sources, plusargs, top, simulator, work):
    code, lines, log = simulate(simulator, top, [*sources, *plusargs], work, name, seconds=600)
    reasons = []
    if code != 0:
        reasons.append(f"exit code {code}")
    errors = [line for line in lines if ERROR.match(line)]
    if errors:
        reasons.append(f"{len(errors)} error lines")
    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    counts = COUNTS.findall("\n".join(lines))
    lane_counts = LANE_COUNTS.findall("\n".join(lines))
    regfile_counts = REGFILE_COUNTS.findall("\n".join(lines))
    if not counts or not lane_counts or not regfile_counts:
        reasons.append("no count of judged events")
    elif 0 in [int(count) for count in counts[-1] + lane_counts[-1] + regfile_counts[-1]]:
        reasons.append("a count of judged events is zero")

    power = {kind: 0 for kind in POWER_KINDS}
    power_seen = set()
    for kind, count in POWER_COUNTS.findall("\n".join(lines)):
        power[kind] = power.get(kind, 0) + int(count)
        power_seen.add(kind)
    if power_seen != set(POWER_KINDS):
        reasons.append("no power check count from " + ", ".join(sorted(set(POWER_KINDS) - power_seen)))
    elif 0 in power.values():
        reasons.append("a power check judged nothing")

    judged = "/".join(counts[-1] + lane_counts[-1] + regfile_counts[-1]) if counts and lane_counts and regfile_counts \
        else "-"
    print(("ok    " if not reasons else "FAIL  ") + f"{name:<11} {' '.join(plusargs):<28} judged {judged}"
          + (f" ({', '.join(reasons)}, log in {log})" if reasons else ""))
    print("      power: " + ", ".join(f"{kind} {count}" for kind, count in power.items()))
    for line in [line for line in lines if line.startswith("NOTE forced")][:2] + errors[:4]:
        print(f"      {line}")
    return not reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in place of the top and file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--force", choices=sorted(FORCED_FAULTS), help="put this fault into every run, which must then fail")
    args = parser.parse_args()

    # SOURCES
    os.makedirs(args.work, exist_ok=True)
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    includes = [f"+incdir+{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    sources = [*includes, *kit_models(), *design["files"], *bench["files"], *CHECKS]
    missing = [source for source in sources if not source.startswith("+") and not os.path.isfile(source)]
    if missing:
        print(f"FAIL  no file {missing[0]}")
        return 1

    # RUNS
    forced = [f"+{FORCED_FAULTS[args.force]}={args.force}"] if args.force else []
    failed = 0
    print("judged: issues of multiplier 0 / cycles reading offset 6 / stores of offset 9 / busy slot cycles / "
          "idle slot cycles / stores / register file writes / adder writes at offset 9; power: gate pulses or open "
          "cycles by unit")
    for name, plusargs in RUNS.items():
        failed += not check(name, sources, plusargs + forced, bench["top"], args.simulator, args.work)

    # VERDICT
    if failed:
        print(f"{failed} of {len(RUNS)} runs failed")
        return 1
    print(f"fit-engine schedule and power checks passed in {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
