#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^\s*- (spare_\S+_dfrtp_1_\d+) ", text, re.M)
if not match:
    sys.exit(f"loose_flop: no spare flop in {path}")
name = match.group(1)
text = re.sub(r"(?<=[\s(])" + re.escape(name) + r"(?=\s)", "loose_flop", text)
open(path, "w").write(text)
print(f"loose_flop: {name} renamed loose_flop in {path}")
