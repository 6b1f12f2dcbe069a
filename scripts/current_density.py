#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0      # um, spatial index
TOLERANCE = 0.005  # um, node on a shape edge
# The solver puts the nodes of the upper layers on a grid of its own, which leaves some via
# nodes up to 4 um outside the via. A node is given to the nearest via of its two layers,
# looked for within the first reach and then the second.
VIA_REACHES = (1.0, 5.0)    # um
# The current fed at each side is summed across a line this far inside the west and east die edges, just past
# the solver's 10 um source pins, which only the TopMetal2 straps cross. It must add up to the rail's current.
FEED_LINE = 12.0            # um
FEED_TOLERANCE = 0.01


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# TECHNOLOGY
# Routing layers give mA per um of width, cut layers mA per cut.
def read_technology(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    layers, limits = [], {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        if "DCCURRENTDENSITY" in body:
            value = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
            if not value:
                fail(f"{path}: the DCCURRENTDENSITY of {name} is not a single average value")
            limits[name] = float(value.group(1))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        shapes = defaultdict(list)
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
            for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes[layer].append(tuple(float(value) for value in box))
        vias[name] = shapes
    return layers, limits, vias


def read_cells(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                        pins[pin].append((layer, tuple(float(value) for value in box)))
            if size and pins:
                cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def place(box, x, y, orient, width, height):
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "W":
        corners = (height - y2, x1, height - y1, x2)
    elif orient == "E":
        corners = (y1, width - x2, y2, width - x1)
    else:
        fail(f"macro orientation {orient} is not handled")
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


# LAYOUT
class Shapes:
    """Rectangles by layer in a coarse grid."""

    def __init__(self):
        self.grid = defaultdict(list)

    def add(self, layer, box, item):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.grid[(layer, i, j)].append((box, item))

    def at(self, layer, x, y):
        return [(box, item) for box, item in self.grid.get((layer, int(x // BUCKET), int(y // BUCKET)), [])
                if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]

    def near(self, layer, x, y, reach):
        """Items within reach of the point, with their distance."""
        found = {}
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for box, item in self.grid.get((layer, i, j), []):
                    distance = max(box[0] - x, x - box[2], 0) ** 2 + max(box[1] - y, y - box[3], 0) ** 2
                    if distance <= reach ** 2 and distance < found.get(item, reach ** 2 + 1):
                        found[item] = distance
        return found


def read_layout(path, cells, layers, lef_vias):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    dbu = float(units.group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        fail(f"{path} has no rectangular DIEAREA")
    feed_lines = {"west": int(die.group(1)) / dbu + FEED_LINE, "east": int(die.group(3)) / dbu - FEED_LINE}

    # via name -> (cuts, bottom layer, top layer, {layer: [boxes around the origin]})
    vias = {}
    for name, shapes in lef_vias.items():
        metals = [layer for layer, kind in layers if kind == "ROUTING" and layer in shapes]
        cuts = sum(len(shapes[layer]) for layer, kind in layers if kind == "CUT" and layer in shapes)
        if len(metals) == 2:
            vias[name] = (cuts, metals[0], metals[1], dict(shapes))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1) if section else "", re.S):
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", body)
        if not rule or re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
            fail(f"{path}: via {name} is not in the form this check reads")
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = \
            (int(value) if value.isdigit() else value for value in rule.groups()[:11])
        rows, columns = int(rule.group(12) or 1), int(rule.group(13) or 1)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2 / dbu
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2 / dbu
        vias[name] = (rows * columns, bottom, top, {
            bottom: [(-half_x - bottom_x / dbu, -half_y - bottom_y / dbu, half_x + bottom_x / dbu, half_y + bottom_y / dbu)],
            top: [(-half_x - top_x / dbu, -half_y - top_y / dbu, half_x + top_x / dbu, half_y + top_y / dbu)],
            cut: []})

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    placed_cells = re.findall(r"-\s+\S+\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              components.group(1) if components else "")

    nets = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path} has no SPECIALNETS")
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(1), re.M | re.S):
        if not re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        wires, placed_vias = Shapes(), []
        for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", body)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", statement)
            if not head:
                continue
            layer, width = head.group(1), int(head.group(2)) / dbu
            if re.search(r"\bDO\b", statement):
                fail(f"{path}: via arrays (DO ... BY) in {name} are not read")
            points, last = [], None
            for x, y, via in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)\s*([A-Za-z_]\S*)?", statement):
                x = last[0] if x == "*" else int(x) / dbu
                y = last[1] if y == "*" else int(y) / dbu
                last = (x, y)
                if via and via in vias:
                    placed_vias.append((via, x, y))
                elif via:
                    fail(f"{path}: {name} uses via {via}, which neither the DEF nor the LEF defines")
                else:
                    points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                wires.add(layer, box, width)
            for x1, y1, x2, y2 in re.findall(r"\+ RECT \S+ \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                box = tuple(int(value) / dbu for value in (x1, y1, x2, y2))
                wires.add(layer, box, min(box[2] - box[0], box[3] - box[1]))
        nets[name] = {"wires": wires, "vias": placed_vias}

    # The supply pins of cells and macros are part of the grid
    pin_net = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(1), re.M | re.S):
        for pin in re.findall(r"\(\s*\*\s+(\S+)\s*\)", body):
            pin_net[pin] = name
    for master, x, y, orient in placed_cells:
        if master not in cells:
            continue
        width, height, pins = cells[master]
        for pin, shapes in pins.items():
            net = pin_net.get(pin)
            if net not in nets:
                continue
            for layer, box in shapes:
                placed = place(box, int(x) / dbu, int(y) / dbu, orient, width, height)
                nets[net]["wires"].add(layer, placed, min(placed[2] - placed[0], placed[3] - placed[1]))
    return nets, vias, feed_lines


# RUN'S LAYOUT
# The currents belong to the DEF that the run read, which its report lists with its sum
def run_layout(report_path, def_path):
    try:
        inputs = json.loads(read_text(report_path))["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} lists no inputs: {error}")
    layouts = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    if len(layouts) != 1:
        fail(f"{report_path} lists {len(layouts)} DEF inputs, not one")
    run_path, digest = next(iter(layouts.items()))
    def_path = def_path or run_path
    try:
        with open(def_path, "rb") as handle:
            actual = hashlib.file_digest(handle, "sha256").hexdigest()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    if actual != digest:
        fail(f"{def_path} has sum {actual[:12]}..., but the run read {run_path} with sum {digest[:12]}...")
    return def_path


# RAILS
# Each rail carries the whole power at the supply voltage. The report gives that voltage only as the worst drop
# in mV over the same drop in percent.
def read_rails(path, nets):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        power, drop_mv, drop_pct = (float(figures[key]) for key in ("power_mw", "ir_drop_mv", "ir_drop_pct"))
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} gives no power and drop: {error}")
    if drop_pct <= 0:
        fail(f"{path} gives no drop")
    supply = drop_mv / drop_pct * 100.0
    rails = {}
    for net in nets:
        drop = re.match(r"([\d.]+) %", items.get(f"drop/{net}", ""))
        if not drop:
            fail(f"{path} gives no drop for {net}")
        percent = float(drop.group(1))
        rails[net] = (power / supply * 1000.0, percent, percent * supply / 100.0)
    return rails


# CHECK OF ONE NET
def check_net(net, path, layout, vias, layers, limits, feed_lines):
    order = {name: index for index, (name, _) in enumerate(layers)}
    cut_between = {}
    for index, (name, kind) in enumerate(layers[1:-1], start=1):
        if kind == "CUT" and layers[index - 1][1] == "ROUTING" and layers[index + 1][1] == "ROUTING":
            cut_between[(layers[index - 1][0], layers[index + 1][0])] = name

    placed = Shapes()
    for via, x, y in layout["vias"]:
        cuts, bottom, top, shapes = vias[via]
        for layer in (bottom, top):
            for box in shapes[layer]:
                placed.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), (via, x, y, cuts, bottom, top))

    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {missing[0]}")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no segment")

    worst = {}
    feed = {side: 0.0 for side in feed_lines}
    via_current = defaultdict(float)
    unmatched = []
    for row in rows:
        try:
            current = abs(float(row["Current"])) * 1e3
            nodes = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                     (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
        except (TypeError, ValueError):
            fail(f"{path}: a row is not numeric: {row}")
        nodes.sort(key=lambda node: order.get(node[0], -1))
        (low, x0, y0), (high, x1, y1) = nodes
        for side, line in feed_lines.items():
            if min(x0, x1) < line < max(x0, x1):
                feed[side] += current
        if low not in order or high not in order:
            fail(f"{path}: layer {low if low not in order else high} is not in the technology LEF")

        if low == high:
            # A wire segment conducts across the shape's width at right angles to it
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            start = {box for box, _ in layout["wires"].at(low, x0, y0)}
            end = {box for box, _ in layout["wires"].at(low, x1, y1)}
            if start & end:
                width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in start & end)
            elif start and end:
                # Across a corner of two shapes (cell pins), the narrower side counts
                width = min(max(min(box[2] - box[0], box[3] - box[1]) for box in shapes) for shapes in (start, end))
            else:
                unmatched.append(row)
                continue
            density, limit = current / width, limits.get(low)
            key = low
        else:
            # A via may be split into several resistors, which are summed
            found = {}
            for reach in VIA_REACHES:
                for layer, x, y in ((high, x1, y1), (low, x0, y0)):
                    for item, distance in placed.near(layer, x, y, reach).items():
                        if item[4:] == (low, high):
                            found[item] = min(distance, found.get(item, distance))
                if found:
                    break
            if not found or (low, high) not in cut_between:
                unmatched.append(row)
                continue
            via, x, y, cuts = min(found, key=found.get)[:4]
            via_current[(low, high, via, x, y, cuts)] += current
            continue
        if limit is None:
            fail(f"the technology LEF gives no current limit for {key}")
        if key not in worst or density > worst[key][0]:
            worst[key] = (density, limit, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {current:.3f} mA over {width:.2f} um")
        if density > limit:
            worst.setdefault(("excess", key), []).append(density)

    for (low, high, via, x, y, cuts), current in via_current.items():
        key = cut_between[(low, high)]
        limit = limits.get(key)
        if limit is None:
            fail(f"the technology LEF gives no current limit for {key}")
        density = current / max(cuts, 1)
        if key not in worst or density > worst[key][0]:
            worst[key] = (density, limit, f"{via} at ({x:.2f}, {y:.2f}), {current:.3f} mA over {cuts} cuts")
        if density > limit:
            worst.setdefault(("excess", key), []).append(density)
    return worst, unmatched, len(rows), feed


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    sram = os.environ.get("SRAM_DIR") or os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram")
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv for every supply net")
    parser.add_argument("--def", dest="def_path",
                        help="the layout that the currents were computed on; by default the one that --report lists")
    parser.add_argument("--tech-lef", default=f"{platform}/lef/sg13g2_tech.lef")
    parser.add_argument("--cell-lef", nargs="*", default=[f"{platform}/lef/sg13g2_stdcell.lef",
                                                          f"{sram}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"])
    parser.add_argument("--report", help="the run's report.json, for the current and drop of each rail")
    args = parser.parse_args()

    if args.report:
        def_path = run_layout(args.report, args.def_path)
    elif args.def_path:
        def_path = args.def_path
    else:
        fail("give --def, or --report of a run whose inputs list its DEF")

    layers, limits, lef_vias = read_technology(args.tech_lef)
    if not limits:
        fail(f"{args.tech_lef} gives no DCCURRENTDENSITY")
    nets, vias, feed_lines = read_layout(def_path, read_cells(args.cell_lef), layers, lef_vias)
    if not nets:
        fail(f"{def_path} has no supply net")

    rails = read_rails(args.report, sorted(nets)) if args.report else None

    failures = 0
    worst_ratio = {}
    feeds = {}
    for net in sorted(nets):
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.isfile(path):
            fail(f"no current file {path} for supply net {net}")
        worst, unmatched, count, feeds[net] = check_net(net, path, nets[net], vias, layers, limits, feed_lines)
        print(f"      {net}: {count} segments and vias in {path}")
        print(f"      {'layer':<10} {'worst':>10} {'limit':>8}  unit     where")
        for layer, _ in layers:
            if layer in worst:
                density, limit, where = worst[layer]
                unit = "mA/cut" if dict(layers)[layer] == "CUT" else "mA/um"
                print(f"      {layer:<10} {density:>10.4f} {limit:>8.2f}  {unit:<8} {where}")
        ratios = [(worst[layer][0] / worst[layer][1], layer) for layer, _ in layers if layer in worst]
        worst_ratio[net] = max(ratios, default=(0.0, "no layer"))
        for layer, _ in layers:
            excess = worst.get(("excess", layer))
            if excess:
                failures += 1
                print(f"FAIL  {net}: {len(excess)} on {layer} over the limit of {worst[layer][1]} (worst {max(excess):.3f})")
        if unmatched:
            failures += 1
            first = unmatched[0]
            print(f"FAIL  {net}: {len(unmatched)} resistors lie on no supply shape or via of the layout, "
                  f"for example {first['Node0 Layer']} ({first['Node0 X location']}, {first['Node0 Y location']}) to "
                  f"{first['Node1 Layer']} ({first['Node1 X location']}, {first['Node1 Y location']})")
        if not unmatched and not any(("excess", layer) in worst for layer, _ in layers):
            print(f"ok    {net}: every segment and via within the technology's DC current limits")
        fed = sum(feeds[net].values())
        if fed <= 0:
            failures += 1
            print(f"FAIL  {net}: no current enters across the west or east die edge")
        elif rails and abs(fed - rails[net][0]) > FEED_TOLERANCE * rails[net][0]:
            failures += 1
            print(f"FAIL  {net}: {fed:.1f} mA enters across the die edges, not the rail's {rails[net][0]:.1f} mA")

    print(f"      {'rail':<6} {'current':>10} {'west':>10} {'east':>10} {'drop':>9} {'drop':>9}  "
          f"worst density over its limit")
    for net in sorted(nets):
        ratio, layer = worst_ratio[net]
        west, east = feeds[net]["west"], feeds[net]["east"]
        if rails:
            current, percent, millivolts = rails[net]
            print(f"      {net:<6} {current:>7.1f} mA {west:>7.1f} mA {east:>7.1f} mA {percent:>7.4f} % {millivolts:>6.3f} mV"
                  f"  {ratio:.3f} on {layer}")
        else:
            print(f"      {net:<6} {'':>10} {west:>7.1f} mA {east:>7.1f} mA {'':>9} {'':>9}  {ratio:.3f} on {layer}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
