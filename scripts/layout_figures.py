#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

from check_link_window import TOLERANCE_NS, ConfigurationError, clock_figures, output_delay, read_configuration

# TARGETS
START_UTILIZATION_PCT = (61.5, 62.5)    # the outline is sized for 62%
PORT_OFFSET_NS = 0.300           # west and east port registers against the register mean

# SRAM CLOCK WINDOW
# Each limit is a macro slack kind, the corner it is read at and the end of the window it sets
SRAM_LIMITS = [
    ("input hold", "fast", "input_hold", "low"),
    ("input hold", "slow", "input_hold", "low"),
    ("read setup", "slow", "read_setup", "low"),
    ("input setup", "slow", "input_setup", "high"),
    ("read hold", "fast", "read_hold", "high"),
]
SLACK_KINDS = ["input_setup", "input_hold", "read_setup", "read_hold"]

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_figures.tcl")


class MeasureError(Exception):
    pass


def measure(part, def_path, spef, sdc, period, log):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    sram = os.environ.get("SRAM_DIR") or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram")
    for path in [def_path, spef]:
        if path and not os.path.isfile(path):
            raise MeasureError(f"no file {path}")
    environment = dict(os.environ, PLATFORM_DIR=platform, SRAM_DIR=sram, DEF=def_path, PART=part, SDC=sdc,
                       SPEF=spef or "")
    if period is not None:
        environment["PERIOD"] = str(period)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", SCRIPT], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            raise MeasureError(f"cannot start openroad: {error}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        tail = "".join(line + "\n" for line in text.splitlines()[-12:])
        raise MeasureError(f"{tail}the {part} figures of {def_path} could not be measured (log in {log})")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    macros = {}
    for name, advance, *slacks in re.findall(r"^MACRO (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        macros[name] = dict(advance=float(advance),
                            **{kind: None if value == "none" else float(value) for kind, value in zip(SLACK_KINDS, slacks)})
    return figures, macros


def sram_window(corners, least_margin):
    slow_figures, slow_macros = corners["slow"]
    fast_figures = corners["fast"][0]
    rows = []
    failures = 0

    # As built
    advances = {}
    for corner, (figures, macros) in corners.items():
        if not macros or set(macros) != set(slow_macros):
            rows.append(f"FAIL  SRAM clock pins at the {corner} corner: {len(macros)} found, "
                        f"{len(slow_macros)} at the slow corner")
            return rows, 1
        advances[corner] = [macro["advance"] for macro in macros.values()]
        rows.append(f"      {'SRAM advance, ' + corner + ' corner':<52} {min(advances[corner]):>9.3f} to "
                    f"{max(advances[corner]):.3f} ns ahead of the register mean")

    # A change of the SRAM tree's delay at the fast corner is taken at the slow corner in the ratio of the tree's
    # own insertion delays at the two corners
    scale = slow_figures.get("macro_mean_ns", 0.0) / max(fast_figures.get("macro_mean_ns", 0.0), 1e-9)
    if not 1.0 < scale < 5.0:
        rows.append(f"FAIL  SRAM tree insertion delay, slow over fast corner: {scale:.3f}, no built tree")
        return rows, 1
    rows.append(f"      {'SRAM tree delay, slow over fast':<52} {scale:>9.3f}")

    # Limits
    rows.append(f"      {'limit':<24} {'corner':<6} {'worst slack':>11}  {'macro':<36} advance at the slow corner")
    least = min(advances["slow"])
    most = max(advances["slow"])
    ends = {"low": [], "high": []}
    for label, corner, kind, end in SRAM_LIMITS:
        macros = corners[corner][1]
        missing = [name for name, macro in macros.items() if macro[kind] is None]
        if missing:
            rows.append(f"FAIL  {label}, {corner} corner: no timed path at {', '.join(missing)}")
            failures += 1
            continue
        name = min(macros, key=lambda name: macros[name][kind])
        slack = macros[name][kind]
        margin = slack * (scale if corner == "fast" else 1.0)
        bound = least - margin if end == "low" else most + margin
        ends[end].append((bound, margin, f"{label}, {corner} corner"))
        rows.append(f"      {label + (', least' if end == 'low' else ', most'):<24} {corner:<6} {slack:>11.3f}  "
                    f"{name:<36} {bound:.3f}")
    if failures:
        rows.append("FAIL  SRAM clock window: an end cannot be computed")
        return rows, failures

    # Window
    low = max(ends["low"])
    high = min(ends["high"])
    for end, (bound, margin, source), built in [("low", low, least), ("high", high, most)]:
        passed = margin >= least_margin
        failures += not passed
        rows.append(f"{'ok    ' if passed else 'FAIL  '}{'SRAM window, ' + end + ' end':<52} {bound:>9.3f}  ns   "
                    f"as built {built:.3f}, margin {margin:.3f}, at least {least_margin:.3f} ({source})")
    return rows, failures


def fast_parasitics(spef):
    folder, name = os.path.split(spef)
    if "slow" not in name:
        return None
    head, _, tail = name.rpartition("slow")
    return os.path.join(folder, head + "fast" + tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final or placed layout")
    parser.add_argument("--floorplan-def", help="floorplan of the same build (default: 1_floorplan.def beside --def)")
    parser.add_argument("--spef", help="parasitics of the layout at the slow corner (default: estimated from placement)")
    parser.add_argument("--fast-spef", help="parasitics at the fast corner (default: --spef with slow read as fast)")
    parser.add_argument("--sdc", default="constraints/albacore_iqc_func.sdc")
    parser.add_argument("--config", help="sign-off configuration whose functional clk period the sessions take "
                                         "(default: the constraints' own period)")
    parser.add_argument("--least-margin", type=float, default=0.0,
                        help="margin that each end of the SRAM clock window must leave, in ns at the slow corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--start-utilization", type=float, nargs=2, default=START_UTILIZATION_PCT,
                        metavar=("LOW", "HIGH"), help="the plan's starting utilization, in percent")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    floorplan = args.floorplan_def or os.path.join(os.path.dirname(args.def_path), "1_floorplan.def")
    spefs = {"slow": args.spef, "fast": args.fast_spef or (fast_parasitics(args.spef) if args.spef else None)}
    if args.spef and not spefs["fast"]:
        print(f"FAIL  no parasitics for the fast corner beside {args.spef}; give --fast-spef")
        return 1

    # PERIOD
    period = link_window = None
    if args.config:
        try:
            configuration = read_configuration(args.config)
            period, uncertainty = clock_figures(configuration)
            link_window = period - output_delay(configuration, "dc_*", period)[0] - uncertainty
        except ConfigurationError as error:
            print(f"FAIL  {error}")
            return 1

    # MEASUREMENT
    # The two corners run side by side, one openroad session each
    try:
        start, _ = measure("utilization", floorplan, None, args.sdc, period, os.path.join(args.work, "utilization.log"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {corner: pool.submit(measure, corner, args.def_path, spefs[corner], args.sdc, period,
                                        os.path.join(args.work, f"{corner}.log"))
                    for corner in ("slow", "fast")}
            corners = {corner: job.result() for corner, job in jobs.items()}
    except MeasureError as error:
        print(f"FAIL  {error}")
        return 1
    layout = corners["slow"][0]
    if link_window is not None and "link_output_max_ns" in layout:
        layout["link_output_window_left_ns"] = link_window - layout["link_output_max_ns"]

    # FIGURES AND TARGETS
    if period is None:
        period_target, period_judge = "as the constraints set it", None
    else:
        period_target = f"{period:.3f} in {args.config}"
        period_judge = lambda value: abs(value - period) <= TOLERANCE_NS
    rows = [
        ("clk period, slow corner", "ns", layout, "period_ns", period_target, period_judge),
        ("clk period, fast corner", "ns", corners["fast"][0], "period_ns", period_target, period_judge),
        ("starting utilization", "%", start, "utilization_pct", f"{args.start_utilization[0]} to {args.start_utilization[1]}",
         lambda value: args.start_utilization[0] <= value <= args.start_utilization[1]),
        ("utilization of this layout", "%", layout, "utilization_pct", "", None),
        ("register arrival, mean", "ns", layout, "register_mean_ns", "", None),
        ("register arrival, min", "ns", layout, "register_min_ns", "", None),
        ("register arrival, max", "ns", layout, "register_max_ns", "", None),
        ("register skew", "ns", layout, "register_skew_ns", "", None),
        ("SRAM clock pin arrival, mean", "ns", layout, "macro_mean_ns", "", None),
        ("west port registers (dc_ in and out), mean", "ns", layout, "west_port_mean_ns", "", None),
        ("west port registers (dc_ in and out), off the mean", "ns", layout, "west_port_offset_ns",
         f"at most {PORT_OFFSET_NS}", lambda value: value <= PORT_OFFSET_NS),
        ("dc_ output registers, mean", "ns", layout, "link_output_mean_ns", "", None),
        ("dc_ output registers, off the mean", "ns", layout, "link_output_offset_ns", f"at most {PORT_OFFSET_NS}",
         lambda value: value <= PORT_OFFSET_NS),
        ("east port registers (ph_ out), mean", "ns", layout, "east_port_mean_ns", "", None),
        ("east port registers (ph_ out), off the mean", "ns", layout, "east_port_offset_ns",
         f"at most {PORT_OFFSET_NS}", lambda value: value <= PORT_OFFSET_NS),
    ]
    if link_window is not None:
        rows.append(("dc_ output window left after the clock arrival", "ns", layout, "link_output_window_left_ns",
                     f"of {link_window:.3f} from the clk pin", None))
    print(f"      layout {args.def_path}, floorplan {floorplan}")
    print(f"      parasitics {spefs['slow'] or 'estimated from placement'} (slow), "
          f"{spefs['fast'] or 'estimated from placement'} (fast)")
    print(f"      {'figure, slow corner':<52} {'value':>9}  {'unit':<4} target")
    failures = 0
    for label, unit, figures, name, target, judge in rows:
        if name not in figures:
            print(f"FAIL  {label}: not measured")
            failures += 1
            continue
        value = figures[name]
        passed = judge is None or judge(value)
        failures += not passed
        print(f"{'      ' if judge is None else 'ok    ' if passed else 'FAIL  '}{label:<52} {value:>9.3f}  {unit:<4} {target}")

    print()
    window, window_failures = sram_window(corners, args.least_margin)
    print("\n".join(window))
    failures += window_failures
    print(f"{failures} figures off target" if failures else "layout figures on target")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
