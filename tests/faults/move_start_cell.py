#!/usr/bin/env python3
import re
import sys

path, start_path = sys.argv[1], sys.argv[2]
start = set(open(start_path).read().split())
text = open(path).read()
begin = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
for match in re.finditer(r"^\s*- (\S+) (sky130_fd_sc_hd__(?:buf|inv|nand|nor|and|or)\w*) \+ PLACED \( (-?\d+) ", text[begin:end], re.M):
    if match.group(1).replace("\\", "") not in start:
        continue
    at = begin + match.start(3)
    x = int(match.group(3))
    text = text[:at] + str(x + 460) + text[at + len(match.group(3)):]
    open(path, "w").write(text)
    print(f"move_start_cell: {match.group(1)} moved one site east in {path}")
    break
else:
    sys.exit(f"move_start_cell: no start cell in {path}")
