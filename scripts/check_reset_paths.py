#!/usr/bin/env python3
"""Checks that rst_n reaches every functional output on a timed path, at the slow and the fast corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_paths.tcl")
PATH_LINE = re.compile(r"^PATH (\S+) (max|min) (none|(-?[0-9.]+) (-?[0-9.]+))$")


class MeasureError(Exception):
    pass


def measure(corner, args):
    """Runs one openroad session and returns {(port, type): (slack, arrival) or None}."""
    log = os.path.join(args.work, f"{corner}.log")
    environment = dict(os.environ, CORNER=corner, DEF=args.def_path, SPEF=args.spef[corner], SDC=args.sdc,
                       PORTS=" ".join(args.ports))
    environment["RESET_REFERENCE"] = "pin"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", SCRIPT], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise MeasureError(f"{corner}: openroad did not finish: {error}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        raise MeasureError(f"{corner}: openroad ended with code {result.returncode} before DONE (see {log})")
    paths = {}
    for line in lines:
        if not line.startswith("PATH "):
            continue
        match = PATH_LINE.match(line)
        if not match:
            raise MeasureError(f"{corner}: unparsed line in {log}: {line}")
        port, kind = match.group(1), match.group(2)
        paths[(port, kind)] = None if match.group(3) == "none" else (float(match.group(4)), float(match.group(5)))
    if not paths:
        raise MeasureError(f"{corner}: no output port matched {' '.join(args.ports)}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--sdc", default="constraints/albacore_iqc_func.sdc")
    parser.add_argument("--ports", nargs="+", default=["dc_*", "ph_*"])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    args.spef = {"slow": args.spef_slow, "fast": args.spef_fast}
    os.makedirs(args.work, exist_ok=True)
    for path in (args.def_path, args.spef_slow, args.spef_fast, args.sdc):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {corner: pool.submit(measure, corner, args) for corner in ("slow", "fast")}
            corners = {corner: job.result() for corner, job in jobs.items()}
    except MeasureError as error:
        print(f"FAIL  {error}")
        return 1

    # Every output port needs a timed path from rst_n of each type at each corner. Slack is sign-off's to judge
    # and is printed only.
    failures = 0
    for corner, paths in corners.items():
        ports = sorted({port for port, _ in paths})
        missing = [f"{port} ({kind})" for (port, kind), value in sorted(paths.items()) if value is None]
        timed = [value for value in paths.values() if value is not None]
        if missing:
            failures += 1
            shown = ", ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")
            print(f"FAIL  {corner}: {len(missing)} of {len(paths)} port paths have no timed path from rst_n: {shown}")
        else:
            print(f"PASS  {corner}: all {len(ports)} output ports have timed max and min paths from rst_n")
        for kind in ("max", "min"):
            values = [(value[0], value[1], port) for (port, which), value in paths.items()
                      if which == kind and value is not None]
            if values:
                slack, arrival, port = min(values)
                latest = max(values, key=lambda item: item[1])
                print(f"      {corner} {kind}: least slack {slack:.3f} ns at {port}; arrivals "
                      f"{min(item[1] for item in values):.3f} to {latest[1]:.3f} ns")
    print("RESET PATHS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
