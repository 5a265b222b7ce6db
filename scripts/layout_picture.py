#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: registers coloured by unit, other cells grey."""

import argparse
import re
import struct
import sys
import zlib

# Unit colours, by the first level of the instance name
UNIT_COLOURS = [
    ("u_capture", (214, 39, 40)),
    ("u_slip", (255, 127, 14)),
    ("u_lane_decode", (188, 189, 34)),
    ("u_fifo_write", (44, 160, 44)),
    ("u_fifo_storage", (31, 119, 180)),
    ("u_fifo_read", (23, 190, 207)),
    ("u_ecc_syndrome", (148, 103, 189)),
    ("u_ecc_correct", (227, 119, 194)),
    ("u_settings", (140, 86, 75)),
    ("u_clock_reset", (0, 0, 0)),
    ("u_pc", (31, 119, 180)),
    ("u_read_port", (214, 39, 40)),
    ("u_pick", (255, 127, 14)),
    ("u_order_queue", (44, 160, 44)),
    ("g_queue", (44, 160, 44)),
    ("g_intake", (148, 103, 189)),
    ("u_tag_pipeline", (23, 190, 207)),
    ("u_status_registers", (140, 86, 75)),
    ("u_config_port", (140, 86, 75)),
    ("g_port", (214, 39, 40)),
]
OTHER_CELL = (200, 200, 200)
MACRO = (90, 90, 90)
FIXED_CELL = (235, 235, 235)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PIN = (0, 0, 0)
HIGHLIGHT = (0, 0, 0)


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        sys.exit("layout_picture: no COMPONENTS section")
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        cells.append((name, master, place.group(1), x, y, width, height))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1)):
            pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
    return [v / units for v in die], cells, pins


def read_sizes(lef_paths):
    sizes = {}
    macro_class = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                macro_class[name] = words[1]
    return sizes, macro_class


def colour_of(name, master, status, macro_class):
    if macro_class.get(master) == "BLOCK":
        return MACRO
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix) and ("DFF" in master or "SDF" in master or "HB" in master or "ICG" in master):
            return colour
    if status == "FIXED":
        return FIXED_CELL
    return OTHER_CELL


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with every master")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    parser.add_argument("--highlight", action="append", default=[],
                        help="name prefix of cells drawn in black, over everything else")
    args = parser.parse_args()

    sizes, macro_class = read_sizes(args.lef)
    die, cells, pins = read_def(args.def_file, sizes)
    if args.window:
        die = list(args.window)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = (args.width - 20) / die_width
    width = args.width
    height = int(die_height * scale) + 20
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        if x1 < die[0] or x0 > die[2] or y1 < die[1] or y0 > die[3]:
            return
        left = max(0, int(10 + (x0 - die[0]) * scale))
        right = min(width, max(left + 1, int(10 + (x1 - die[0]) * scale)))
        top = max(0, int(height - 10 - (y1 - die[1]) * scale))
        bottom = min(height, max(top + 1, int(height - 10 - (y0 - die[1]) * scale)))
        row = bytes(colour) * (right - left)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + len(row)] = row

    # Cells, largest first so that small ones stay visible
    for name, master, status, x, y, cell_width, cell_height in sorted(cells, key=lambda c: -c[5] * c[6]):
        fill(x, y, x + cell_width, y + cell_height, colour_of(name, master, status, macro_class))
    highlighted = 0
    for name, master, status, x, y, cell_width, cell_height in cells:
        if any(name.startswith(prefix) for prefix in args.highlight):
            fill(x, y, x + cell_width, y + cell_height, HIGHLIGHT)
            highlighted += 1
    if args.highlight:
        print(f"layout_picture: {highlighted} cells highlighted")

    # Outline and pins
    line = 1 / scale
    fill(die[0], die[1], die[2], die[1] + line, OUTLINE)
    fill(die[0], die[3] - line, die[2], die[3], OUTLINE)
    fill(die[0], die[1], die[0] + line, die[3], OUTLINE)
    fill(die[2] - line, die[1], die[2], die[3], OUTLINE)
    for x, y in pins:
        if die[0] <= x <= die[2] and die[1] <= y <= die[3]:
            fill(x - line, y - line, x + line, y + line, PIN)

    write_png(args.png_file, width, height, pixels)
    print(f"layout_picture: {len(cells)} cells, {len(pins)} pins, {width} x {height} pixels, {args.png_file}")


if __name__ == "__main__":
    main()
