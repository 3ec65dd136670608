#!/usr/bin/env python3
import re
import sys

path, name, step_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"move_macro: no units in {path}")
step = round(step_um * int(units.group(1)))

# DEF escapes the brackets of the instance name
written_name = re.sub(r"([\[\]])", r"\\\1", name)
component = re.compile(r"(\n\s*- " + re.escape(written_name) + r" \S+ [^;]*?\(\s*)(-?\d+)(\s+-?\d+\s*\))")
match = component.search(text)
if not match:
    sys.exit(f"move_macro: no component {name} in {path}")
x = int(match.group(2))
with open(path, "w") as out:
    out.write(text[:match.start()])
    out.write(f"{match.group(1)}{x + step}{match.group(3)}")
    out.write(text[match.end():])
print(f"move_macro: {name} from x = {x} to {x + step} in {path}")
