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

# 5x7 glyphs, one row a number with the leftmost pixel as bit 4
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8), ":": (0, 12, 12, 0, 12, 12, 0),
    "-": (0, 0, 0, 31, 0, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31), "/": (1, 1, 2, 4, 8, 16, 16),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), ">": (8, 4, 2, 1, 2, 4, 8),
    "+": (0, 4, 4, 31, 4, 4, 0), "=": (0, 0, 31, 0, 31, 0, 0),
}
TEXT_SIZE = 2
WHITE = (255, 255, 255)


def draw_text(pixels, x, y, text, colour=WHITE):
    for character in text.upper():
        for row, bits in enumerate(GLYPHS.get(character, GLYPHS[" "])):
            for column in range(5):
                if bits & (16 >> column):
                    fill(pixels, x + column * TEXT_SIZE, y + row * TEXT_SIZE, TEXT_SIZE, TEXT_SIZE, colour)
        x += 6 * TEXT_SIZE
    return x


def fill(pixels, x, y, width, height, colour):
    for row in range(max(0, y), min(len(pixels), y + height)):
        line = pixels[row]
        for column in range(max(0, x), min(len(line) // 3, x + width)):
            line[3 * column:3 * column + 3] = colour


def read_macros(def_text, sizes, dbu):
    boxes = []
    for line in def_text.splitlines():
        match = MACRO.match(line)
        if not match or match.group(1) not in sizes:
            continue
        width, height = sizes[match.group(1)]
        if match.group(4) in ("W", "E", "FW", "FE"):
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


SRAM = (90, 150, 90)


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

    # Map, with a band above for the title and one below for the scale bar and legend
    scale = 6
    top = 40
    bottom = 70
    width = columns * scale
    height = top + rows * scale + bottom
    pixels = [[0] * (3 * width) for _ in range(height)]
    for map_row in range(rows * scale):
        row = rows - 1 - map_row // scale
        y = (row + 0.5) * args.bin
        line = []
        for pixel_column in range(width):
            column = pixel_column // scale
            x = (column + 0.5) * args.bin
            value = grid[row][column]
            if value <= 0 and any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in macros):
                line.extend(SRAM)
            else:
                line.extend(colour(value, args.scale))
        pixels[top + map_row] = line

    title = f"{args.title + ': ' if args.title else ''}global route overflow, tracks per {args.bin:g} um bin"
    draw_text(pixels, 8, 12, title)

    # Scale bar of 500 um with a tick every 100 um
    left = 8
    base = top + rows * scale + 20
    pixel_per_um = scale / args.bin
    fill(pixels, left, base, round(500 * pixel_per_um), 2, WHITE)
    for tick in range(6):
        fill(pixels, left + round(tick * 100 * pixel_per_um), base - 6, 2, 8, WHITE)
    draw_text(pixels, left + round(500 * pixel_per_um) + 10, base - 6, "500 um")

    # Legend: no overflow, the colour ramp to full scale, and the macros
    x = left + round(500 * pixel_per_um) + 110
    fill(pixels, x, base - 6, 14, 14, colour(0, args.scale))
    x = draw_text(pixels, x + 20, base - 6, "0") + 16
    for step in range(100):
        fill(pixels, x + step, base - 6, 1, 14, colour((step + 1) / 100 * args.scale, args.scale))
    x = draw_text(pixels, x + 106, base - 6, f"{args.scale:g} tracks and more") + 24
    fill(pixels, x, base - 6, 14, 14, SRAM)
    draw_text(pixels, x + 20, base - 6, "SRAM")
    draw_text(pixels, left, base + 18, f"total {total} tracks in {len(boxes)} gcell edges")
    write_png(args.out, width, height, pixels)
    print(f"{args.title or args.report}: {len(boxes)} congested gcell edges, {total} tracks of overflow, "
          f"picture {args.out}")


if __name__ == "__main__":
    main()
