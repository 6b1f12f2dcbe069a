#!/usr/bin/env python3

import argparse
import re
import sys

TOP = "albacore_iqc"
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0015  # um, half a database unit and rounding


# Side of the die that each port's name calls for
def port_side(name):
    if name.startswith("dc_"):
        return "west"
    if name.startswith("ph_"):
        return "east"
    return "south"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'}  {text}")
        self.failures += not passed


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


# AREA OF A UNION OF RECTANGLES
def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def covers(cover, rects):
    return union_area(cover + rects) <= union_area(cover) + TOLERANCE


# ABSTRACT
def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and section is None:
                macro["class"] = words[1]
            elif key == "FOREIGN":
                macro["foreign"] = (words[1], *map(float, words[2:4]))
            elif key == "ORIGIN":
                macro["origin"] = tuple(map(float, words[1:3]))
            elif key == "SYMMETRY":
                macro["symmetry"] = set(words[1:])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(map(float, words[1:5]))
                if section == "pin":
                    pin["shapes"].append((layer, rounded(rect)))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
            elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


# LAYOUT
# The die, the ports and the supply straps; cells and signal nets are skipped.
def read_def(path):
    layout = {"pins": {}, "straps": {}}
    units = 1000.0
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            elif words[0] == "NETS":
                break
            if section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    pin = parse_pin(statement, units)
                    layout["pins"][pin["name"]] = pin
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+(TopMetal[12])\s+(\d+)\s+\+ SHAPE STRIPE "
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    layer, width = match.group(1), float(match.group(2)) / units
                    x1, y1 = float(match.group(3)) / units, float(match.group(4)) / units
                    x2 = x1 if match.group(5) == "*" else float(match.group(5)) / units
                    y2 = y1 if match.group(6) == "*" else float(match.group(6)) / units
                    if x1 == x2:
                        rect = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                    else:
                        rect = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                    layout["straps"].setdefault((net, layer), []).append(rect)
    if "die" not in layout or not layout["pins"]:
        sys.exit(f"FAIL  {path} has no DIEAREA or no PINS")
    return layout


# Orientations of a pin's shapes about its location
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def parse_pin(text, units):
    pin = {"name": text.split()[1], "shapes": []}
    match = re.search(r"\+ DIRECTION (\S+)", text)
    pin["direction"] = match.group(1) if match else None
    match = re.search(r"\+ USE (\S+)", text)
    pin["use"] = match.group(1) if match else "SIGNAL"
    ports = re.split(r"\+ PORT", text)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not place:
            continue
        x0, y0 = int(place.group(1)), int(place.group(2))
        turn = TRANSFORMS[place.group(3)]
        for layer, *corners in re.findall(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                          port):
            a = turn(int(corners[0]), int(corners[1]))
            b = turn(int(corners[2]), int(corners[3]))
            rect = ((x0 + min(a[0], b[0])) / units, (y0 + min(a[1], b[1])) / units,
                    (x0 + max(a[0], b[0])) / units, (y0 + max(a[1], b[1])) / units)
            pin["shapes"].append((layer, rounded(rect)))
    return pin


def touched_sides(rect, die):
    sides = []
    if abs(rect[0] - die[0]) < TOLERANCE:
        sides.append("west")
    if abs(rect[2] - die[2]) < TOLERANCE:
        sides.append("east")
    if abs(rect[1] - die[1]) < TOLERANCE:
        sides.append("south")
    if abs(rect[3] - die[3]) < TOLERANCE:
        sides.append("north")
    return sides


def main():
    parser = argparse.ArgumentParser(description="Holds the abstract to the finished layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    macro = read_lef(args.lef)
    layout = read_def(args.layout)
    report = Report()
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    report.check(macro.get("name") == TOP and macro.get("class") == "BLOCK",
                 f"macro {macro.get('name')}, class {macro.get('class')}")
    report.check(macro.get("size") == (round(width, 3), round(height, 3)),
                 f"size {macro.get('size')} against the die's {width:.3f} x {height:.3f} um")
    origin = macro.get("origin", (0.0, 0.0))
    foreign = macro.get("foreign", (None, None, None))
    report.check(origin == (-die[0], -die[1]) and foreign[0] == TOP and foreign[1:] == (0.0, 0.0),
                 f"origin {origin} and foreign origin {foreign[1:]} with the die's lower left corner at "
                 f"{die[0]:.3f} {die[1]:.3f}")

    report.check(macro.get("symmetry") == {"X", "Y"}, f"symmetry {sorted(macro.get('symmetry', []))}: mirrored "
                 f"about either axis, never turned")

    # SIGNAL PINS
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(layout["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(layout["pins"]))
    report.check(not missing and not extra, f"{len(macro['pins'])} pins in the abstract, {len(layout['pins'])} in the "
                 f"layout; missing {missing[:5]}, extra {extra[:5]}")
    moved = []
    off_edge = []
    layers = {}
    for name, pin in signals.items():
        lef_pin = macro["pins"].get(name)
        if not lef_pin:
            continue
        if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]) or lef_pin.get("direction") != pin["direction"]:
            moved.append(name)
        for layer, rect in lef_pin["shapes"]:
            layers.setdefault((port_side(name), layer), 0)
            layers[(port_side(name), layer)] += 1
            if port_side(name) not in touched_sides(rect, die) or layer not in SIGNAL_LAYERS:
                off_edge.append(f"{name} on {layer} at {rect}")
    report.check(not moved, f"{len(signals)} signal pins with the layout's layer, position and direction; "
                 f"differ: {moved[:5]}")
    report.check(not off_edge, f"every signal pin on its own edge and a signal layer; off: {off_edge[:3]}")
    for (side, layer), count in sorted(layers.items()):
        print(f"      {count} pins on the {side} edge on {layer}")

    # SUPPLY PINS
    for net, use in SUPPLIES.items():
        lef_pin = macro["pins"].get(net, {"shapes": [], "use": None})
        straps = layout["straps"].get((net, "TopMetal2"), [])
        shapes = [rect for layer, rect in lef_pin["shapes"] if layer == "TopMetal2"]
        ends = 0
        for strap in straps:
            west = (die[0], strap[1], die[0] + TOLERANCE, strap[3])
            east = (die[2] - TOLERANCE, strap[1], die[2], strap[3])
            ends += covers(shapes, [west]) + covers(shapes, [east])
        report.check(lef_pin.get("use") == use and straps and ends == 2 * len(straps) and covers(shapes, straps),
                     f"{net}: {len(straps)} TopMetal2 straps, {ends} strap ends at the west and east edges in the "
                     f"pin, use {lef_pin.get('use')}")

    # OBSTRUCTIONS
    die_rect = [die]
    for layer in CLOSED_LAYERS:
        report.check(covers(macro["obs"].get(layer, []), die_rect), f"{layer} closed over the whole block")
    straps = [rect for (net, layer), rects in layout["straps"].items() if layer == "TopMetal1" for rect in rects]
    blocked = macro["obs"].get("TopMetal1", [])
    strap_area = union_area(straps)
    blocked_area = union_area(blocked)
    report.check(straps and covers(blocked, straps) and blocked_area <= strap_area * 1.001 + TOLERANCE,
                 f"TopMetal1 closed at its {len(straps)} straps only, {100 * (1 - blocked_area / (width * height)):.1f}% "
                 f"of the block free")
    pin_area = union_area([rect for net in SUPPLIES for layer, rect in macro["pins"].get(net, {"shapes": []})["shapes"]
                           if layer == "TopMetal2"])
    report.check(not macro["obs"].get("TopMetal2"),
                 f"TopMetal2 taken by the supply pins alone, {100 * (1 - pin_area / (width * height)):.1f}% of the "
                 f"block free")

    passed = report.failures == 0
    print(f"{'ok  ' if passed else 'FAIL'}  abstract {args.lef} against {args.layout}: {report.failures} failures")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
