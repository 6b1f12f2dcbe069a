#!/usr/bin/env python3

import argparse
import io
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tarfile
import time

from scan_shift_sim import kit_models

RELEASE_COMMIT = "87b7324"
RELEASE_SUFFIX = "_r12"
MAIN_SUFFIX = "_main"
WRAPPER = "port_compare_wrapper.sv"
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*(?://.*)?$")
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)
COMPARED = re.compile(r"^COMPARE (\d+) cycles, (\d+) output ports, (\d+) differences$", re.M)


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


# SOURCES
# A folder is taken as it is, anything else as a commit whose rtl/ and design.json are unpacked
def design_sources(source, folder):
    if os.path.isdir(source):
        return source
    result = subprocess.run(["git", "archive", source, "rtl", "design.json"], capture_output=True)
    if result.returncode != 0:
        fail(f"git archive {source}: {result.stderr.decode().strip()}")
    shutil.rmtree(folder, ignore_errors=True)
    with tarfile.open(fileobj=io.BytesIO(result.stdout)) as archive:
        archive.extractall(folder, filter="data")
    return folder


def renamed_copy(source, target, names, suffix):
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    files = []
    for path in design["files"]:
        copy = os.path.join(target, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + suffix, read(os.path.join(source, path))))
        files.append(copy)
    includes = [f"+incdir+{os.path.join(target, folder)}" for folder in design.get("inc") or []]
    return design["top"], includes + files


def declared_names(source):
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    names = set()
    for path in design["files"]:
        names.update(DECLARATION.findall(read(os.path.join(source, path))))
    return names


def top_ports(source, top):
    with open(os.path.join(source, "design.json")) as handle:
        files = json.load(handle)["files"]
    headers = [re.search(rf"^\s*module\s+{top}\b.*?\(\s*$(.*?)^\s*\);", read(os.path.join(source, path)), re.M | re.S)
               for path in files]
    header = next((header for header in headers if header), None)
    if header is None:
        fail(f"no port list of module {top} in {source}")
    ports = []
    for line in header.group(1).splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(3), match.group(1), (match.group(2) or "").replace(" ", "")))
        elif re.search(r"\b(input|output|inout)\b", line.split("//")[0]):
            fail(f"{top} in {source}: cannot read the port line '{line.strip()}'")
    if not ports:
        fail(f"no ports read from module {top} in {source}")
    return ports


# WRAPPER
# The wrapper takes the top's name, so the bench instantiates it unchanged, and passes the mainline's outputs on.
# Each output is compared with release 1.2's at both edges, because the bench samples at the falling one. The
# comparison is !== on the sampled values, so an X or Z bit on one side only is a difference too.
def wrapper_text(top, ports, inject):
    width = max(len(name) for name, _, _ in ports)
    outputs = [(name, bits) for name, direction, bits in ports if direction == "output"]
    lines = ["// Mainline and release 1.2 side by side, compared at every output port in every cycle.", f"module {top} ("]
    lines += [f"  {direction:<6} logic {bits:<7} {name}{',' if index < len(ports) - 1 else ''}"
              for index, (name, direction, bits) in enumerate(ports)]
    # The bench counts the clock's fall from X at time 0 as its first cycle, so the count starts at 1 and
    # steps at the rising edge, which keeps it equal to the bench's cycle at both edges.
    lines += [");", "", "  longint unsigned cycle = 1;", "  int unsigned differences = 0;", ""]
    lines += [f"  logic {bits:<7} main_{name};" for name, bits in outputs]
    lines += [f"  logic {bits:<7} release_{name};" for name, bits in outputs]

    # instances
    for module, prefix, instance in ((top + MAIN_SUFFIX, "main_", "u_main"),
                                     (top + RELEASE_SUFFIX, "release_", "u_release")):
        connections = [f"    .{name:<{width}} ({prefix + name if direction == 'output' else name})"
                       for name, direction, _ in ports]
        lines += ["", f"  {module} {instance} (", ",\n".join(connections), "  );"]

    # outputs to the bench
    lines += ["", "  // MAINLINE TO THE BENCH"]
    for name, bits in outputs:
        flip = ""
        if inject and inject[0] == name:
            flip = f" ^ (cycle == {inject[2]} ? {port_width(bits)}'d{1 << inject[1]} : '0)"
        lines.append(f"  assign {name} = main_{name}{flip};")

    # comparison
    lines += ["", "  // COMPARISON",
              "  task automatic differ(string port, string edge_name, string main_value, string release_value);",
              "    $display(\"MISMATCH %s at cycle %0d, %s edge: mainline %s, release 1.2 %s\", port, cycle, edge_name, "
              "main_value, release_value);",
              "    differences++;",
              "  endtask"]
    for edge_name, edge in (("rising", "posedge"), ("falling", "negedge")):
        lines += ["", f"  always @({edge} clk) begin"]
        for name, bits in outputs:
            size = port_width(bits)
            lines += [f"    if ($sampled({name}) !== $sampled(release_{name}))",
                      f"      differ(\"{name}\", \"{edge_name}\", $sformatf(\"{size}'b%b\", $sampled({name})), "
                      f"$sformatf(\"{size}'b%b\", $sampled(release_{name})));"]
        lines += ["    if (differences != 0) begin",
                  "      $error(\"port comparison failed\");",
                  "      $finish;",
                  "    end"]
        if edge == "posedge":
            lines.append("    cycle <= cycle + 1;")
        lines.append("  end")
    lines += ["", "  final",
              f"    $display(\"COMPARE %0d cycles, {len(outputs)} output ports, %0d differences\", cycle - 1, "
              "differences);", "", "endmodule", ""]
    return "\n".join(lines)


def port_width(bits):
    if not bits:
        return 1
    match = re.fullmatch(r"\[(\d+):(\d+)\]", bits)
    if match is None:
        fail(f"port range {bits} is not numeric")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


# RUNS
def run_name(plusargs):
    values = dict(re.findall(r"\+(\w+)=(\S+)", plusargs))
    return values.get("test", "run") + (f"_{values['seed']}" if "seed" in values else "")


# A time-out fails its own run only, so that the other runs still report
def simulate(simulator, top, entries, work, name, seconds):
    files = os.path.join(work, f"{name}.f")
    log = os.path.join(work, f"{name}.log")
    with open(files, "w") as handle:
        handle.write("\n".join(entries) + "\n")
    command = [word.format(top=top, files=files) for word in shlex.split(simulator)]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {seconds} s"
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
    return code, read(log).splitlines(), log, time.monotonic() - start


def judge(name, plusargs, inject, code, lines, log, seconds):
    text = "\n".join(lines)
    reasons = []
    if isinstance(code, str):
        reasons.append(code)
    elif code != 0:
        reasons.append(f"exit code {code}")
    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    counts = COMPARED.findall(text)
    if not counts:
        reasons.append("no count of compared cycles")
    elif int(counts[-1][2]) != 0:
        reasons.append(f"differences {counts[-1][2]}")
    elif int(counts[-1][0]) == 0:
        reasons.append("no cycle compared")
    cycles = counts[-1][0] if counts else "-"
    note = ""
    if inject and not reasons:
        if int(cycles) >= inject[2]:
            reasons.append("the injected difference was not seen")
        else:
            note = " (ended before the injected cycle)"
    print(("ok    " if not reasons else "FAIL  ") + f"{name:<13} {plusargs:<22} {cycles:>7} cycles {seconds:6.1f} s"
          + (f" ({', '.join(reasons)}, log in {log})" if reasons else note))
    for line in [line for line in lines if line.startswith(("MISMATCH", "BENCH FAIL", "ERROR")) or ": error:" in line][:6]:
        print(f"      {line}")
    return not reasons


def parse_inject(text, ports):
    match = re.fullmatch(r"(\w+):(\d+):(\d+)", text)
    if match is None:
        fail(f"--inject {text} does not read PORT:BIT:CYCLE")
    name, bit, cycle = match.group(1), int(match.group(2)), int(match.group(3))
    bits = {port: bits for port, direction, bits in ports if direction == "output"}
    if name not in bits or bit >= port_width(bits[name]):
        fail(f"--inject {text}: no output bit {bit} of a port {name}")
    return name, bit, cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {top} and {files} in place of the top and file list")
    parser.add_argument("--work", default="build/compare")
    parser.add_argument("--main", default=".", help="mainline: a folder with rtl/ and design.json, or a commit "
                        "(default: the work tree)")
    parser.add_argument("--release", default=RELEASE_COMMIT, help="release 1.2: a folder with rtl/ and design.json, "
                        "or a commit")
    parser.add_argument("--runs", nargs="+", help="names of the bench runs to make (default: every run of design.json)")
    parser.add_argument("--inject", metavar="PORT:BIT:CYCLE", help="flip this bit of the mainline's output in this "
                        "cycle, which must then fail")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of one run")
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    top = design["top"]
    sources = os.path.join(args.work, "sources")
    shutil.rmtree(sources, ignore_errors=True)

    # RELEASE 1.2, RENAMED
    release = design_sources(args.release, os.path.join(args.work, "release"))
    names = declared_names(release)
    if top not in names:
        fail(f"{release} declares no module {top}")
    bad = sorted(name for name in names if not name.startswith(("iqc_", top)))
    if bad:
        fail(f"{release} declares {bad[0]}, which is neither the top nor an iqc_ unit")
    release_top, release_files = renamed_copy(release, os.path.join(sources, "release"), names, RELEASE_SUFFIX)

    # MAINLINE, TOP RENAMED
    main = design_sources(args.main, os.path.join(args.work, "main"))
    main_top, main_files = renamed_copy(main, os.path.join(sources, "main"), {top}, MAIN_SUFFIX)
    if release_top != top or main_top != top:
        fail(f"tops differ: mainline {main_top}, release 1.2 {release_top}")

    # PORTS AND WRAPPER
    ports = top_ports(main, top)
    release_ports = top_ports(release, top)
    if sorted(ports) != sorted(release_ports):
        fail(f"ports differ: mainline only {sorted(set(ports) - set(release_ports))}, "
             f"release 1.2 only {sorted(set(release_ports) - set(ports))}")
    inject = parse_inject(args.inject, ports) if args.inject else None
    wrapper = os.path.join(sources, WRAPPER)
    with open(wrapper, "w") as handle:
        handle.write(wrapper_text(top, ports, inject))
    outputs = [name for name, direction, _ in ports if direction == "output"]
    print(f"release 1.2 from {args.release}, {len(names)} units renamed; mainline from {args.main}; "
          f"{len(outputs)} output ports compared: {' '.join(outputs)}")
    if inject:
        print(f"injected: bit {inject[1]} of {inject[0]} flipped in cycle {inject[2]}")

    # RUNS
    runs = {run_name(plusargs): plusargs for plusargs in bench["plusargs"]}
    chosen = args.runs or list(runs)
    unknown = [name for name in chosen if name not in runs]
    if unknown:
        fail(f"no bench run {unknown[0]} (runs: {' '.join(runs)})")
    includes = [f"+incdir+{folder}" for folder in bench.get("inc") or []]
    entries = [*includes, *kit_models(), *main_files, *release_files, wrapper, *bench["files"]]
    work = os.path.join(args.work, "runs")
    os.makedirs(work, exist_ok=True)
    failed = 0
    for name in chosen:
        result = simulate(args.simulator, bench["top"], [*entries, *runs[name].split()], work, name, args.seconds)
        failed += not judge(name, runs[name], inject, *result)

    # VERDICT
    left = len(runs) - len(chosen)
    if failed:
        print(f"{failed} of {len(chosen)} runs failed" + (f", {left} runs not made" if left else ""))
        return 1
    print(f"ports equal to release 1.2 in {len(chosen)} runs" + (f", {left} runs not made" if left else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
