#!/usr/bin/env python3
# usage: channel_budget.py DEF CONGESTION_RPT
# Demand over capacity across each channel and gap, from the global router's
# overflow report. A gcell edge that the report leaves out is counted as full.
import collections
import re
import sys

GCELL = 6.9
MACRO_SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    for match in re.finditer(r"- \S+ (sky130_sram_\w+) .*?(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        x, y, orient = int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)
        w, h = MACRO_SIZES[match.group(1)]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((x, y, x + w, y + h))
    core = re.search(r"ROW \S+ unithd (\d+) (\d+)", text)
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return macros, die


def read_report(path):
    pattern = (r"violation type: (\w+) congestion\s+srcs: .*?\n\s+comment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")
    text = open(path).read()
    entries = []
    for match in re.finditer(pattern, text):
        direction, capacity, usage, _, x0, y0, x1, y1 = match.groups()
        entries.append((direction, int(capacity), int(usage), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if not entries:
        sys.exit("channel_budget: no entry parsed from " + path)
    return entries


# macros whose spans overlap share a column or row, so a narrower macro
# flush to one side of its column does not open a gap of its own
def merge(spans):
    merged = []
    for low, high in sorted((round(a, 2), round(b, 2)) for a, b in spans):
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def main():
    macros, die = read_layout(sys.argv[1])
    entries = read_report(sys.argv[2])
    columns = merge([(m[0], m[2]) for m in macros])
    rows = merge([(m[1], m[3]) for m in macros])
    lefts, rights = [c[0] for c in columns], [c[1] for c in columns]
    bottoms, tops = [r[0] for r in rows], [r[1] for r in rows]
    regions = []
    for k in range(len(lefts) - 1):
        regions.append((f"gap {k}", "Vertical", rights[k], lefts[k + 1], bottoms[0], tops[-1]))
    if lefts[0] - die[0] > 30:
        regions.append(("west strip", "Vertical", die[0], lefts[0], bottoms[0], tops[-1]))
    if die[2] - rights[-1] > 30:
        regions.append(("east strip", "Vertical", rights[-1], die[2], bottoms[0], tops[-1]))
    regions.append(("south channel", "Horizontal", lefts[0], rights[-1], die[1], bottoms[0]))
    for k in range(len(bottoms) - 1):
        regions.append((f"row channel {k}", "Horizontal", lefts[0], rights[-1], tops[k], bottoms[k + 1]))
    regions.append(("band", "Horizontal", die[0], die[2], tops[-1], die[3]))

    print(f"{'region':16s} {'size um':>9s} {'mean':>6s} {'p90':>6s} {'worst':>6s}  needed size at p90")
    for name, direction, x0, x1, y0, y1 in regions:
        inside = [e for e in entries if e[0] == direction and x0 <= e[3] <= x1 and y0 <= e[4] <= y1]
        across = (x1 - x0) if direction == "Vertical" else (y1 - y0)
        cells_across = max(int(across / GCELL), 1)
        capacity_mean = sum(e[1] for e in inside) / len(inside) if inside else 0
        sections = collections.defaultdict(list)
        for e in inside:
            key = round(e[4] / GCELL) if direction == "Vertical" else round(e[3] / GCELL)
            sections[key].append(e)
        ratios = []
        for key, listed in sections.items():
            full = cells_across - len(listed)
            usage = sum(e[2] for e in listed) + full * capacity_mean
            capacity = sum(e[1] for e in listed) + full * capacity_mean
            ratios.append(usage / capacity if capacity else 1.0)
        length = (y1 - y0) if direction == "Vertical" else (x1 - x0)
        sections_total = max(int(length / GCELL), 1)
        ratios += [1.0] * max(sections_total - len(ratios), 0)
        ratios.sort()
        mean = sum(ratios) / len(ratios)
        p90 = ratios[int(0.9 * (len(ratios) - 1))]
        print(f"{name:16s} {across:9.1f} {mean:6.2f} {p90:6.2f} {ratios[-1]:6.2f}  {across * p90:9.1f}")


main()
