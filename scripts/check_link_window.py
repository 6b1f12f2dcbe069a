#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_NS = 0.001
MODE = "func"
CLOCK = "clk"


class ConfigurationError(Exception):
    pass


# SIGN-OFF CONFIGURATION
# Included files add up, with their paths taken from the project's root
def read_configuration(path, seen=None):
    seen = seen if seen is not None else []
    real = os.path.realpath(path)
    if real in seen:
        raise ConfigurationError(f"{path} includes itself")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigurationError(f"cannot read {path}: {error}")
    includes = table.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_configuration(os.path.join(ROOT, include), seen + [real]), include)
    merge(merged, table, path)
    return merged


def merge(into, table, source):
    for key, value in table.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, source)
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif value != into[key]:
            raise ConfigurationError(f"{source} sets {key} again, to {value!r} against {into[key]!r}")


def applies(entry, name):
    patterns = entry.get("name", [])
    patterns = [patterns] if isinstance(patterns, str) else patterns
    bus = name.split("[")[0]
    return (MODE in entry.get("modes", [MODE])
            and any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bus, pattern) for pattern in patterns))


def clock_figures(configuration):
    clocks = [entry for entry in configuration.get("timing", {}).get("clock", []) if applies(entry, CLOCK)]
    periods = [entry["period_ns"] for entry in clocks if "period_ns" in entry]
    uncertainties = [entry["uncertainty_ns"] for entry in clocks if "uncertainty_ns" in entry]
    if not periods or not uncertainties:
        raise ConfigurationError(f"no [[timing.clock]] gives {CLOCK} a period and an uncertainty in {MODE} mode")
    uncertainty = uncertainties[0]
    if not isinstance(uncertainty, list) or len(uncertainty) != 2:
        raise ConfigurationError(f"uncertainty_ns of {CLOCK} is {uncertainty!r}, not [hold, setup]")
    return float(periods[0]), float(uncertainty[1])


# Every entry that names the port binds, so the largest output delay sets the window
def output_delay(configuration, port, period):
    delays = []
    for entry in configuration.get("timing", {}).get("port", []):
        if not applies(entry, port):
            continue
        if "output_pct" in entry and "output_ns" in entry:
            raise ConfigurationError(f"[[timing.port]] {entry['name']} gives both output_pct and output_ns")
        if "output_pct" in entry:
            delays.append((period * float(entry["output_pct"][1]) / 100.0, f"{entry['output_pct'][1]}% of the period"))
        elif "output_ns" in entry:
            delays.append((float(entry["output_ns"][1]), "absolute"))
    if not delays:
        raise ConfigurationError(f"no [[timing.port]] gives {port} an output delay in {MODE} mode")
    return max(delays)


# FINAL REPORT
def read_report(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    edges = [float(match.group(1)) for line in lines
             if (match := re.match(rf"^\s*[-\d.]+\s+([-\d.]+)\s+clock {CLOCK} \(rise edge\)$", line))]
    header = next((number for number, line in enumerate(lines) if re.match(r"^Endpoint\s+Delay\s+Delay\s+Slack$", line)),
                  None)
    if header is None or not lines[header + 1].startswith("---"):
        raise ValueError("no endpoint table")
    rows = []
    for line in lines[header + 2:]:
        if not line.strip():
            break
        match = re.match(r"^(\S+) \(output\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)$", line)
        if not match:
            raise ValueError(f"unparsed line in the endpoint table: {line.strip()}")
        port, required, arrival, slack, _ = match.groups()
        rows.append((port, float(required), float(arrival), float(slack)))
    return edges, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the final stage's dc_ output report, timed from the clk pin")
    parser.add_argument("--config", help="sign-off configuration that gives the period and the dc_ output delay "
                                         "(without it the window is not checked)")
    parser.add_argument("--outputs", type=int, default=19, help="dc_ outputs of the top level")
    args = parser.parse_args()

    try:
        edges, rows = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {args.report}: {error}")
        return 1
    ports = {row[0] for row in rows}
    if len(rows) != args.outputs or len(ports) != args.outputs or not all(port.startswith("dc_") for port in ports):
        print(f"FAIL  {len(ports)} outputs in {len(rows)} rows of {args.report}, {args.outputs} dc_ outputs expected")
        return 1
    failures = 0

    # WINDOW
    if args.config:
        try:
            configuration = read_configuration(args.config)
            period, uncertainty = clock_figures(configuration)
            windows = {}
            for port in sorted(ports):
                delay, share = output_delay(configuration, port, period)
                windows[port] = (period - delay - uncertainty, delay, share)
        except ConfigurationError as error:
            print(f"FAIL  {error}")
            return 1
        for window, delay, share in sorted(set(windows.values())):
            print(f"      window {window:.3f} ns from {args.config}: period {period:.3f} ns less the output delay "
                  f"{delay:.3f} ns ({share}) and the setup uncertainty {uncertainty:.3f} ns")

        # A report made at another period or budget proves nothing about this one
        capture = max(edges, default=None)
        if capture is None:
            print(f"FAIL  no capturing edge of {CLOCK} in the expanded path of {args.report}")
            failures += 1
        elif abs(capture - period) > TOLERANCE_NS:
            print(f"FAIL  the report captures at {capture:.3f} ns, against a period of {period:.3f} ns")
            failures += 1
        apart = [(port, required, windows[port][0]) for port, required, _, _ in rows
                 if abs(required - windows[port][0]) > TOLERANCE_NS]
        for required, window in sorted({(required, window) for _, required, window in apart}):
            count = sum(1 for _, one, other in apart if (one, other) == (required, window))
            print(f"FAIL  {count} of {len(rows)} dc_ outputs required at {required:.3f} ns in the report, "
                  f"{window:.3f} ns from the configuration")
        failures += len(apart)
    else:
        print("      window not checked against a configuration (no --config)")

    # SLACK
    misses = [row for row in rows if row[3] < 0]
    worst = min(rows, key=lambda row: row[3])
    for port, required, arrival, slack in misses:
        print(f"FAIL  {port}: arrives at {arrival:.3f} ns, required {required:.3f} ns, slack {slack:+.3f} ns")
    failures += len(misses)
    print(f"{'FAIL' if failures else 'ok  '}  {len(rows)} dc_ outputs, worst {worst[0]} with {worst[3]:+.3f} ns "
          f"in a {worst[1]:.3f} ns window from the clk pin")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
