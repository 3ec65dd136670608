#!/usr/bin/env python3
import re
import sys

# Remove the first net of a SPEF that joins two pins or more, so that the
# netlist has a loaded net without parasitics.
path = sys.argv[1]
text = open(path).read()
for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.S | re.M):
    connections = re.search(r"^\*CONN\n(.*?)^\*(CAP|RES|END)", net.group(0), re.S | re.M)
    if connections and len(connections.group(1).splitlines()) >= 2:
        break
else:
    sys.exit(f"drop_spef_net: no net with two pins in {path}")
index = net.group(1)
named = re.search(r"^" + re.escape(index) + r" (\S+)$", text, re.M)
with open(path, "w") as out:
    out.write(text[:net.start()])
    out.write(text[net.end():])
print(f"drop_spef_net: {named.group(1) if named else index} taken out of {path}")
