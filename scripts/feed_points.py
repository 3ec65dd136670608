#!/usr/bin/env python3
import re
import sys

# strap ends at the die edges, where the chip's grid abuts: met5 at the west
# and east edges, met4 at the south edge
source = sys.argv[1]
text = open(source).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
stripe = re.compile(r"(met4|met5) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")

points = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in ("VDD", "VSS"):
        continue
    found = set()
    for layer, width, x1, y1, x2, y2 in stripe.findall(block):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if layer == "met5" and y1 == y2:
            for x in (min(x1, x2), max(x1, x2)):
                if x <= die[0] + 20 * scale or x >= die[2] - 20 * scale:
                    found.add((layer, x, y1))
        if layer == "met4" and x1 == x2 and min(y1, y2) == die[1]:
            found.add((layer, x1, min(y1, y2)))
    points[net] = sorted(found)

if set(points) != {"VDD", "VSS"} or not all(points.values()):
    sys.exit(f"feed_points: no strap ends of VDD and VSS in {source}")

block = [f"# feed points: strap ends at the die edges of {source.split('/')[-1]}, written by scripts/feed_points.py", "[power]"]
for net in ("VDD", "VSS"):
    items = ", ".join(f'["{layer}", {x / scale:.3f}, {y / scale:.3f}]' for layer, x, y in points[net])
    block.append(f"sources.{net} = [{items}]")

# with a configuration file, its feed-point block is replaced in place
if len(sys.argv) > 2:
    config = open(sys.argv[2]).read().split("\n")
    start = next((i for i, line in enumerate(config) if line.startswith("# feed points:")), None)
    if start is None or not config[start + 3].startswith("sources.VSS"):
        sys.exit(f"feed_points: no feed-point block in {sys.argv[2]}")
    config[start:start + 4] = block
    open(sys.argv[2], "w").write("\n".join(config))
else:
    print("\n".join(block))
