#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

# PLAN
# The mainline block's figures; a derivative's come from its own setup file (--block)
DIE = (2952.0, 1860.0)
START_UTILIZATION_PCT = 62.0
# The mainline's outline is fixed since the RTL freeze, at 62.5% then, so later RTL moves its start: with release
# 3.0's RTL (the lane's offsets a stage earlier) it starts at 62.6%. The plan's 62% is held within one point there,
# and a derivative's own figure within half a point.
UTILIZATION_TOLERANCE = 1.0
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# Rows by (lane, bank), with DEF orientations: N is R0 and FS is MX
ROWS = {(0, 0): ("N1", "N"), (0, 1): ("N2", "FS"), (1, 1): ("S2", "N"), (1, 0): ("S1", "FS")}
ROW_ORDER = ["N1", "N2", "S2", "S1"]
COLUMNS = ["coef", "reclo", "rechi"]
CHANNEL = 50.0
LANE_REGION = 130.0
MIDDLE_BAND = 795.2
SIDE_COLUMN = 249.3
CHAINS = 8
TOP_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SOUTH_PORTS = re.compile(r"^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
FIRST_STAGE = re.compile(r"u_reset_sync[./]stage1")
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$")
TM2_WIDE, TM2_SPACE, TM2_RUN = 5.0, 5.0, 50.0

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


# READERS
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")


def section(text, name, path):
    found = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL  {path} has no {name} section")
    return found.group(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        sys.exit(f"FAIL  {path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"path": path, "die": [int(value) / dbu for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"FAIL  {path} has no rows")
    boxes = []
    for x, y, _orient, count_x, _count_y, step_x, _step_y in rows:
        x, y = int(x) / dbu, int(y) / dbu
        boxes.append((x, y, x + int(count_x) * int(step_x) / dbu, y + sizes["row_height"]))
    layout["core"] = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]

    components = {}
    for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if master not in sizes:
            sys.exit(f"FAIL  {path}: no LEF size for {master}")
        width, height = sizes[master]
        if placed and placed.group(4) in ("W", "E", "FW", "FE"):
            width, height = height, width
        location = (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None
        components[name] = {"master": master, "at": location, "orient": placed.group(4) if placed else None,
                            "area": width * height,
                            "box": (location[0], location[1], location[0] + width, location[1] + height) if placed else None}
    layout["components"] = components

    # Rows are cut round the macros, and a derivative's macros stand against the core's edges, so the core is
    # the box of the rows and the macros together
    for component in components.values():
        if component["master"] == SRAM and component["box"]:
            box = component["box"]
            core = layout["core"]
            layout["core"] = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]

    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section(text, "PINS", path), re.M | re.S):
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        pins[name] = {"at": (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu) if placed else None,
                      "layer": layer.group(1) if layer else None}
    layout["pins"] = pins

    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.M | re.S):
        connections = body.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    layout["nets"] = nets

    wires = []
    special = section(text, "SPECIALNETS", path)
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / dbu / 2
        x1, y1, x2, y2 = (int(value) / dbu for value in (x1, y1, x2, y2))
        if y1 == y2:
            wires.append((layer, int(width) / dbu, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
        else:
            wires.append((layer, int(width) / dbu, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
    layout["wires"] = wires
    return layout


def read_settings(path, names):
    text = read_text(path)
    found = {}
    for name in names:
        match = re.search(rf"^\s*set {name} (\S+)\s*$", text, re.M)
        if not match:
            sys.exit(f"FAIL  {path} sets no {name}")
        found[name] = match.group(1)
    return found


# CHECKS
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_area(layout):
    cells = macros = 0.0
    for component in layout["components"].values():
        if component["master"] == SRAM:
            macros += component["area"]
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += component["area"]
    return cells, macros


# DERIVATIVE PLANS
# Release 2.0-C: the die is the chip's slot, the rows span the core, and the plan that PLAN names (or the setup
# file's default) gives the lane regions, the inner rows' channels and the side margins. The band and the start
# utilization follow from them, with release 2.0's standard cells after the scan swap.
INNER_CHANNEL = CHANNEL
LANE_REGION_SETTING = None
DERIVATIVES = {"albacore_iqc_c": {"die": (2500.0, 2000.0), "cells_mm2": 1.514, "macros_mm2": 1.801}}


def derivative_plan(block, setup_path):
    global DIE, START_UTILIZATION_PCT, UTILIZATION_TOLERANCE, LANE_REGION, MIDDLE_BAND, SIDE_COLUMN, INNER_CHANNEL
    global LANE_REGION_SETTING
    global PLAN_STANDING, SOUTH_SHIFT
    if block not in DERIVATIVES:
        sys.exit(f"FAIL  no plan for block {block}")
    text = read_text(setup_path)
    default = re.search(r"^set plan \[setting PLAN (\w+)\]", text, re.M)
    plans = dict(re.findall(r"^\s+(\w) \{(.*)\}\s*$", text, re.M))
    name = os.environ.get("PLAN") or (default.group(1) if default else None)
    if name not in plans:
        sys.exit(f"FAIL  {setup_path} has no plan {name}")
    values = dict(re.findall(r"(\w+) ([\d.]+)", plans[name]))
    for key in ("lane_region", "side_margin", "inner_channel"):
        if key not in values:
            sys.exit(f"FAIL  plan {name} of {setup_path} gives no {key}")
    figures = DERIVATIVES[block]
    DIE = figures["die"]
    LANE_REGION = float(values["lane_region"])
    INNER_CHANNEL = float(values["inner_channel"])
    LANE_REGION_SETTING = {"lane_region": values["lane_region"]}
    PLAN_STANDING = values.get("standing_coef") == "1"
    SOUTH_SHIFT = float(values.get("south_shift", 0.0))
    SIDE_COLUMN = None
    margin = float(values["side_margin"])
    core_x0 = round(margin / 0.48) * 0.48
    core_width = int((DIE[0] - 2 * core_x0) / 0.48) * 0.48
    core_y0 = round(20.0 / 3.78) * 3.78
    core_height = int((DIE[1] - 2 * core_y0) / 3.78) * 3.78
    MIDDLE_BAND = core_height - 4 * 191.34 - 2 * LANE_REGION
    START_UTILIZATION_PCT = round(100.0 * (figures["cells_mm2"] + figures["macros_mm2"]) * 1e6 / (core_width * core_height), 1)
    UTILIZATION_TOLERANCE = 0.5
    print(f"      plan {name} of {block}: lane regions {LANE_REGION} um, band {MIDDLE_BAND:.1f} um, inner channels "
          f"{INNER_CHANNEL} um, core {core_width:.2f} x {core_height:.2f} um, start {START_UTILIZATION_PCT}%")


def check_utilization(start, placed):
    for layout, label in ((start, "starting"), (placed, "placed")):
        x1, y1, x2, y2 = layout["core"]
        cells, macros = cell_area(layout)
        percent = 100.0 * (cells + macros) / ((x2 - x1) * (y2 - y1))
        print(f"      {label} utilization {percent:.1f}% (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2, "
              f"core {(x2 - x1) * (y2 - y1) / 1e6:.3f} mm2)")
        if label == "starting":
            check(abs(percent - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {percent:.1f}% at {START_UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE} points")


# STANDING PLAN
# Release 2.0-C's plan s: rows N1 (lane 0 bank 0: coef, reclo, rechi) and S1 (lane 1 bank 0: rechi, reclo, coef)
# span the core, the inner rows hold the lanes' bank 1 record macros in line with the outer rows, and each bank 1
# coefficient macro stands on end at the band's side (lane 0 west, pins east; lane 1 east, pins west), leaving
# each lane a door into the band. Keys are (lane, role, bank), values the row and the DEF orientation.
STANDING = {
    (0, "coef", 0): ("N1", "N"), (0, "reclo", 0): ("N1", "N"), (0, "rechi", 0): ("N1", "N"),
    (0, "reclo", 1): ("N2", "FS"), (0, "rechi", 1): ("N2", "FS"), (0, "coef", 1): ("west", "W"),
    (1, "rechi", 0): ("S1", "FS"), (1, "reclo", 0): ("S1", "FS"), (1, "coef", 0): ("S1", "FS"),
    (1, "rechi", 1): ("S2", "N"), (1, "reclo", 1): ("S2", "N"), (1, "coef", 1): ("east", "E"),
}
STANDING_ORDER = {"N1": ["coef", "reclo", "rechi"], "N2": ["reclo", "rechi"], "S2": ["rechi", "reclo"],
                  "S1": ["rechi", "reclo", "coef"]}
DOOR_MIN = 400.0
PLAN_STANDING = False
SOUTH_SHIFT = 0.0


def check_standing(layout, settings):
    core = layout["core"]
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    macros = {name: c for name, c in layout["components"].items() if c["master"] == SRAM}
    check(len(macros) == 12, f"{len(macros)} macros of {SRAM}, 12 planned")
    boxes, turned = {}, []
    for name, macro in macros.items():
        match = re.search(r"g_lane\\?\[(\d)\\?\][./]u_lane[./]u_(coef|reclo|rechi)_b(\d)[./]u_macro$", name)
        if not match or macro["at"] is None:
            check(False, f"macro {name} is placed and named by lane, role and bank")
            continue
        key = (int(match.group(1)), match.group(2), int(match.group(3)))
        place, orient = STANDING[key]
        if macro["orient"] != orient:
            turned.append(f"{name} {macro['orient']}")
        boxes[key] = macro["box"]
    check(not turned, "macros face their pins to their lane's logic" + (f": {turned}" if turned else ""))
    if len(boxes) != 12:
        return None

    rows = {}
    for row, roles in STANDING_ORDER.items():
        lane = 0 if row.startswith("N") else 1
        bank = 0 if row.endswith("1") else 1
        rows[row] = [boxes[(lane, role, bank)] for role in roles]
        check(len({box[1] for box in rows[row]}) == 1, f"row {row} macros share one y")
        check(all(west[2] < east[0] for west, east in zip(rows[row], rows[row][1:])),
              f"row {row} runs {', '.join(roles)} from west to east")
        for west, east in zip(rows[row], rows[row][1:]):
            check(near(east[0] - west[2], CHANNEL, 1.0), f"row {row} channel {east[0] - west[2]:.2f} um, {CHANNEL} planned")
    check(near(rows["N1"][0][3], core[3], 0.01), f"row N1 against the north core edge ({rows['N1'][0][3]:.2f})")
    check(near(rows["S1"][0][1], core[1], 0.01), f"row S1 against the south core edge ({rows['S1'][0][1]:.2f})")
    check(all(near(a[0], b[0], 0.01) for a, b in zip(rows["N2"], rows["N1"][1:])), "row N2 in line with row N1's record macros")
    check(all(near(a[0], b[0] + SOUTH_SHIFT, 0.5) for a, b in zip(rows["S2"], rows["S1"][:2])),
          f"row S2 {SOUTH_SHIFT} um east of row S1's record macros")

    west_coef, east_coef = boxes[(0, "coef", 1)], boxes[(1, "coef", 1)]
    check(near(west_coef[3], rows["N2"][0][3], 0.5), f"lane 0's standing coefficient macro ends at row N2's top ({west_coef[3]:.2f})")
    check(near(east_coef[1], rows["S2"][0][1], 0.5), f"lane 1's standing coefficient macro starts at row S2's foot ({east_coef[1]:.2f})")
    west_door = rows["N2"][0][0] - west_coef[2]
    east_door = east_coef[0] - rows["S2"][-1][2]
    check(west_door >= DOOR_MIN, f"lane 0's door {west_door:.0f} um wide, at least {DOOR_MIN:.0f}")
    check(east_door >= DOOR_MIN, f"lane 1's door {east_door:.0f} um wide, at least {DOOR_MIN:.0f}")

    gaps = {"lane 0 region": (rows["N1"][0][1] - rows["N2"][0][3], LANE_REGION),
            "middle band": (rows["N2"][0][1] - rows["S2"][0][3], MIDDLE_BAND),
            "lane 1 region": (rows["S2"][0][1] - rows["S1"][0][3], LANE_REGION)}
    for label, (gap, planned) in gaps.items():
        check(near(gap, planned, 0.05 * planned), f"{label} {gap:.1f} um, about {planned:.1f} planned")

    keepouts = [(f"halo of {key[1]} lane {key[0]} bank {key[2]}", (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))
                for key, b in boxes.items()]
    for row, row_boxes in rows.items():
        for west, east in zip(row_boxes, row_boxes[1:]):
            keepouts.append((f"channel of {row}", (west[2], west[1] - halo_y, east[0], west[3] + halo_y)))
    intruders = defaultdict(int)
    for name, component in layout["components"].items():
        if component["master"] == SRAM or component["box"] is None:
            continue
        for label, box in keepouts:
            if overlaps(component["box"], box):
                intruders[label] += 1
    check(not intruders, "halos and channels free of cells" + (f": {dict(intruders)}" if intruders else ""))
    # The pin check takes row S1's macros by column from west to east
    return {"S1": dict(zip(COLUMNS, rows["S1"]))}


def check_macros(layout, settings):
    check(layout["die"] == [0.0, 0.0, *DIE], f"die {layout['die'][2]} x {layout['die'][3]} um")
    if PLAN_STANDING:
        return check_standing(layout, settings)
    macros = {name: c for name, c in layout["components"].items() if c["master"] == SRAM}
    check(len(macros) == 12, f"{len(macros)} macros of {SRAM}, 12 planned")
    rows, turned = defaultdict(dict), []
    for name, macro in macros.items():
        match = re.search(r"g_lane\\?\[(\d)\\?\][./]u_lane[./]u_(coef|reclo|rechi)_b(\d)[./]u_macro$", name)
        if not match or macro["at"] is None:
            check(False, f"macro {name} is placed and named by lane, role and bank")
            continue
        lane, role, bank = int(match.group(1)), match.group(2), int(match.group(3))
        row, orient = ROWS[(lane, bank)]
        if macro["orient"] != orient:
            turned.append(f"{name} {macro['orient']}")
        rows[row][role] = macro["box"]
    check(not turned, "macros face their pins to their lane's region" + (f": {turned}" if turned else ""))
    if any(len(rows[row]) != 3 for row in ROW_ORDER):
        check(False, "every row holds coef, reclo and rechi")
        return

    core = layout["core"]
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    check(near(rows["N1"]["coef"][3], core[3], 0.01), f"row N1 against the north core edge ({rows['N1']['coef'][3]:.2f})")
    check(near(rows["S1"]["coef"][1], core[1], 0.01), f"row S1 against the south core edge ({rows['S1']['coef'][1]:.2f})")
    for row in ROW_ORDER:
        boxes = [rows[row][role] for role in COLUMNS]
        check(len({box[1] for box in boxes}) == 1, f"row {row} macros share one y")
        channel = INNER_CHANNEL if row in ("N2", "S2") else CHANNEL
        for west, east in zip(boxes, boxes[1:]):
            check(near(east[0] - west[2], channel, 1.0), f"row {row} channel {east[0] - west[2]:.2f} um, {channel} planned")
        west_gap, east_gap = boxes[0][0], layout["die"][2] - boxes[2][2]
        side = (layout["die"][2] - 3 * (boxes[0][2] - boxes[0][0]) - 2 * channel) / 2 if SIDE_COLUMN is None else SIDE_COLUMN
        check(near(west_gap, east_gap, 2.0) and near(west_gap, side, 5.0),
              f"row {row} centred, side columns {west_gap:.1f} and {east_gap:.1f} um")
    gaps = {"lane 0 region": (rows["N1"]["coef"][1] - rows["N2"]["coef"][3], LANE_REGION),
            "middle band": (rows["N2"]["coef"][1] - rows["S2"]["coef"][3], MIDDLE_BAND),
            "lane 1 region": (rows["S2"]["coef"][1] - rows["S1"]["coef"][3], LANE_REGION)}
    for label, (gap, planned) in gaps.items():
        check(near(gap, planned, 0.05 * planned), f"{label} {gap:.1f} um, about {planned} planned")

    keepouts = []
    for row in ROW_ORDER:
        for role in COLUMNS:
            x1, y1, x2, y2 = rows[row][role]
            keepouts.append((f"halo of {row} {role}", (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)))
        for west, east in zip(COLUMNS, COLUMNS[1:]):
            keepouts.append((f"channel {row} {west}-{east}",
                             (rows[row][west][2], rows[row][west][1] - halo_y, rows[row][east][0], rows[row][west][3] + halo_y)))
    intruders = defaultdict(int)
    for name, component in layout["components"].items():
        if component["master"] == SRAM or component["box"] is None:
            continue
        for label, box in keepouts:
            if overlaps(component["box"], box):
                intruders[label] += 1
    check(not intruders, "halos and channels free of cells" + (f": {dict(intruders)}" if intruders else ""))
    return rows


def check_pins(layout, rows):
    x_min, y_min, x_max, y_max = layout["die"]
    south_channels = [(rows["S1"][west][2], rows["S1"][east][0]) for west, east in zip(COLUMNS, COLUMNS[1:])]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        side = min((x - x_min, "west"), (x_max - x, "east"), (y - y_min, "south"), (y_max - y, "north"))[1]
        wanted = "west" if name.startswith("dc_") else "east" if name.startswith("ph_") else "south" if SOUTH_PORTS.match(name) else None
        if side != wanted:
            misplaced.append(f"{name} on the {side} edge")
        elif side == "south" and not any(left <= x <= right for left, right in south_channels):
            misplaced.append(f"{name} outside the row S1 channels")
        if pin["layer"] not in LAYERS:
            misplaced.append(f"{name} on {pin['layer']}")
    check(not misplaced, f"{len(layout['pins'])} pins on their edges" + (f": {misplaced[:10]}" if misplaced else ""))


def check_scan(layout):
    components, nets = layout["components"], layout["nets"]
    plain = [name for name, c in components.items() if re.match(r"^sg13g2_dfrbpq?_\d+$", c["master"])]
    check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} left)")
    scan_flops = {name for name, c in components.items() if re.match(r"^sg13g2_sdfrbpq?_\d+$", c["master"])}

    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    # A spare flip-flop's clock comes from a tie cell, so it stands outside the chains
    def clock_tied(name):
        net = net_of.get((name, "CLK"))
        return net is not None and any(instance != "PIN" and re.match(r"^sg13g2_tie(lo|hi)$", components[instance]["master"])
                                  for instance, _pin in nets.get(net, []) if instance in components)
    spares = {name for name in scan_flops if clock_tied(name)}
    scan_flops -= spares

    def next_stage(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                elif instance in scan_flops and pin == "SCD":
                    found.append((instance, pin))
                elif instance in components and BUFFERS.match(components[instance]["master"]) and pin == "A":
                    output = net_of.get((instance, "X")) or net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found

    lengths, chained = [], set()
    for chain in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            check(False, f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        length, last, net, end = 0, None, start, None
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                end = f"{len(stages)} next stages after {last or 'scan_in'}"
                break
            instance, pin = stages[0]
            if instance == "PIN":
                end = pin
                break
            if instance in chained:
                end = f"a loop at {instance}"
                break
            chained.add(instance)
            length += 1
            last = instance
            net = net_of.get((instance, "Q"))
            if net is None:
                end = f"{instance} has no Q net"
                break
        check(end == f"scan_out[{chain}]", f"chain {chain}: {length} flip-flops from scan_in[{chain}] to {end}")
        check(last is None or not FIRST_STAGE.search(last), f"chain {chain} does not end on the reset synchronizer's first stage")
        lengths.append(length)
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chains balanced, {min(lengths)} to {max(lengths)} flip-flops")
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flip-flops on a chain, and "
          f"{len(spares)} spare flip-flops with tied clocks outside the chains")


def check_layers(setup):
    for name, value in setup.items():
        low, _, high = value.partition("-")
        check(low in LAYERS and high == TOP_LAYER, f"flow routes {name} on {value}, within Metal1 to {TOP_LAYER}")


def check_top_metal2(layout):
    straps = [box for layer, width, box in layout["wires"] if layer == "TopMetal2"]
    check(bool(straps), f"{len(straps)} TopMetal2 straps")
    faults = []
    for index, a in enumerate(straps):
        for b in straps[index + 1:]:
            horizontal = a[3] - a[1] < a[2] - a[0]
            along = (min(a[2], b[2]) - max(a[0], b[0])) if horizontal else (min(a[3], b[3]) - max(a[1], b[1]))
            across = (max(a[1], b[1]) - min(a[3], b[3])) if horizontal else (max(a[0], b[0]) - min(a[2], b[2]))
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > TM2_WIDE
            if wide and along > TM2_RUN and 0 < across < TM2_SPACE:
                faults.append((a, b, across))
    check(not faults, f"TopMetal2 lines over {TM2_WIDE} um wide keep {TM2_SPACE} um beside a run over {TM2_RUN} um (TM2.bR)"
          + (f": {faults[:3]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram"))
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--lef", nargs="+", default=[f"{platform}/lef/sg13g2_stdcell.lef", f"{sram}/lef/{SRAM}.lef"])
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--floorplan-script", default="flow/floorplan.tcl")
    parser.add_argument("--block", default="albacore_iqc", help="albacore_iqc, or a derivative with its own setup file")
    parser.add_argument("--block-setup", help="the derivative's setup file, which holds its plans")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    site = re.search(r"^SITE\s+CoreSite.*?SIZE ([\d.]+) BY ([\d.]+)", read_text(args.lef[0]), re.M | re.S)
    if SRAM not in sizes or not site:
        sys.exit("FAIL  the LEF files lack the SRAM or the site CoreSite")
    sizes["row_height"] = float(site.group(2))

    if args.block != "albacore_iqc":
        derivative_plan(args.block, args.block_setup)
    plan = read_settings(args.floorplan_script, ["die_width", "die_height", "channel", "halo_x", "halo_y"])
    plan.update(LANE_REGION_SETTING or read_settings(args.floorplan_script, ["lane_region"]))
    check((float(plan["die_width"]), float(plan["die_height"])) == DIE, f"flow die {plan['die_width']} x {plan['die_height']} um")
    check(float(plan["channel"]) == CHANNEL and float(plan["lane_region"]) == LANE_REGION,
          f"flow channel {plan['channel']} um and lane region {plan['lane_region']} um")
    check(float(plan["halo_x"]) > 0 and float(plan["halo_y"]) > 0, f"flow halos {plan['halo_x']} and {plan['halo_y']} um")
    check_layers(read_settings(args.setup, ["signal_layers", "clock_layers"]))

    start = read_def(args.floorplan, sizes)
    placed = read_def(args.placed, sizes)
    check_utilization(start, placed)
    rows = check_macros(placed, plan)
    if rows:
        check_pins(placed, rows)
    check_scan(placed)
    check_top_metal2(placed)

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
