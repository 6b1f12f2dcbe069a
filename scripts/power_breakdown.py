#!/usr/bin/env python3
"""Power of a signed-off layout by kind, by unit and function, with clock-gate coverage and SRAM accesses."""
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER_RE = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE_RE = re.compile(r"sg13g2_s?lgcp")
FLOP_RE = re.compile(r"sg13g2_(s?dfrbp|dllr|dlh|sdfbbp|dfrbpq|sdfrbpq)")
MACRO_RE = re.compile(r"RM_IHPSG13")
SKIP_RE = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
TIE_RE = re.compile(r"sg13g2_tie")
# Clock pin energies of the SRAM's typical table (pJ): write, read, and both enables high
WRITE_PJ = 80.0160
READ_PJ = 68.8967
BOTH_PJ = 91.4230
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "remap", "split", "hold", "input", "output", "wire", "max_length", "clone", "gate_clone")

# UNITS AND FUNCTIONS
UNIT_RULES = [
    (r"^u_link\.", "link"),
    (r"^u_config\.", "configuration"),
    (r"^u_init\.", "memory initialization"),
    (r"^u_reset_sync\.", "reset synchronizer"),
    (r"^(ph_|link_ready|dc_ready)", "phase output and link flags"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_correct\.", "lane {0} correction"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_cordic\.", "lane {0} CORDIC"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_moments\.", "lane {0} moments and unwrap"),
    (r"^g_lane\[(\d)\]\.u_lane\.(u_memory|u_rec|u_coef)", "lane {0} memory interface"),
    (r"^g_lane\[(\d)\]\.u_lane\.(coef|i_raw|q_raw|tag|valid)", "lane {0} pipeline registers"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_clock_gate", "lane {0} pipeline registers"),
    (r"^u_fit\.u_regfile\.", "fit register-file storage"),
    (r"^u_fit\.u_mul(\d)\.", "fit multiplier {0}"),
    (r"^u_fit\.u_adder\.", "fit adder"),
    (r"^u_fit\.u_seq\.", "fit sequencer"),
    (r"^u_fit\.u_seeds\.", "fit seeds"),
    (r"^u_fit\.u_writeback\.", "fit write-back"),
    (r"^u_fit\.u_capture\.", "fit capture"),
    (r"^u_fit\.", "fit datapath control"),
    (r"^spare_", "spare cells"),
]
UNIT_RES = [(re.compile(pattern), label) for pattern, label in UNIT_RULES]


def unit_of(name):
    for pattern, label in UNIT_RES:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def read_instances(path):
    """Sign-off's table (tab-separated, watts) or report_power -instances text (watts, name last)."""
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if lines and lines[0].split("\t")[:6] == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {path}:{number}: cannot parse {line!r}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        return rows, True
    number_re = re.compile(r"^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$")
    for line in lines:
        match = number_re.match(line)
        if match:
            name = match.group(5).replace("\\", "")
            rows[name] = (None, *map(float, match.group(1, 2, 3, 4)))
    if not rows:
        sys.exit(f"power_breakdown: no instance lines in {path}")
    return rows, False


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {}
        for pin, net in pin_re.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"power_breakdown: no cells read from {path}")
    return cells


def read_activity(path):
    """Time high of pins (sign-off's activity script, keyed by pin) or of nets (a SAIF file, keyed by net)."""
    duty = {}
    text = open(path).read()
    if text.lstrip().startswith("(SAIFILE"):
        for match in re.finditer(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)", text, re.M):
            name = match.group(1).replace("\\", "")
            low, high = int(match.group(2)), int(match.group(3))
            duty["net:" + name] = high / (low + high) if low + high else 0.0
    else:
        line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        for line in text.splitlines():
            match = line_re.match(line.strip())
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                duty["pin:" + name] = float(match.group(3))
    if not duty:
        sys.exit(f"power_breakdown: no activity read from {path}")
    return duty


def duty_of(activity, cells, inst, pin):
    if f"pin:{inst}.{pin}" in activity:
        return activity[f"pin:{inst}.{pin}"]
    net = cells[inst][1].get(pin)
    if net is not None and f"net:{net}" in activity:
        return activity[f"net:{net}"]
    sys.exit(f"power_breakdown: no activity for {inst}.{pin}")


def is_output(master, pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off run folder (power, layout, activity, report.json)")
    parser.add_argument("--instances", help="power by instance, sign-off's table or report_power -instances")
    parser.add_argument("--netlist", help="the layout's netlist")
    parser.add_argument("--activity", help="sign-off's activity script or a SAIF file")
    parser.add_argument("--json", help="write the tables as JSON")
    parser.add_argument("--period", type=float, default=8.0, help="clock period in ns")
    args = parser.parse_args()
    if args.signoff:
        args.instances = args.instances or f"{args.signoff}/power/instances.tsv"
        args.netlist = args.netlist or f"{args.signoff}/layout/final.v"
        args.activity = args.activity or f"{args.signoff}/activity/activity.tcl"
    if not (args.instances and args.netlist and args.activity):
        sys.exit("power_breakdown: give --signoff, or --instances, --netlist and --activity")

    rows, with_cells = read_instances(args.instances)
    cells = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    reference = None
    if args.signoff:
        reference = json.load(open(f"{args.signoff}/report.json"))["figures"].get("power_mw")
    if not with_cells:
        unknown = [name for name in rows if name not in cells]
        if unknown:
            sys.exit(f"power_breakdown: {len(unknown)} instances of the power report are not in the netlist, first {unknown[0]}")
        rows = {name: (cells[name][0], *values[1:]) for name, values in rows.items()}
    missing = [name for name in rows if name not in cells and not (SKIP_RE.match(rows[name][0]) or rows[name][0].startswith("sg13g2_tap"))]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    # NET CONNECTIVITY
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # CLOCK NETWORK
    clock_cells = {}
    buffer_domain = {}
    gated_sinks = collections.defaultdict(list)
    clock_sinks = []
    frontier = [("clk", None)]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master = cells[name][0]
            if GATE_RE.match(master) and pin == "CLK":
                clock_cells[name] = "clock gate"
                frontier.append((cells[name][1]["GCLK"], name))
            elif BUFFER_RE.match(master) and pin == "A":
                clock_cells[name] = "clock tree buffer"
                buffer_domain[name] = gate
                output = cells[name][1].get("X", cells[name][1].get("Y"))
                frontier.append((output, gate))
            else:
                clock_sinks.append((name, pin, gate))
                if gate:
                    gated_sinks[gate].append(name)

    # KIND OF EACH INSTANCE
    kind = {}
    for name, (master, *_power) in rows.items():
        if MACRO_RE.match(master):
            kind[name] = "SRAM"
        elif name in clock_cells:
            kind[name] = "clock network"
        elif FLOP_RE.match(master):
            kind[name] = "sequential"
        elif SKIP_RE.match(master):
            kind[name] = "fill, tap and antenna"
        else:
            kind[name] = "combinational"

    # SINK AND SOURCE UNITS OF COMBINATIONAL CELLS
    anchors = {}
    for name, (master, _pins) in cells.items():
        if name in clock_cells:
            continue
        if FLOP_RE.match(master) or MACRO_RE.match(master) or GATE_RE.match(master) or name.startswith("spare_"):
            anchors[name] = unit_of(name) or "other registers"

    def spread(direction):
        label = {}
        wave = []
        for name, unit in anchors.items():
            label[name] = unit
            wave.append(name)
        while wave:
            following = []
            for name in wave:
                master, pins = cells[name]
                for pin, net in pins.items():
                    if direction == "back" and not is_output(master, pin):
                        driver = drivers.get(net)
                        neighbours = [driver[0]] if driver else []
                    elif direction == "forward" and is_output(master, pin):
                        neighbours = [load for load, _pin in loads[net]]
                    else:
                        continue
                    for other in neighbours:
                        if other not in label and other not in clock_cells:
                            label[other] = label[name]
                            following.append(other)
            wave = following
        return label

    sink_unit = spread("back")
    source_unit = spread("forward")

    def function_of(name):
        master = rows[name][0]
        if kind[name] == "SRAM":
            return "SRAM " + ("coefficients" if "coef" in name else "records")
        if name in clock_cells:
            return "clock " + ("gates" if clock_cells[name] == "clock gate" else "tree buffers")
        if TIE_RE.match(master):
            return "tie cells"
        if name.startswith("spare_"):
            return "spare cells"
        if kind[name] == "sequential":
            return unit_of(name) or "other registers"
        if kind[name] == "fill, tap and antenna":
            return kind[name]
        sink = sink_unit.get(name, "ports")
        source = source_unit.get(name, "ports")
        if source == "fit register-file storage" and sink != source:
            return "fit register-file read multiplexers and bypass"
        return sink

    def repair_of(name):
        for prefix in REPAIR_PREFIXES:
            if name.startswith(prefix):
                return prefix
        return None

    totals = collections.Counter()
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_function = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0]))
    by_repair = collections.defaultdict(lambda: [0.0, 0])
    repair_by_function = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, (master, internal, switching, leakage, total) in rows.items():
        entry = by_kind[kind[name]]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        entry[4] += 1
        totals["total"] += total
        totals["leakage"] += leakage
        function = function_of(name)
        by_function[function][kind[name]][0] += total
        by_function[function][kind[name]][1] += 1
        repair = repair_of(name)
        if repair and kind[name] == "combinational":
            by_repair[repair][0] += total
            by_repair[repair][1] += 1
            repair_by_function[function][0] += total
            repair_by_function[function][1] += internal
            repair_by_function[function][2] += 1

    mw = 1000.0
    against = f" (sign-off figure power_mw {reference:.2f})" if reference is not None else ""
    print(f"Total {totals['total'] * mw:.2f} mW{against}; leakage {totals['leakage'] * mw:.3f} mW")
    print()
    print("By kind (mW): internal, switching, leakage, total, instances")
    for name, (internal, switching, leakage, total, count) in sorted(by_kind.items(), key=lambda item: -item[1][3]):
        print(f"  {name:28s} {internal * mw:8.2f} {switching * mw:8.2f} {leakage * mw:8.3f} {total * mw:8.2f} {count:7d}")
    print()
    print("By unit and function (mW): total, then sequential, combinational, clock, SRAM with instance counts")
    for function, kinds in sorted(by_function.items(), key=lambda item: -sum(v[0] for v in item[1].values())):
        total = sum(v[0] for v in kinds.values())
        parts = ", ".join(f"{k} {v[0] * mw:.2f} ({v[1]})" for k, v in sorted(kinds.items()))
        print(f"  {function:48s} {total * mw:8.2f}   {parts}")
    print()
    print("Cells added by the layout's repairs, by name (mW, instances)")
    for prefix, (total, count) in sorted(by_repair.items(), key=lambda item: -item[1][0]):
        print(f"  {prefix:12s} {total * mw:8.2f} {count:7d}")
    print("  by the unit that they feed (mW total, mW internal, instances)")
    for function, (total, internal, count) in sorted(repair_by_function.items(), key=lambda item: -item[1][0]):
        print(f"    {function:48s} {total * mw:8.2f} {internal * mw:8.2f} {count:7d}")
    print()

    # CLOCK GATING
    flops = [name for name in cells if FLOP_RE.match(cells[name][0]) and not name.startswith("spare_")]
    gated = {name for sinks in gated_sinks.values() for name in sinks}
    gated_flops = [name for name in flops if name in gated]
    print(f"Clock gating: {len(gated_flops)} of {len(flops)} flip-flop clock pins behind a gate ({100.0 * len(gated_flops) / len(flops):.1f}%)")
    groups = collections.defaultdict(list)
    for gate, sinks in gated_sinks.items():
        label = re.sub(r"\[\d+\]", "[]", gate)
        enable = duty_of(activity, cells, gate, "GATE")
        groups[label].append((enable, len([s for s in sinks if s in flops])))
    print("  gate group, gates, registers, mean enable duty")
    for label, members in sorted(groups.items()):
        registers = sum(count for _duty, count in members)
        duty = sum(duty * count for duty, count in members) / max(registers, 1)
        print(f"  {label:52s} {len(members):4d} {registers:6d} {duty:7.3f}")
    ungated = collections.Counter(unit_of(name) or "other registers" for name in flops if name not in gated)
    print("  ungated flip-flops by unit")
    for unit, count in ungated.most_common():
        print(f"    {unit:48s} {count:6d}")
    print()

    # CLOCK TREE BY DOMAIN
    # A buffer belongs to the gate above it; a buffer of the main tree is named by the sinks below it
    below = collections.Counter()
    for name, pin, gate in clock_sinks:
        master = cells[name][0]
        below["SRAM clock pins" if MACRO_RE.match(master) else ("gated flip-flops" if gate else "ungated flip-flops")] += 1
    domains = collections.defaultdict(lambda: [0.0, 0])
    for name, gate in buffer_domain.items():
        label = re.sub(r"\[\d+\]", "[]", gate) if gate else ("SRAM clock tree" if name.startswith("sram_clock") else "main tree (to gates, flip-flops)")
        domains[label][0] += rows[name][4]
        domains[label][1] += 1
    print("Clock tree buffers by the gate above them (mW, buffers)")
    for label, (total, count) in sorted(domains.items(), key=lambda item: -item[1][0]):
        print(f"  {label:52s} {total * mw:8.2f} {count:6d}")
    print("  clock sinks: " + ", ".join(f"{k} {v}" for k, v in sorted(below.items())))
    print()

    # SRAM ACCESSES
    # The power report weights the macro's clock energies by its enables as if they were independent. In this
    # design a write is always an access (A_WEN only with A_MEN) and a read is every other access, so the
    # access energies of the macro's table give the clock pin's power from the three duties alone.
    print("SRAM accesses per cycle (static probability of A_MEN, A_WEN, A_REN at the macro pins)")
    print(f"  clock pin at the table's energies: write {WRITE_PJ} pJ, read {READ_PJ} pJ, none 0")
    table_total = 0.0
    report_total = 0.0
    for name in sorted(n for n in rows if kind[n] == "SRAM"):
        enable, write, read = (duty_of(activity, cells, name, pin) for pin in ("A_MEN", "A_WEN", "A_REN"))
        independent = enable * (write * (1 - read) * WRITE_PJ + write * read * BOTH_PJ + (1 - write) * read * READ_PJ)
        joint = write * WRITE_PJ + max(enable - write, 0.0) * READ_PJ
        table = rows[name][4] + (joint - independent) * 1e-12 / (args.period * 1e-9)
        table_total += table
        report_total += rows[name][4]
        print(f"  {name:44s} enable {enable:.4f} write {write:.4f} read {read:.4f} power {rows[name][4] * mw:.2f} mW,"
              f" at the table's access energies {table * mw:.2f} mW")
    print(f"  all macros: {report_total * mw:.2f} mW in the report, {table_total * mw:.2f} mW at the table's access"
          f" energies ({(table_total - report_total) * mw:+.2f} mW)")

    if args.json:
        json.dump({
            "kinds": {k: v[3] * mw for k, v in by_kind.items()},
            "functions": {f: {k: v[0] * mw for k, v in kinds.items()} for f, kinds in by_function.items()},
            "repairs": {k: v[0] * mw for k, v in by_repair.items()},
            "gated_flops": len(gated_flops),
            "flops": len(flops),
        }, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
