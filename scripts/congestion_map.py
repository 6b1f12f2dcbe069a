#!/usr/bin/env python3
"""Draw the global router's overflow over the floorplan as a PNG."""
import argparse
import re
import struct
import sys
import zlib

BOX = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = "
                 r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
MACRO = re.compile(r"^\s*- \S+ (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_macros(def_text, sizes, dbu):
    boxes = []
    for line in def_text.splitlines():
        match = MACRO.match(line)
        if not match or match.group(1) not in sizes:
            continue
        width, height = sizes[match.group(1)]
        if match.group(4) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x = int(match.group(2)) / dbu
        y = int(match.group(3)) / dbu
        boxes.append((x, y, x + width, y + height))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(value, top):
    # dark blue for no overflow, through yellow to red at the scale's top
    if value <= 0:
        return (24, 28, 60)
    level = min(1.0, value / top)
    if level < 0.5:
        return (int(255 * level * 2), int(200 + 55 * level * 2), 0)
    return (255, int(255 * (1.0 - (level - 0.5) * 2)), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=40.0, help="overflow tracks at full red")
    args = parser.parse_args()

    report = open(args.report).read()
    boxes = BOX.findall(report)
    if "violation type" in report and not boxes:
        sys.exit("FAIL  no overflow box could be read from the report")

    def_text = open(args.def_file).read()
    die = DIE.search(def_text)
    units = UNITS.search(def_text)
    if not die or not units:
        sys.exit("FAIL  the DEF has no DIEAREA or UNITS")
    dbu = int(units.group(1))
    die_x1 = int(die.group(3)) / dbu
    die_y1 = int(die.group(4)) / dbu

    lef = open(args.macro_lef).read()
    sizes = {name: (float(w), float(h)) for name, w, h in
             re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)}
    macros = read_macros(def_text, sizes, dbu)

    columns = int(die_x1 / args.bin) + 1
    rows = int(die_y1 / args.bin) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    total = 0
    for _, _, over, x0, y0, x1, y1 in boxes:
        column = min(columns - 1, int((float(x0) + float(x1)) / 2 / args.bin))
        row = min(rows - 1, int((float(y0) + float(y1)) / 2 / args.bin))
        grid[row][column] += int(over)
        total += int(over)

    scale = 6
    width = columns * scale
    height = rows * scale
    pixels = []
    for pixel_row in range(height):
        row = rows - 1 - pixel_row // scale
        y = (row + 0.5) * args.bin
        line = []
        for pixel_column in range(width):
            column = pixel_column // scale
            x = (column + 0.5) * args.bin
            value = grid[row][column]
            if value <= 0 and any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in macros):
                line.extend((90, 150, 90))
            else:
                line.extend(colour(value, args.scale))
        pixels.append(line)
    write_png(args.out, width, height, pixels)
    print(f"{args.title or args.report}: {len(boxes)} congested gcell edges, {total} tracks of overflow, "
          f"picture {args.out}")


if __name__ == "__main__":
    main()
