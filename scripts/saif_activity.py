#!/usr/bin/env python3
"""Net activity of a simulator's SAIF file as set_power_activity commands on each net's pins."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("tcl")
    parser.add_argument("--scope", default="iqc_tb/dut", help="instance path of the design in the file")
    args = parser.parse_args()

    text = open(args.saif).read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s+ps\)", text)
    if not duration or not timescale:
        sys.exit(f"saif_activity: {args.saif} gives no DURATION in a TIMESCALE of 1 ps")
    duration_ns = int(duration.group(1)) / 1000.0

    # The design's scope holds one NET section with the flat names
    path = args.scope.split("/")
    position = 0
    for name in path:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s").search(text, position)
        if not match:
            sys.exit(f"saif_activity: no instance {name} of the scope {args.scope}")
        position = match.end()
    nets = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", re.M)
    lines = []
    for match in nets.finditer(text, position):
        name, high, low, unknown, toggles = match.group(1), int(match.group(3)), int(match.group(2)), \
            int(match.group(4)), int(match.group(5))
        known = high + low
        duty = high / known if known else 0.0
        # Escaped dots are hierarchy kept in a flat name; escaped brackets stay escaped for the net search
        name = name.replace("\\.", ".").replace("\\$", "$")
        lines.append(f"power_activity {{{name}}} {toggles / duration_ns:.6g} {duty:.6g}")
    if not lines:
        sys.exit(f"saif_activity: no nets under {args.scope} in {args.saif}")
    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"saif_activity: {len(lines)} nets over {duration_ns:.0f} ns")


if __name__ == "__main__":
    main()
