#!/usr/bin/env python3
"""Picture of the cells that a change of all layers added, over the macros.

usage: eco_cells_map.py FINAL.def START_CELLS.txt OUT.png

Macros are grey, start cells a faint dot each, and each new cell a dot in
the colour of its part: window units of the lanes (red), DEAD_COUNT units
of the groups (blue), the DEAD_TIME unit of the register file (green), new
clock leaf and trunk buffers (black) and the buffers and diodes of repair
(orange).
"""
import re
import struct
import sys
import zlib

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
FILL = re.compile(r"^sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_")
SCALE = 4.0  # um per pixel
COLOURS = {"lane": (220, 30, 30), "group": (30, 60, 220), "regfile": (20, 160, 40),
           "clock": (0, 0, 0), "repair": (240, 140, 0)}


def part_of(name):
    if name.startswith("eco_clock_"):
        return "clock"
    if re.match(r"lanes\[\d+\]\.u_lane\.windows", name):
        return "lane"
    if re.match(r"groups\[\d\]\.u_group\.", name):
        return "group"
    if name.startswith("u_regfile."):
        return "regfile"
    return "repair"


def main():
    def_path, start_path, out_path = sys.argv[1:4]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width = int(die[2] / SCALE) + 1
    height = int(die[3] / SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def paint(x, y, colour, size=1):
        column, row = int(x / SCALE), height - 1 - int(y / SCALE)
        for dy in range(size):
            for dx in range(size):
                r, c = row - dy, column + dx
                if 0 <= r < height and 0 <= c < width:
                    pixels[r][3 * c:3 * c + 3] = colour

    start = set(open(start_path).read().split())
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    counts = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        plain = name.replace("\\", "")
        if master in MACROS:
            tall = orient in ("E", "W", "FE", "FW")
            size_x, size_y = (416.54, 683.1) if tall else (683.1, 416.54)
            for py in range(int(y / SCALE), int((y + size_y) / SCALE)):
                for px in range(int(x / SCALE), int((x + size_x) / SCALE)):
                    paint(px * SCALE, py * SCALE, (200, 200, 200))
            continue
        if FILL.match(master):
            continue
        if plain in start:
            paint(x, y, (232, 232, 232))
            continue
        part = part_of(plain)
        counts[part] = counts.get(part, 0) + 1
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.groups()
        plain = name.replace("\\", "")
        if master in MACROS or FILL.match(master) or plain in start:
            continue
        paint(int(x) / units, int(y) / units, COLOURS[part_of(plain)], 2)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(out_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print("eco cells map: " + ", ".join(f"{part} {count}" for part, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
