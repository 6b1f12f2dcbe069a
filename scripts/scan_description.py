#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
# Cells that a chain may pass between two flip-flops, with their input and output pins
REPEATERS = [
    (re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d|dlyb_\d)$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]
SHIFT_PERIOD_NS = 40.0


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "").strip("{}")


# CHAIN FILE
def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) < 3 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
                    fail(f"{path}: a line does not read 'chain INDEX LENGTH FLOPS...'")
                members = [unescape(name) for name in fields[3:]]
                if len(members) != int(fields[2]):
                    fail(f"{path}: chain {fields[1]} gives length {fields[2]} and names {len(members)} flip-flops")
                chains[int(fields[1])] = members
    except OSError as error:
        fail(f"cannot read the chain file: {error}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# LAYOUT
# Only the placement of each cell and the pins of each net are kept; routing is skipped.
def read_layout(path):
    cells = {}
    loads = {}
    drivers = {}
    section = None
    units = 1000.0
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the layout: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                location = (int(match.group(1)) / units, int(match.group(2)) / units) if match else None
                cells[unescape(words[1])] = (words[2], location)
            elif section == "NETS":
                if words[0] == "-":
                    statement = [line]
                elif statement:
                    statement.append(line)
                if statement and (line.rstrip().endswith(";") or "+" in words):
                    connect_net(" ".join(statement).split("+")[0], loads, drivers)
                    statement = []
    if not cells or not loads:
        fail(f"{path} has no COMPONENTS or NETS section")
    return cells, loads, drivers


def connect_net(text, loads, drivers):
    words = text.split()
    net = unescape(words[1])
    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
        owner, pin = unescape(owner), unescape(pin)
        if owner == "PIN":
            loads.setdefault(net, []).append(("PIN", pin))
        else:
            loads.setdefault(net, []).append((owner, pin))
            drivers[(owner, pin)] = net


# A spare flip-flop's clock comes from a tie cell, so it stands outside the chains
def clock_tied(name, cells, loads, drivers):
    net = drivers.get((name, "CLK"))
    if net is None:
        return True
    return any(owner != "PIN" and TIE.match(cells.get(owner, ("", None))[0]) for owner, _ in loads.get(net, []))


def repeater(master):
    for pattern, input_pin, output_pin, inverts in REPEATERS:
        if pattern.match(master):
            return input_pin, output_pin, inverts
    return None


# The scan inputs and ports that a net reaches through repeaters, with the inversions on the way
def reached(net, cells, loads, drivers):
    found = []
    walks = [(net, False)]
    seen = set()
    while walks:
        net, inverted = walks.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                found.append((("PIN", pin), inverted))
                continue
            master = cells.get(owner, ("", None))[0]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(((owner, pin), inverted))
                continue
            kind = repeater(master)
            if kind and pin == kind[0] and (owner, kind[1]) in drivers:
                walks.append((drivers[(owner, kind[1])], inverted != kind[2]))
    return found


def trace_chain(index, members, cells, loads, drivers):
    source = f"scan_in[{index}]"
    sink = f"scan_out[{index}]"
    if source not in loads:
        fail(f"the layout has no net on port {source}")
    inversions = 0
    net = source
    previous = source
    for member in members + [sink]:
        targets = reached(net, cells, loads, drivers)
        if member == sink:
            hits = [inverted for (owner, pin), inverted in targets if owner == "PIN" and pin == sink]
        else:
            if member not in cells or not SCAN_FLOP.match(cells[member][0]):
                fail(f"chain {index}: {member} is no scan flip-flop of the layout")
            hits = [inverted for (owner, pin), inverted in targets if owner == member]
        scan_inputs = [owner for (owner, pin), inverted in targets if pin == "SCD"]
        if not hits:
            fail(f"chain {index}: {previous} does not reach {member} in the layout")
        if len(scan_inputs) > (0 if member == sink else 1):
            fail(f"chain {index}: {previous} reaches {len(scan_inputs)} scan inputs")
        inversions += hits[0]
        if member != sink:
            if (member, "Q") not in drivers:
                fail(f"chain {index}: {member} drives no net from Q")
            net = drivers[(member, "Q")]
            previous = member
    return inversions


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chains of the layout for the test team.")
    parser.add_argument("--chains", required=True, help="chain file of the placement stage")
    parser.add_argument("--def", dest="layout", required=True, help="finished layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells, loads, drivers = read_layout(args.layout)

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if clock_tied(name, cells, loads, drivers)}
    scan_flops -= spares
    listed = [name for index in range(CHAINS) for name in chains[index]]
    if len(set(listed)) != len(listed):
        fail("a flip-flop stands in two chains or twice in one")
    if set(listed) != scan_flops:
        fail(f"the chains hold {len(listed)} flip-flops and the layout {len(scan_flops)} scan flip-flops")

    inversions = {index: trace_chain(index, chains[index], cells, loads, drivers) for index in range(CHAINS)}

    lines = [
        f"# Scan chains of albacore_iqc, generated by scripts/scan_description.py from {args.chains} and {args.layout}.",
        "# Do not edit: make views writes this file again from the layout.",
        "#",
        "# Shift: test_mode = 1, scan_en = 1, rst_n = 1, clk at 40 ns (25 MHz). In test mode rst_n drives every",
        "# flip-flop's reset straight, so it is held high for the whole shift. The SRAMs are disabled and the dc_",
        "# inputs are free. scan_in is sampled at the rising edge of clk and scan_out changes after it. A bit applied",
        "# to scan_in before edge n is in flip-flop 1 after edge n and reaches scan_out after edge n + length - 1.",
        "# Flip-flop 1 is next to scan_in. Locations are the cell origins in um.",
        f"# The layout also holds {len(spares)} spare scan flip-flops with their clocks tied low, outside the chains.",
        "",
        f"chains {CHAINS}",
        f"flip_flops {len(listed)}",
        f"shift_period_ns {SHIFT_PERIOD_NS:.1f}",
        "shift_inputs test_mode=1 scan_en=1 rst_n=1",
        "",
    ]
    for index in range(CHAINS):
        members = chains[index]
        lines += [
            f"chain {index}",
            f"  scan_in scan_in[{index}]",
            f"  scan_out scan_out[{index}]",
            f"  length {len(members)}",
            f"  inversions {inversions[index]}",
        ]
        for position, name in enumerate(members, 1):
            if cells[name][1] is None:
                fail(f"{name} has no place in the layout")
            x, y = cells[name][1]
            lines.append(f"  {position:5d} {name} {x:.3f} {y:.3f}")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    lengths = ", ".join(str(len(chains[index])) for index in range(CHAINS))
    print(f"ok    {CHAINS} chains of {lengths} flip-flops traced in the layout, "
          f"{sum(inversions.values())} inversions; written to {args.out}")


if __name__ == "__main__":
    main()
