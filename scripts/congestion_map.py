#!/usr/bin/env python3
# usage: congestion_map.py DEF CONGESTION_RPT [PNG]
import collections
import re
import struct
import sys
import zlib

MACRO_SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"- (\S+) (sky130_sram_\w+) .*?(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        name, master, x, y, orient = match.groups()
        size = MACRO_SIZES[master]
        if orient in ("E", "W", "FE", "FW"):
            size = size[::-1]
        macros.append((name.replace("\\", ""), int(x) / units, int(y) / units, size))
    return die, macros


def read_report(path):
    entries = []
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")
    for match in re.finditer(pattern, text):
        direction, sources, capacity, usage, over, x0, y0, x1, y1 = match.groups()
        nets = [s[4:].replace("\\", "") for s in sources.split() if s.startswith("net:")]
        entries.append((direction, nets, int(capacity), int(usage), int(over),
                        (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, float(x1) - float(x0)))
    if not entries and text.strip():
        sys.exit("congestion_map: no entry parsed from " + path)
    return entries


def read_nets(path):
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    drivers = {}
    sinks = {}
    inputs = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        name = match.group(1).replace("\\", "")
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        pins = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        outputs = [inst for inst, pin in pins if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO") or pin.startswith("dout")]
        drivers[name] = outputs[0] if outputs else (pins[0][1] if pins and pins[0][0] == "PIN" else None)
        sinks[name] = [inst for inst, pin in pins if inst not in outputs]
        for inst, pin in pins:
            if pin == "A" and inst not in outputs:
                inputs.setdefault(inst, name)
    return drivers, sinks, inputs


def unit_of_instance(inst, drivers, inputs, depth=0):
    unit = unit_of(inst)
    if unit != "top level and repair" or depth > 20 or inst not in inputs:
        return unit
    source = drivers.get(inputs[inst])
    if source is None or source == inst:
        return unit
    return unit_of_instance(source, drivers, inputs, depth + 1)


def unit_of(net):
    match = re.match(r"(groups\[\d\]\.u_group\.(?:channels\[\d\]\.)?u_[a-z]+|groups\[\d\]\.u_[a-z]+|"
                     r"groups\[\d\]\.u_group|lanes\[\d+\]\.u_lane|u_[a-z]+)", net)
    if match:
        return re.sub(r"\[\d+\]", "[*]", match.group(1))
    if net.startswith("fe_"):
        return "front-end pins"
    if net.startswith("ro_"):
        return "link pins"
    return "top level and repair"


def region_of(x, y, macros, width, height):
    boxes = []
    for _, mx, my, (size_x, size_y) in macros:
        boxes.append((mx, my, mx + size_x, my + size_y))
    top = max(b[3] for b in boxes)
    bottom = min(b[1] for b in boxes)
    if y >= top:
        return "band"
    for b in boxes:
        if b[0] + 7 <= x <= b[2] - 7 and b[1] + 7 <= y <= b[3] - 7:
            return "over a macro"
        if b[0] <= x <= b[2] and b[1] <= y <= b[3]:
            return "macro edge"
    in_column = any(b[0] <= x <= b[2] for b in boxes)
    if not in_column:
        left = min(b[0] for b in boxes)
        right = max(b[2] for b in boxes)
        return "outer strip" if x < left or x > right else "gap"
    if y < bottom:
        return "south channel"
    return "row channel"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    die, macros = read_def(sys.argv[1])
    drivers, sinks, inputs = read_nets(sys.argv[1])

    def net_label(net):
        source = drivers.get(net)
        if source is None:
            return unit_of(net)
        source_unit = unit_of_instance(source, drivers, inputs) if not source.startswith(("fe_", "ro_", "s_axi")) else unit_of(source)
        sink_units = collections.Counter(unit_of(inst) for inst in sinks.get(net, []))
        sink_units.pop("top level and repair", None)
        if not sink_units or set(sink_units) == {source_unit}:
            return source_unit
        target = sink_units.most_common(1)[0][0]
        return source_unit if target == source_unit else f"{source_unit} to {target}"

    entries = read_report(sys.argv[2])
    width, height = die[2] - die[0], die[3] - die[1]

    by_region = collections.Counter()
    nets_by_region = collections.defaultdict(collections.Counter)
    for direction, nets, capacity, usage, over, x, y, size in entries:
        region = region_of(x, y, macros, width, height)
        by_region[region] += over
        for net in nets:
            nets_by_region[region][net_label(net)] += over / max(len(nets), 1)
    total = sum(by_region.values())
    print(f"overflow: {total} tracks over capacity in {len(entries)} gcell edges")
    for region, over in by_region.most_common():
        share = 100.0 * over / max(total, 1)
        units = nets_by_region[region]
        unit_total = sum(units.values())
        top_units = ", ".join(f"{u} {100.0 * v / unit_total:.0f}%" for u, v in units.most_common(5))
        print(f"{region:15s} {share:5.1f}%  {top_units}")

    if len(sys.argv) > 3:
        scale = 3.45
        image_w, image_h = int(width / scale) + 1, int(height / scale) + 1
        pixels = [[20, 20, 24] * image_w for _ in range(image_h)]
        over_at = collections.Counter()
        for direction, nets, capacity, usage, over, x, y, size in entries:
            over_at[(int(x / scale), int(y / scale))] += over
        for (px, py), over in over_at.items():
            level = min(over / 10.0, 1.0)
            color = (int(40 + 215 * level), int(200 - 150 * level), 60)
            row = pixels[image_h - 1 - min(py, image_h - 1)]
            for dx in (0, 1):
                column = min(px + dx, image_w - 1)
                row[3 * column:3 * column + 3] = color
        for _, mx, my, (sx, sy) in macros:
            x0, y0 = int(mx / scale), int(my / scale)
            x1, y1 = int((mx + sx) / scale), int((my + sy) / scale)
            for px in range(x0, min(x1 + 1, image_w)):
                for py in (y0, y1):
                    pixels[image_h - 1 - min(py, image_h - 1)][3 * px:3 * px + 3] = (90, 140, 220)
            for py in range(y0, min(y1 + 1, image_h)):
                for px in (x0, x1):
                    pixels[image_h - 1 - py][3 * min(px, image_w - 1):3 * min(px, image_w - 1) + 3] = (90, 140, 220)
        write_png(sys.argv[3], image_w, image_h, pixels)


main()
