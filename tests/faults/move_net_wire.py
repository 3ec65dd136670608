#!/usr/bin/env python3
import re
import sys

path, nets_path = sys.argv[1], sys.argv[2]
changed = {name.replace("\\", "") for name in open(nets_path).read().split()}
text = open(path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
for match in re.finditer(r"^\s*- (\S+)[^;]*?\+ ROUTED (\S+) \(\s*(-?\d+) ", text[start:end], re.M | re.S):
    if match.group(1).replace("\\", "") in changed:
        continue
    at = start + match.start(3)
    x = int(match.group(3))
    text = text[:at] + str(x + 460) + text[at + len(match.group(3)):]
    open(path, "w").write(text)
    print(f"move_net_wire: first point of {match.group(1)} moved 0.46 um east in {path}")
    break
else:
    sys.exit(f"move_net_wire: no held net in {path}")
