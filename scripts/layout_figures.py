#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

from check_link_window import (MODE, TOLERANCE_NS, ConfigurationError, applies, clock_figures, output_delay,
                               read_configuration)

# TARGETS
START_UTILIZATION_PCT = (61.5, 62.5)    # the outline is sized for 62%
PORT_OFFSET_NS = 0.300           # west and east port registers against the register mean
# West figures that a pin-timed link leaves out
WEST_FIGURES = ["west_port_mean_ns", "west_port_offset_ns", "link_output_mean_ns", "link_output_offset_ns"]
LISTED_AT_MOST = 10              # names shown in a failure line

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
    registers = {"west_input": {}, "west_output": {}}
    for group, name, arrival in re.findall(r"^REGISTER (\S+) (\S+) (\S+)$", text, re.M):
        registers[group][name] = float(arrival)
    macros = {}
    for name, advance, *slacks in re.findall(r"^MACRO (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        macros[name] = dict(advance=float(advance),
                            **{kind: None if value == "none" else float(value) for kind, value in zip(SLACK_KINDS, slacks)})
    return figures, macros, registers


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


# PIN-TIMED LINK
# The link counts from the register mean unless a dc_ entry of the functional mode says the clk pin
def link_reference(configuration):
    references = {entry["against"] for entry in configuration.get("timing", {}).get("port", [])
                  if "against" in entry and applies(entry, "dc_*")}
    if len(references) > 1:
        raise ConfigurationError(f"the [[timing.port]] entries for dc_* in {MODE} mode disagree, against "
                                 f"{' and '.join(sorted(references))}")
    reference = references.pop() if references else "mean"
    if reference not in ("mean", "pin"):
        raise ConfigurationError(f"[[timing.port]] dc_* is timed against {reference!r}, not mean or pin")
    return reference


def offset_patterns(configuration):
    patterns = []
    for entry in configuration.get("timing", {}).get("offset", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if not names:
            raise ConfigurationError("a [[timing.offset]] entry names no register")
        patterns.extend(names)
    return patterns


# Every instance is read, not only the registers, because a loose pattern also catches the tie cells named
# after a flip-flop (u_link.word_data\[17\]$_DFF_P__10171)
def layout_instances(def_path):
    instances = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                return instances
            elif words and words[0] == "-":
                if len(words) < 3:
                    raise MeasureError(f"unparsed component in {def_path}: {line.strip()}")
                instances[words[1]] = words[2]
    raise MeasureError(f"no COMPONENTS section in {def_path}")


def some(names):
    names = list(names)
    shown = ", ".join(sorted(names)[:LISTED_AT_MOST])
    return shown + (f" and {len(names) - LISTED_AT_MOST} more" if len(names) > LISTED_AT_MOST else "")


def west_registers(config, patterns, instances, registers, latest, earliest):
    rows = [f"      west port registers, dc_ timed from the clk pin in {config}"]
    failures = 0

    # Listed against found
    # The patterns are matched to the DEF's names, and the timer gives the same names with the escapes dropped
    west = set(registers["slow"]["west_input"]) | set(registers["slow"]["west_output"])
    def_names = {re.sub(r"\\(.)", r"\1", name): name for name in instances}
    listed = set()
    for pattern in patterns:
        matches = {name for name in instances if applies({"name": pattern}, name)}
        if not matches:
            rows.append(f"FAIL  [[timing.offset]] pattern {pattern} matches no instance of the layout")
            failures += 1
        listed |= {re.sub(r"\\(.)", r"\1", name) for name in matches}
    strays = listed - west
    if strays:
        rows.append(f"FAIL  {len(strays)} instances under [[timing.offset]] are not dc_ port registers: "
                    f"{some(def_names[name] for name in strays)}")
    unlisted = west - listed
    if unlisted:
        rows.append(f"FAIL  {len(unlisted)} dc_ port registers are not under [[timing.offset]]: "
                    f"{some(def_names.get(name, name) for name in unlisted)}")
    failures += bool(strays) + bool(unlisted)
    if not failures:
        rows.append(f"ok    {'[[timing.offset]] against the ports':<52} {len(listed):>9d}  regs "
                    f"{len(patterns)} patterns, exactly the dc_ port registers")

    # Arrivals
    rows.append(f"      {'arrival from the clk pin':<28} {'corner':<6} {'regs':>5} {'min':>9} {'mean':>9} "
                f"{'max':>9} {'spread':>9}  ns")
    for group, label in [("west_input", "dc_ input registers"), ("west_output", "dc_ output registers")]:
        for corner in ("slow", "fast"):
            arrivals = registers[corner][group]
            if not arrivals or set(arrivals) != set(registers["slow"][group]):
                rows.append(f"FAIL  {label} at the {corner} corner: {len(arrivals)} found, "
                            f"{len(registers['slow'][group])} at the slow corner")
                failures += 1
                continue
            times = list(arrivals.values())
            rows.append(f"      {label:<28} {corner:<6} {len(times):>5} {min(times):>9.3f} "
                        f"{sum(times) / len(times):>9.3f} {max(times):>9.3f} {max(times) - min(times):>9.3f}")

    # Bounds
    outputs = list(registers["slow"]["west_output"].values())
    if not outputs:
        rows.append("FAIL  dc_ output registers: none found, so neither bound can be judged")
        return rows, failures + 2
    for end, option, bound, value in [("latest", "--west-output-latest", latest, max(outputs)),
                                      ("earliest", "--west-output-earliest", earliest, min(outputs))]:
        label = f"dc_ output registers, {end} arrival, slow corner"
        if bound is None:
            rows.append(f"FAIL  {label:<52} {value:>9.3f}  ns   no bound, give {option}")
            failures += 1
            continue
        margin = bound - value if end == "latest" else value - bound
        failures += margin < 0
        rows.append(f"{'ok    ' if margin >= 0 else 'FAIL  '}{label:<52} {value:>9.3f}  ns   "
                    f"{'at most' if end == 'latest' else 'at least'} {bound:.3f} ({option}), margin {margin:.3f}")
    return rows, failures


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
    parser.add_argument("--west-output-latest", type=float, metavar="SLOW_NS",
                        help="latest slow-corner clock arrival of any dc_ output register, in ns from the clk pin, "
                             "as the output window allows; required where --config times dc_* against the pin")
    parser.add_argument("--west-output-earliest", type=float, metavar="SLOW_NS",
                        help="earliest slow-corner clock arrival of any dc_ output register, in ns from the clk pin, "
                             "as the setup of the paths into them allows; required where --config times dc_* "
                             "against the pin")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    floorplan = args.floorplan_def or os.path.join(os.path.dirname(args.def_path), "1_floorplan.def")
    spefs = {"slow": args.spef, "fast": args.fast_spef or (fast_parasitics(args.spef) if args.spef else None)}
    if args.spef and not spefs["fast"]:
        print(f"FAIL  no parasitics for the fast corner beside {args.spef}; give --fast-spef")
        return 1

    # PERIOD AND LINK REFERENCE
    period = link_window = None
    reference = "mean"
    if args.config:
        try:
            configuration = read_configuration(args.config)
            period, uncertainty = clock_figures(configuration)
            link_window = period - output_delay(configuration, "dc_*", period)[0] - uncertainty
            reference = link_reference(configuration)
            patterns = offset_patterns(configuration) if reference == "pin" else []
        except ConfigurationError as error:
            print(f"FAIL  {error}")
            return 1
    pin_timed = reference == "pin"
    given = [option for option, value in [("--west-output-latest", args.west_output_latest),
                                          ("--west-output-earliest", args.west_output_earliest)] if value is not None]
    if given and not pin_timed:
        print(f"FAIL  bounds for a link timed from the clk pin are given ({' and '.join(given)}), but "
              f"{args.config or 'the default (no --config)'} times dc_* from the register mean")
        return 1

    # MEASUREMENT
    # The two corners run side by side, one openroad session each
    try:
        start = measure("utilization", floorplan, None, args.sdc, period, os.path.join(args.work, "utilization.log"))[0]
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {corner: pool.submit(measure, corner, args.def_path, spefs[corner], args.sdc, period,
                                        os.path.join(args.work, f"{corner}.log"))
                    for corner in ("slow", "fast")}
            results = {corner: job.result() for corner, job in jobs.items()}
        corners = {corner: result[:2] for corner, result in results.items()}
        registers = {corner: result[2] for corner, result in results.items()}
        instances = layout_instances(args.def_path) if pin_timed else {}
    except (MeasureError, OSError) as error:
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
    # The 0.3 ns of the mean does not bind the listed west registers of a pin-timed level, which are judged
    # below against their own bounds
    if pin_timed:
        rows = [row for row in rows if row[3] not in WEST_FIGURES]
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

    if pin_timed:
        print()
        west, west_failures = west_registers(args.config, patterns, instances, registers, args.west_output_latest,
                                             args.west_output_earliest)
        print("\n".join(west))
        failures += west_failures

    print()
    window, window_failures = sram_window(corners, args.least_margin)
    print("\n".join(window))
    failures += window_failures
    print(f"{failures} figures off target" if failures else "layout figures on target")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
