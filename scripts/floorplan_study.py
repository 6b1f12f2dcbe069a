#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
OVERFLOW = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = "
                      r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
PIN = re.compile(r"^\s*- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        sys.exit(f"FAIL  {path} has no {name} section")
    return found.group(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# FLOOR
# Regions between the rows of macros that lie flat, the inner rows' gaps (channels, and doors at the core's sides
# or beside a macro stood on end), and the rows
def floor(cells, core):
    macros = [cell for cell in cells.values() if cell["master"] == SRAM]
    if len(macros) != 12:
        sys.exit(f"FAIL  {len(macros)} macros, 12 planned")
    rows = collections.defaultdict(list)
    for macro in macros:
        if not macro["standing"]:
            rows[macro["box"][1]].append(macro["box"])
    bottoms = sorted(rows)
    if len(bottoms) != 4:
        sys.exit(f"FAIL  {len(bottoms)} macro rows, 4 planned")
    s1, s2, n2, n1 = (sorted(rows[bottom]) for bottom in bottoms)
    x0, y0, x1, y1 = core
    regions = {
        "lane 1 region": (x0, s1[0][3], x1, s2[0][1]),
        "middle band": (x0, s2[0][3], x1, n2[0][1]),
        "lane 0 region": (x0, n2[0][3], x1, n1[0][1]),
    }
    gaps = {}
    for label, row in (("row S2", s2), ("row N2", n2)):
        edges = [x0] + [value for box in row for value in (box[0], box[2])] + [x1]
        for index in range(0, len(edges), 2):
            left, right = edges[index], edges[index + 1]
            if right - left > 1.0:
                gaps[f"{label} gap {left:.0f}-{right:.0f}"] = (left, row[0][1], right, row[0][3])
    return regions, gaps, (s2[0][1], s2[0][3]), (n2[0][1], n2[0][3])


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram"))
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report of that layout")
    parser.add_argument("--lef", nargs="+", default=[f"{platform}/lef/sg13g2_stdcell.lef", f"{sram}/lef/{SRAM}.lef"])
    args = parser.parse_args()

    text = read(args.def_path)
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    sizes = lef_sizes(args.lef)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    if not rows:
        sys.exit(f"FAIL  {args.def_path} has no rows")
    core = [min(int(x) for x, _y, _n, _s in rows) / dbu, min(int(y) for _x, y, _n, _s in rows) / dbu,
            max(int(x) + int(n) * int(s) for x, _y, n, s in rows) / dbu,
            max(int(y) for _x, y, _n, _s in rows) / dbu + 3.78]

    cells = {}
    for name, master, x, y, _orient in COMPONENT.findall(section(text, "COMPONENTS", args.def_path)):
        if master not in sizes:
            sys.exit(f"FAIL  no LEF size for {master}")
        width, height = sizes[master]
        if _orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        cells[name] = {"master": master, "box": (x, y, x + width, y + height), "area": width * height,
                       "standing": _orient in ("W", "E", "FW", "FE")}
    pins = {name: (int(x) / dbu, int(y) / dbu) for name, x, y in PIN.findall(section(text, "PINS", args.def_path))}
    regions, gaps, s2, n2 = floor(cells, core)

    # DENSITY BY REGION
    # Cell area over the region's rows, fill and tie cells left out
    print("density by region (cells over the region's area less the macros' halos of 20 um)")
    area = collections.Counter()
    for cell in cells.values():
        if cell["master"] == SRAM or cell["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x, y = (cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2
        for label, box in list(regions.items()) + list(gaps.items()):
            if inside(x, y, box):
                area[label] += cell["area"]
                break
        else:
            area["elsewhere"] += cell["area"]
    for label, box in regions.items():
        floor_area = (box[2] - box[0]) * (box[3] - box[1] - 40.0)
        print(f"  {label:32s} {area[label] / 1e6:6.3f} mm2 of cells, {100.0 * area[label] / floor_area:5.1f}%")
    print(f"  {'elsewhere':32s} {area['elsewhere'] / 1e6:6.3f} mm2 of cells")

    # WIRES
    # Half-perimeter wire length, and the nets that cross an inner row (a pin below it and one above)
    length, crossing = 0.0, {"row S2": 0, "row N2": 0}
    nets = section(text, "NETS", args.def_path)
    for block in re.split(r"\n\s*- ", "\n" + nets)[1:]:
        points = []
        for instance, pin in CONNECTION.findall(block.split(";")[0]):
            if instance == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif instance in cells:
                box = cells[instance]["box"]
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if len(points) < 2:
            continue
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        length += max(xs) - min(xs) + max(ys) - min(ys)
        for label, (low, high) in (("row S2", s2), ("row N2", n2)):
            if min(ys) < low and max(ys) > high:
                crossing[label] += 1
    print(f"half-perimeter wire length {length / 1e6:.3f} m")
    for label, count in crossing.items():
        print(f"nets crossing {label}: {count}")

    # GLOBAL ROUTE OVERFLOW
    overflow = collections.Counter()
    edges = collections.Counter()
    for capacity, usage, _congestion, x1, y1, x2, y2 in OVERFLOW.findall(read(args.congestion)):
        excess = int(usage) - int(capacity)
        if excess <= 0:
            continue
        x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
        for label, box in list(gaps.items()) + list(regions.items()):
            if inside(x, y, box):
                break
        else:
            label = "over the macro rows"
        overflow[label] += excess
        edges[label] += 1
    print(f"global route overflow {sum(overflow.values())} tracks on {sum(edges.values())} gcell edges")
    for label, tracks in overflow.most_common():
        print(f"  {label:32s} {tracks:6d} tracks on {edges[label]:5d} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
