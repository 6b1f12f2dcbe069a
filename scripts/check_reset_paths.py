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
    written = os.path.join(args.work, f"{corner}.sdc")
    environment = dict(os.environ, CORNER=corner, DEF=args.def_path, SPEF=args.spef[corner], SDC=args.sdc,
                       PORTS=" ".join(args.ports), SDC_OUT=written)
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
    return paths, reset_window(written)


def reset_window(path):
    """rst_n's input delays as the timer wrote the constraints back: {'min': ns, 'max': ns}."""
    window = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MeasureError(f"the constraints were not written back: {error}")
    for line in lines:
        if not line.startswith("set_input_delay") or not re.search(r"get_ports \{?rst_n\}?\]", line):
            continue
        if "-reference_pin" in line or not re.search(r"-clock \[get_clocks \{?clk\}?\]", line):
            raise MeasureError(f"rst_n's input delay is not counted from the clk pin: {line}")
        value = re.match(r"set_input_delay (-?[0-9.]+) ", line)
        kinds = [kind for kind in ("min", "max") if f"-{kind}" in line.split()] or ["min", "max"]
        if not value:
            raise MeasureError(f"unparsed input delay in {path}: {line}")
        for kind in kinds:
            window[kind] = float(value.group(1))
    if set(window) != {"min", "max"}:
        raise MeasureError(f"rst_n has no minimum and maximum input delay in {path}")
    return window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--sdc", default="constraints/albacore_iqc_func.sdc")
    parser.add_argument("--ports", nargs="+", default=["dc_*", "ph_*"])
    parser.add_argument("--reset-window", type=float, nargs=2, default=[-0.35, 1.0], metavar=("EARLIEST", "LATEST"),
                        help="rst_n's change after the clk edge at the pin, ns (specification, Interface timing)")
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
            results = {corner: job.result() for corner, job in jobs.items()}
    except MeasureError as error:
        print(f"FAIL  {error}")
        return 1
    corners = {corner: result[0] for corner, result in results.items()}

    # The constraints must give rst_n the window from the clk pin that the chip is held to
    failures = 0
    earliest, latest = args.reset_window
    for corner, (_, window) in results.items():
        if abs(window["min"] - earliest) > 0.0005 or abs(window["max"] - latest) > 0.0005:
            failures += 1
            print(f"FAIL  {corner}: rst_n's input delay is {window['min']:.3f} to {window['max']:.3f} ns from the clk pin, "
                  f"not {earliest:.3f} to {latest:.3f}")
        else:
            print(f"PASS  {corner}: rst_n's input delay is {earliest:.3f} to {latest:.3f} ns from the clk pin")

    # Every output port needs a timed path from rst_n of each type at each corner. Slack is sign-off's to judge
    # and is printed only.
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
