#!/usr/bin/env python3
import re
import sys

path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
block = re.compile(r"^\s*PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\n", re.S | re.M)
text, count = block.subn("", text, count=1)
if count != 1:
    sys.exit(f"drop_lef_pin: no pin {pin} in {path}")
open(path, "w").write(text)
print(f"drop_lef_pin: {pin} taken out of {path}")
