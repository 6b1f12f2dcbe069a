#!/usr/bin/env python3

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 8
TOP = "albacore_iqc"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PERIOD_NS = 40.0
# A swap of two flip-flops escapes one snapshot of the chains with odds of one half, so the
# order is read in each of the last SNAPSHOTS cycles.
SNAPSHOTS = 32


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# MODELS AND NETLISTS
def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{kit}/sg13g2_sram/verilog/{SRAM}.v"]
    missing = [model for model in models if not os.path.isfile(model)]
    if missing:
        fail(f"no kit model {missing[0]}")
    return ["+define+FUNCTIONAL", *models]


def layout_netlist(def_path, target):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    sram = os.environ.get("SRAM_DIR") or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram")
    if not os.path.isfile(def_path):
        fail(f"no layout {def_path}")
    script = "\n".join([
        f"read_lef {platform}/lef/sg13g2_tech.lef",
        f"read_lef {platform}/lef/sg13g2_stdcell.lef",
        f"read_lef {sram}/lef/{SRAM}.lef",
        f"read_def {def_path}",
        f"write_verilog -remove_cells {{sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}} {target}",
    ])
    with open(target + ".log", "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "/dev/stdin"], input=script, text=True,
                                    stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start openroad: {error}")
    if result.returncode != 0:
        fail(f"no netlist written from {def_path} (log in {target}.log)")
    netlist_masters(target)
    return target


# SIMULATION
# The command comes from the make include of the tools, with {top} and {files} in it.
def simulate(simulator, top, entries, work, name, seconds=1800):
    files = os.path.join(work, f"{name}.f")
    log = os.path.join(work, f"{name}.log")
    with open(files, "w") as handle:
        handle.write("\n".join(entries) + "\n")
    command = [word.format(top=top, files=files) for word in shlex.split(simulator)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{name}: the simulation did not run to its end: {error}")
    with open(log) as handle:
        return result.returncode, handle.read().splitlines(), log


# CHAINS
def read_chains(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read the chain file: {error}")
    chains = {}
    for fields in lines:
        if len(fields) < 3 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"{path}: a line does not read 'chain INDEX LENGTH FLOPS...'")
        index, length = int(fields[1]), int(fields[2])
        # Names are Tcl list items, braced and with escaped brackets
        members = [name.strip("{}").replace("\\", "") for name in fields[3:]]
        if len(members) != length:
            fail(f"{path}: chain {index} gives length {length} and names {len(members)} flip-flops")
        chains[index] = members
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# Verilog forbids a name that is both an instance and a net, and some simulators accept it
def netlist_masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    masters = {name.lstrip("\\"): master for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)}
    # A spare flip-flop's clock comes from a tie cell, so it stands outside the chains
    ties = set(re.findall(r"^\s*sg13g2_tie(?:lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(([^)\s]+)\s*\)", text, re.M))
    for master, name, pins in re.findall(r"^\s*(sg13g2_sdfrbpq?_\d+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        clock = re.search(r"\.CLK\(([^)\s]+)\s*\)", pins)
        if clock is None or clock.group(1) in ties:
            masters[name.lstrip("\\")] = "spare " + master
    nets = {name.lstrip("\\") for name in re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)}
    clashes = sorted(nets & masters.keys())
    if clashes:
        fail(f"{path} names {len(clashes)} instances and nets alike, for example {', '.join(clashes[:3])}")
    return masters


# TESTBENCH
# Chain c shifts a pseudo-random sequence of its own, so a crossed, shortened or lengthened
# chain cannot match by chance.
def write_bench(path, chains, cycles, seed):
    rng = random.Random(seed)
    longest = max(len(members) for members in chains.values())
    lengths = ", ".join(str(len(chains[index])) for index in range(CHAINS))
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        "",
        "  logic clk = 1'b1;",
        "  logic [7:0] scan_in = '0;",
        "  logic [7:0] scan_out;",
        "  bit [CYCLES-1:0] pattern [CHAINS];",
        "  int errors = 0;",
        "  int cycle;",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        f"  {TOP} dut (",
        "    .clk (clk), .rst_n (1'b1), .scan_en (1'b1), .test_mode (1'b1),",
        "    .scan_in (scan_in), .scan_out (scan_out),",
        "    .dc_valid (1'b0), .dc_sop (1'b0), .dc_cfg (1'b0), .dc_data (48'd0),",
        "    .dc_rsp_valid (), .dc_rsp_last (), .dc_rsp_data (), .dc_ready (),",
        "    .ph_valid (), .ph_phase0 (), .ph_phase1 (), .ph_amp0 (), .ph_amp1 ()",
        "  );",
        "",
        "  // Flip-flop j of a chain is bit j, and after n edges holds the bit driven n - 1 - j cycles ago",
        f"  logic [{longest - 1}:0] chain_q [CHAINS];",
    ]
    for index in range(CHAINS):
        members = ", ".join(f"dut.\\{name} .Q" for name in reversed(chains[index]))
        lines.append(f"  assign chain_q[{index}] = {longest}'({{{members}}});")
    lines += [
        "",
        "  task automatic check_order();",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      for (int position = 0; position < LENGTH[chain]; position++)",
        "        if (chain_q[chain][position] !== pattern[chain][cycle - 1 - position]) begin",
        "          errors++;",
        "          if (errors <= 20)",
        "            $display(\"MISMATCH chain %0d flip-flop %0d holds %b in cycle %0d\", chain, position,",
        "                     chain_q[chain][position], cycle);",
        "        end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for index in range(CHAINS):
        bits = "".join(str(rng.getrandbits(1)) for _ in range(cycles))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
    lines += [
        "",
        "    // SHIFT",
        "    for (cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        f"      if (cycle >= CYCLES - {SNAPSHOTS}) check_order();",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) begin",
        "          errors++;",
        "          if (errors <= 20)",
        "            $display(\"MISMATCH chain %0d cycle %0d scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                     pattern[chain][cycle - LENGTH[chain]]);",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "",
        "    if (errors == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL: %0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="layout whose netlist is simulated")
    source.add_argument("--netlist", help="netlist written from the layout")
    parser.add_argument("--chains", required=True, help="chain order written by the flow")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in place of the top and file list")
    parser.add_argument("--work", required=True, help="folder for the bench and logs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    netlist = args.netlist or layout_netlist(args.def_path, os.path.join(args.work, "netlist.v"))
    masters = netlist_masters(netlist)

    # CHAIN MEMBERS
    faults = []
    for index in range(CHAINS):
        for name in chains[index]:
            if not SCAN_FLOP.match(masters.get(name, "")):
                faults.append(f"chain {index}: {name} is {masters.get(name, 'not in the netlist')}")
    listed = sum(len(members) for members in chains.values())
    flops = sum(1 for master in masters.values() if SCAN_FLOP.match(master))
    if listed != flops:
        faults.append(f"the chains list {listed} flip-flops and the netlist has {flops} scan flip-flops")
    if faults:
        print("\n".join(faults[:20]))
        fail(f"{len(faults)} faults in the chain file against the netlist")

    # SHIFT
    cycles = 2 * max(len(members) for members in chains.values()) + SNAPSHOTS
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, chains, cycles, args.seed)
    code, lines, log = simulate(args.simulator, "scan_shift_tb", [*kit_models(), netlist, bench], args.work, "scan_shift")
    for line in lines:
        if line.startswith(("MISMATCH", "SCAN")):
            print(f"      {line}")

    # VERDICT
    if code != 0 or "SCAN PASS" not in lines:
        fail(f"scan shift through {CHAINS} chains (exit code {code}, log in {log})")
    for index in range(CHAINS):
        length = len(chains[index])
        print(f"ok    chain {index}: {length} flip-flops in the listed order, {cycles - length} bits out of scan_out")
    print(f"scan shift passed at {1000 / PERIOD_NS:.0f} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
