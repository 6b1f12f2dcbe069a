#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
import types

TOP = "albacore_iqc"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ["func", "shift"]
# Largest difference between a port's arc in a timing model and the block's own timing of that port
ARC_TOLERANCE_NS = 0.005
# rst_n's arcs run up to 4.7 ns through some thirty cells, whose tables the model interpolates at each stage
RESET_ARC_TOLERANCE_NS = 0.010
SESSION_SECONDS = 1800


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# SESSIONS
class Session:
    def __init__(self, name, command, script, work, suffix):
        self.name = name
        self.log = os.path.join(work, f"{name}.log")
        script_path = os.path.join(work, f"{name}{suffix}")
        with open(script_path, "w") as handle:
            handle.write(script)
        self.problems = []
        self.values = {}
        self.expected = []
        with open(self.log, "w") as handle:
            try:
                result = subprocess.run([*command, script_path], stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=SESSION_SECONDS, cwd=work)
                code = result.returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                code = None
                self.problems.append(f"did not run to its end: {error}")
        with open(self.log, errors="replace") as handle:
            self.lines = handle.read().splitlines()
        if code not in (0, None):
            self.problems.append(f"exit code {code}")
        if not any(line.startswith("READBACK done") for line in self.lines):
            self.problems.append("the script did not reach its end")
        for line in self.lines:
            if line.startswith("READBACK "):
                key, _, value = line[len("READBACK "):].partition(" ")
                self.values[key] = value
            elif re.search(r"\b(error|warning)\b", line, re.I):
                self.problems.append(line.strip())

    def value(self, key, default="?"):
        return self.values.get(key, default)


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# GDS
def gds_session(args, die, work):
    script = f"""
import sys
import klayout.db as db

layout = db.Layout()
layout.read({os.path.join(args.views, TOP + ".gds")!r})
tops = [cell.name for cell in layout.top_cells()]
print("READBACK top_cells", " ".join(tops))
top = layout.cell({TOP!r})
if top is None:
    sys.exit("ERROR no cell {TOP}")
box = top.dbbox()
print("READBACK bbox", f"{{box.left:.3f}} {{box.bottom:.3f}} {{box.right:.3f}} {{box.top:.3f}}")
print("READBACK cells", layout.cells())
# The kit's SRAM layout holds a few empty cells of its own
sram = layout.cell({SRAM!r})
kit = set(sram.called_cells()) if sram else set()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() not in kit]
print("READBACK empty_cells", len(empty), " ".join(empty[:5]))
print("READBACK empty_sram_cells", sum(1 for index in kit if layout.cell(index).is_empty()))
fill = {{}}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 22:
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            fill[info.layer] = count
print("READBACK density_fill_shapes", sum(fill.values()), fill)
macros = sum(1 for inst in top.each_inst() if inst.cell.name == {SRAM!r})
fillers = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_fill_"))
print("READBACK macros", macros)
print("READBACK filler_cells", fillers)
print("READBACK done")
"""
    session = Session("gds", shlex.split(args.klayout_python), script, work, ".py")
    tops = session.value("top_cells").split()
    if tops != [TOP]:
        session.problems.append(f"top cells {tops}, expected {TOP} alone")
    bbox = tuple(float(value) for value in session.value("bbox", "0 0 0 0").split())
    if bbox != die:
        session.problems.append(f"top cell's box {bbox} is not the die {die}")
    if not session.value("empty_cells").startswith("0"):
        session.problems.append(f"empty cells in the GDS: {session.value('empty_cells')}")
    if session.value("macros") != "12":
        session.problems.append(f"{session.value('macros')} SRAMs in the GDS, 12 expected")
    session.summary = (f"top cell {' '.join(tops)}, box {session.value('bbox')} um, {session.value('cells')} cells "
                       f"({session.value('empty_sram_cells')} empty ones inside the kit's SRAM), "
                       f"{session.value('macros')} SRAMs, {session.value('filler_cells')} filler cells, "
                       f"{session.value('density_fill_shapes').split()[0]} density fill shapes")
    return session


# ABSTRACT
def lef_session(args, work):
    script = f"""
read_lef {args.platform}/lef/sg13g2_tech.lef
read_lef {os.path.join(args.views, TOP + ".lef")}
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{
  error "no macro {TOP} in the abstract"
}}
puts "READBACK class [$master getType]"
puts "READBACK size [expr {{[$master getWidth] / 1000.0}}] [expr {{[$master getHeight] / 1000.0}}]"
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {{
  if {{[$mterm getSigType] in {{POWER GROUND}}}} {{
    incr supplies
  }} else {{
    incr signals
  }}
}}
puts "READBACK signal_pins $signals"
puts "READBACK supply_pins $supplies"
foreach box [$master getObstructions] {{
  incr layers([[$box getTechLayer] getName])
}}
puts "READBACK obstructions [lsort -stride 2 [array get layers]]"
puts "READBACK done"
"""
    session = Session("lef", shlex.split(args.openroad) + ["-no_splash", "-exit"], script, work, ".tcl")
    if session.value("class") != "BLOCK":
        session.problems.append(f"macro class {session.value('class')}, BLOCK expected")
    session.summary = (f"class {session.value('class')}, {session.value('size')} um, "
                       f"{session.value('signal_pins')} signal and {session.value('supply_pins')} supply pins, "
                       f"obstruction shapes by layer {session.value('obstructions')}")
    return session


# TIMING MODELS
# The model is timed as a lone cell with its clock pin at the clock's source, the ports at zero delay and the
# clock uncertainty, derates and load of the constraints, so that each port's times compare with the block's own.
# The clock is propagated, as the chip's is behind its tree: with an ideal clock the timer takes the model's
# insertion delay off its checks.
def liberty_session(args, corner, ports, signal_ports, constraints, work, reset_timed):
    wrapper = os.path.join(work, "readback_top.v")
    with open(wrapper, "w") as handle:
        handle.write(wrapper_module(ports))
    # rst_n's arcs to the outputs, timed from an edge at rst_n itself once the clock's arcs have been read
    reset_rows = """
set_input_delay 0 -clock clk [get_ports rst_n]
foreach port [get_ports -filter "direction == output" {dc_* ph_*}] {
  lassign [port_end max -from [get_ports rst_n] -to $port] late_slack late_arrival late_start
  lassign [port_end min -from [get_ports rst_n] -to $port] early_slack early_arrival early_start
  puts [format "READBACK port %s@rst_n reset %.4f %.4f" [get_full_name $port] \\
    [expr {$late_arrival - $late_start}] [expr {$early_arrival - $early_start}]]
}""" if reset_timed else ""
    script = f"""
read_liberty {os.path.join(args.views, f"{TOP}_{corner}.lib")}
read_verilog {wrapper}
link_design readback_top
puts "READBACK cells [llength [get_lib_cells */*]]"
puts "READBACK pins [llength [get_lib_pins */{TOP}/*]]"
create_clock -name clk -period {constraints['period']} [get_ports clk]
set_clock_uncertainty -setup {constraints['setup_uncertainty']} [get_clocks clk]
set_clock_uncertainty -hold {constraints['hold_uncertainty']} [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early {constraints['early_derate']}
set_timing_derate -late {constraints['late_derate']}
set_input_delay 0 -clock clk [get_ports -filter "direction == input" dc_*]
set_output_delay 0 -clock clk [get_ports -filter "direction == output" {{dc_* ph_*}}]
set_load {constraints['load']} [get_ports -filter "direction == output" {{dc_* ph_*}}]

# Slack, arrival and start time of the worst path, read at once: a later search frees the path
proc port_end {{side args}} {{
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {{*}}$args]
  if {{![llength $ends]}} {{
    error "no $side path $args"
  }}
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_property [lindex $points 0] arrival]
  return [list [get_property $end slack] [get_property [lindex $points end] arrival] $start]
}}

foreach port [get_ports -filter "direction == input" dc_*] {{
  lassign [port_end max -from $port] late_slack late_arrival late_start
  lassign [port_end min -from $port] early_slack early_arrival early_start
  puts [format "READBACK port %s input %.4f %.4f" [get_full_name $port] \
    [expr {{$late_start + $late_slack}}] [expr {{$early_start - $early_slack}}]]
}}
foreach port [get_ports -filter "direction == output" {{dc_* ph_*}}] {{
  lassign [port_end max -to $port] late_slack late_arrival late_start
  lassign [port_end min -to $port] early_slack early_arrival early_start
  puts [format "READBACK port %s output %.4f %.4f" [get_full_name $port] $late_arrival $early_arrival]
}}
{reset_rows}
puts "READBACK done"
"""
    session = Session(f"liberty_{corner}", shlex.split(args.sta) + ["-no_init", "-exit"], script, work, ".tcl")
    session.ports = {}
    for line in session.lines:
        fields = line.split()
        if len(fields) == 6 and fields[:2] == ["READBACK", "port"]:
            session.ports[fields[2]] = (fields[3], float(fields[4]), float(fields[5]))
    if len(ports) != signal_ports:
        session.problems.append(f"{len(ports)} pins in the model, {signal_ports} signal ports in the layout")
    session.summary = f"{session.value('cells')} cell, {len(ports)} pins ({session.value('pins')} with the buses)"
    return session


# A top with the model's ports, buses whole, and one instance of the model
def wrapper_module(ports):
    widths = {}
    directions = {}
    for name, direction in ports:
        base, _, bit = name.partition("[")
        directions[base] = direction
        if bit:
            low, high = widths.get(base, (None, None))
            bit = int(bit.rstrip("]"))
            widths[base] = (bit if low is None else min(low, bit), bit if high is None else max(high, bit))
    lines = [f"module readback_top ({', '.join(directions)});"]
    for base, direction in directions.items():
        width = f"[{widths[base][1]}:{widths[base][0]}] " if base in widths else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in directions)
    lines += [f"  {TOP} u_block ({connections});", "endmodule", ""]
    return "\n".join(lines)


# NETLIST, PARASITICS AND CONSTRAINTS
def netlist_session(args, corner, mode, work):
    cells, sram = CORNERS[corner]
    script = f"""
read_liberty {args.platform}/lib/sg13g2_stdcell_{cells}.lib
read_liberty {args.sram}/lib/{SRAM}_{sram}.lib
read_verilog {os.path.join(args.views, TOP + ".v")}
link_design {TOP}
puts "READBACK instances [llength [get_cells *]]"
puts "READBACK macros [llength [get_cells -filter "ref_name == {SRAM}" *]]"
puts "READBACK nets [llength [get_nets *]]"
puts "READBACK ports [llength [get_ports *]]"
read_spef {os.path.join(args.views, f"{TOP}_{corner}.spef")}
with_output_to_variable text {{report_parasitic_annotation -report_unannotated}}
puts "READBACK annotation begin"
puts $text
puts "READBACK annotation end"
read_sdc {os.path.join(args.views, f"{TOP}_{mode}.sdc")}
with_output_to_variable text {{check_setup -verbose}}
puts "READBACK check_setup_lines [llength [lsearch -all -inline -not [split $text \\n] {{}}]]"
puts $text
puts "READBACK setup [format %.3f [worst_slack -max]]"
puts "READBACK hold [format %.3f [worst_slack -min]]"
puts "READBACK done"
"""
    session = Session(f"netlist_{corner}_{mode}", shlex.split(args.sta) + ["-no_init", "-exit"], script, work, ".tcl")
    # rst_n is asynchronous: the constraints bound it from the pin with set_max_delay and give it no input delay
    for index, line in enumerate(session.lines[:-1]):
        if (line.strip() == "Warning: There is 1 input port missing set_input_delay."
                and session.lines[index + 1].strip() == "rst_n" and line.strip() in session.problems):
            session.problems.remove(line.strip())
            session.expected.append(f"{line.strip()} rst_n (asynchronous, bounded by set_max_delay from the pin)")
            session.values["check_setup_lines"] = str(int(session.value("check_setup_lines", "0")) - 2)
    # Spare flip-flops have their clocks tied low until a fix uses them
    for index, line in enumerate(session.lines):
        found = re.match(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$", line.strip())
        if not found or line.strip() not in session.problems:
            continue
        count = int(found.group(1))
        pins = [pin.strip() for pin in session.lines[index + 1:index + 1 + count]]
        if len(pins) == count and all(re.fullmatch(r"spare_\d+_flop/CLK", pin) for pin in pins):
            session.problems.remove(line.strip())
            session.expected.append(f"{line.strip()} spare flip-flops, clocks tied low")
            session.values["check_setup_lines"] = str(int(session.value("check_setup_lines", "0")) - 1 - count)
    check_annotation(session)
    if session.value("check_setup_lines") != "0":
        session.problems.append(f"check_setup reports {session.value('check_setup_lines')} lines")
    if session.value("macros") != "12":
        session.problems.append(f"{session.value('macros')} SRAMs in the netlist, 12 expected")
    # A view's constraints stand alone: no file sourced, no environment read, no switch
    with open(os.path.join(args.views, f"{TOP}_{mode}.sdc")) as handle:
        switches = [line.strip() for line in handle
                    if not line.lstrip().startswith("#") and re.search(r"\b(source|env|if|info)\b", line)]
    if switches:
        session.problems.append(f"{mode} constraints do not stand alone: {switches[:3]}")

    session.summary = (f"{session.value('instances')} instances ({session.value('macros')} SRAMs), "
                       f"{session.value('nets')} nets, {session.value('ports')} ports; setup {session.value('setup')} "
                       f"ns, hold {session.value('hold')} ns")
    return session


# Every driver must have its wires in the SPEF, but for the spare cells' outputs, which drive no wire
def check_annotation(session):
    try:
        start = session.lines.index("READBACK annotation begin")
        end = session.lines.index("READBACK annotation end", start)
    except ValueError:
        session.problems.append("no annotation report")
        return
    counts = {}
    pins = []
    for line in session.lines[start + 1:end]:
        found = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if found:
            counts[found.group(2)] = int(found.group(1))
        elif line.startswith(" ") and line.strip():
            pins.append(line.strip())
        elif line.strip():
            session.problems.append(f"annotation report line not understood: {line.strip()}")
    if set(counts) != {"unannotated", "partially unannotated"} or sum(counts.values()) != len(pins):
        session.problems.append(f"annotation report gives counts {counts} and lists {len(pins)} pins")
        return
    others = [pin for pin in pins if not re.fullmatch(r"spare_\d+_\w+/\w+", pin)]
    if counts["partially unannotated"] or others:
        session.problems.append(f"drivers without full parasitics: {counts['unannotated']} unannotated, "
                                f"{counts['partially unannotated']} partially, not spare cells: {others[:5]}")
    else:
        session.expected.append(f"{len(pins)} unannotated drivers, all outputs of spare cells")


# PARASITICS
# Each corner's SPEF names its rules and capacitance factor in the comments of its header. Wire capacitance, the sum
# of the nets' totals times *C_UNIT, must fall from slow through typ to fast. Where two corners name the same
# rules, their totals must stand in the ratio of their factors.
SPEF_UNITS = {"PF": 1.0, "FF": 1e-3}
FACTOR_TOLERANCE = 1e-4


def read_spef_figures(path):
    figures = {"notes": [], "flow": "", "unit": None, "nets": 0, "total": 0.0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                figures["nets"] += 1
                figures["total"] += float(line.split()[2])
            elif figures["nets"]:
                continue
            elif line.startswith("//"):
                figures["notes"].append(line[2:].strip())
            elif line.startswith("*DESIGN_FLOW"):
                figures["flow"] = line.strip()
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                figures["unit"] = float(value) * SPEF_UNITS[unit]
    return figures


def parasitics_check(args):
    check = types.SimpleNamespace(name="parasitics", problems=[], expected=[], summary="", rows=[])
    found = {}
    for corner in CORNERS:
        path = os.path.join(args.views, f"{TOP}_{corner}.spef")
        try:
            figures = read_spef_figures(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            check.problems.append(f"{corner}: cannot read {path}: {error!r}")
            continue
        if figures["unit"] is None or not figures["nets"]:
            check.problems.append(f"{corner}: no *C_UNIT or no *D_NET in {path}")
            continue
        if "ESTIMATE" in figures["flow"]:
            check.problems.append(f"{corner}: the header still marks an estimate: {figures['flow']}")
        rules = [match.group(1) for note in figures["notes"] if (match := re.match(r"Rules (\S+?),? ", note))]
        if len(rules) != 1 or not os.path.isfile(rules[0]):
            check.problems.append(f"{corner}: the header names no rules file that exists: {rules}")
            rules = [None]
        stated = [match.groups() for note in figures["notes"]
                  if (match := re.match(r"Corner (\w+), capacitance factor ([\d.]+) ", note))]
        factor = None
        if len(stated) != 1 or stated[0][0] != corner:
            check.problems.append(f"{corner}: the header gives the corner and factor {stated}")
        else:
            factor = float(stated[0][1])
        total = figures["total"] * figures["unit"]
        found[corner] = (rules[0], factor, figures["nets"], total)
        check.rows.append((corner, figures["nets"], figures["unit"], total, factor,
                           os.path.basename(rules[0]) if rules[0] else "?"))
    if len(found) != len(CORNERS):
        return check

    nets = {corner: values[2] for corner, values in found.items()}
    if len(set(nets.values())) != 1:
        check.problems.append(f"the corners' SPEFs hold different numbers of nets: {nets}")
    order = list(CORNERS)
    for high, low in zip(order, order[1:]):
        if not found[high][3] > found[low][3]:
            check.problems.append(f"wire capacitance at {high} ({found[high][3]:.3f} pF) is not above {low} "
                                  f"({found[low][3]:.3f} pF)")
    typ_rules, typ_factor, _, typ_total = found["typ"]
    for corner, (rules, factor, _, total) in found.items():
        if None in (rules, factor, typ_factor) or rules != typ_rules:
            continue
        ratio = total / typ_total
        if abs(ratio - factor / typ_factor) > FACTOR_TOLERANCE:
            check.problems.append(f"{corner}: wire capacitance is {ratio:.5f} times typ's, and the header's factors "
                                  f"give {factor / typ_factor:.5f}")
    check.summary = (", ".join(f"{corner} {values[3]:.1f} pF" for corner, values in found.items())
                     + f" over {nets['typ']} nets each, rules "
                     + " ".join(sorted({os.path.basename(values[0] or "?") for values in found.values()})))
    return check


# INPUTS
def read_layout(path):
    units = 1000.0
    die = None
    signal_ports = 0
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif words[0] == "PINS":
                    section = "PINS"
                elif words[0] == "END" and words[1:2] == ["PINS"]:
                    break
                elif section == "PINS" and words[0] == "-" and "SPECIAL" not in words:
                    signal_ports += 1
    except OSError as error:
        fail(f"cannot read the layout: {error}")
    if die is None or not signal_ports:
        fail(f"{path} has no DIEAREA or no PINS")
    return die, signal_ports


def read_constraints(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for key, pattern in [("period", r"create_clock .*-period ([\d.]+)"),
                         ("setup_uncertainty", r"set_clock_uncertainty -setup ([\d.]+)"),
                         ("hold_uncertainty", r"set_clock_uncertainty -hold ([\d.]+)"),
                         ("load", r"set_load -pin_load ([\d.]+) \[get_ports \{ph_"),
                         ("early_derate", r"set_timing_derate -early ([\d.]+)\s*$"),
                         ("late_derate", r"set_timing_derate -late ([\d.]+)\s*$")]:
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"{path} gives no {key}")
        values[key] = float(match.group(1))
    return values


def read_own_ports(path):
    ports = {}
    try:
        with open(path) as handle:
            for line in handle.read().splitlines()[1:]:
                name, direction, late, early = line.split("\t")
                ports[name] = (direction, float(late), float(early))
    except (OSError, ValueError) as error:
        fail(f"cannot read the own port timing {path}: {error}")
    return ports


def model_ports(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text)


# COMPARISON
# Worst of each arc over a group of ports, in the model and in the block's own timing
GROUPS = [
    ("dc_ inputs", "input", "setup", "late"),
    ("dc_ inputs", "input", "hold", "early"),
    ("dc_ outputs", "output", "clk to output, max", "late"),
    ("dc_ outputs", "output", "clk to output, min", "early"),
    ("ph_ outputs", "output", "clk to output, max", "late"),
    ("ph_ outputs", "output", "clk to output, min", "early"),
    ("dc_ outputs", "reset", "rst_n to output, max", "late"),
    ("dc_ outputs", "reset", "rst_n to output, min", "early"),
    ("ph_ outputs", "reset", "rst_n to output, max", "late"),
    ("ph_ outputs", "reset", "rst_n to output, min", "early"),
]


def compare(corner, own, model, period):
    rows = []
    problems = []
    missing = sorted(set(own) ^ set(model))
    if missing:
        problems.append(f"{corner}: ports in only one of the model and the own timing: {missing[:5]}")
    reset_timed = any(values[0] == "reset" for values in own.values())
    for group, direction, arc, side in GROUPS:
        if direction == "reset" and not reset_timed:
            continue
        prefix = group.split()[0]
        names = [name for name, values in own.items() if name.startswith(prefix) and values[0] == direction
                 and name in model]
        if not names:
            problems.append(f"{corner}: no {group}")
            continue
        index = 1 if side == "late" else 2

        # Inputs read as the setup before and the hold after the clk edge, outputs as the time after it
        def figure(values):
            if arc == "setup":
                return period - values[index]
            return values[index]

        own_values = [figure(own[name]) for name in names]
        model_values = [figure(model[name]) for name in names]
        worst = min if arc.endswith("output, min") else max
        difference = max(abs(a - b) for a, b in zip(own_values, model_values))
        rows.append((corner, group, arc, len(names), worst(own_values), worst(model_values), difference))
        if difference > (RESET_ARC_TOLERANCE_NS if direction == "reset" else ARC_TOLERANCE_NS):
            problems.append(f"{corner} {group} {arc}: model and own timing differ by {difference:.4f} ns")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description="Reads every hand-off view back with the kit's files alone.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="finished layout, for the die")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--klayout-python", default="python3")
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", help="sessions to run, by name prefix")
    args = parser.parse_args()
    # Sessions run inside the work folder, so every path they are given must stand from anywhere
    for name in ("views", "layout", "platform", "sram", "work"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.work, exist_ok=True)

    def wanted(name):
        return not args.only or any(name.startswith(prefix) for prefix in args.only)

    die, signal_ports = read_layout(args.layout)
    constraints = read_constraints(os.path.join(args.views, f"{TOP}_func.sdc"))
    sessions = []
    rows = []
    comparison_problems = []

    if wanted("gds"):
        sessions.append(gds_session(args, die, work=args.work))
    if wanted("lef"):
        sessions.append(lef_session(args, work=args.work))
    for corner in CORNERS:
        if not wanted(f"liberty_{corner}"):
            continue
        ports = model_ports(os.path.join(args.views, f"{TOP}_{corner}.lib"))
        own = read_own_ports(os.path.join(args.views, "reports", f"ports_{corner}.tsv"))
        reset_timed = any(values[0] == "reset" for values in own.values())
        session = liberty_session(args, corner, ports, signal_ports, constraints, args.work, reset_timed)
        sessions.append(session)
        corner_rows, problems = compare(corner, own, session.ports, constraints["period"])
        rows += corner_rows
        comparison_problems += problems
    for corner in CORNERS:
        if wanted(f"netlist_{corner}_func"):
            sessions.append(netlist_session(args, corner, "func", args.work))
    if wanted("netlist_slow_shift"):
        sessions.append(netlist_session(args, "slow", "shift", args.work))
    spefs = None
    if wanted("parasitics"):
        spefs = parasitics_check(args)
        sessions.append(spefs)

    lines = ["View read-back", ""]
    for session in sessions:
        status = "FAIL" if session.problems else "ok  "
        lines.append(f"{status}  {session.name}: {getattr(session, 'summary', '')}")
        for problem in session.problems[:20]:
            lines.append(f"        {problem}")
        for message in session.expected[:5]:
            lines.append(f"        expected: {message}")
    if rows:
        lines += ["", "Timing models against the block's own timing (ns after the clk pin's edge; setup before the "
                  "next edge)", f"{'corner':6} {'ports':16} {'arc':20} {'count':>5} {'own':>8} {'model':>8} "
                  f"{'max diff':>8}"]
        for corner, group, arc, count, own_value, model_value, difference in rows:
            lines.append(f"{corner:6} {group:16} {arc:20} {count:5d} {own_value:8.3f} {model_value:8.3f} "
                         f"{difference:8.4f}")
    for problem in comparison_problems:
        lines.append(f"FAIL  {problem}")
    if spefs and spefs.rows:
        lines += ["", "Parasitics by corner (wire capacitance: the nets' totals times *C_UNIT)",
                  f"{'corner':6} {'nets':>7} {'C_UNIT pF':>9} {'total pF':>9} {'to typ':>7} {'factor':>6}  rules"]
        typ = {row[0]: row[3] for row in spefs.rows}.get("typ")
        for corner, nets, unit, total, factor, rules in spefs.rows:
            ratio = f"{total / typ:7.4f}" if typ else f"{'?':>7}"
            stated = f"{factor:6.3g}" if factor is not None else f"{'?':>6}"
            lines.append(f"{corner:6} {nets:7d} {unit:9.4g} {total:9.2f} {ratio} {stated}  {rules}")
    failures = sum(bool(session.problems) for session in sessions) + len(comparison_problems)
    lines += ["", f"{'ok  ' if not failures else 'FAIL'}  {len(sessions)} read-back checks, {failures} failures"]
    with open(os.path.join(args.work, "readback.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
