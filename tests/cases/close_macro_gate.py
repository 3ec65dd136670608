#!/usr/bin/env python3
"""Tie the test enable of one macro clock gate low in a netlist.

In shift mode that gate then follows its functional enable, so its macro
port is not clocked at every edge, which the scan check must catch.

    tests/cases/close_macro_gate.py SOURCE TARGET GATE
"""
import re
import sys

source, target, gate = sys.argv[1:4]
text = open(source).read()
written_name = "\\" + gate + ".u_cell"
instance = re.compile(r"(\s" + re.escape(written_name) + r"\s*\(.*?\);)", re.S)
match = instance.search(text)
if not match:
    sys.exit(f"close_macro_gate: no instance {gate}.u_cell in {source}")
cut, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", match.group(1))
if count != 1:
    sys.exit(f"close_macro_gate: {gate}.u_cell has no pin SCE")
open(target, "w").write(text[:match.start(1)] + cut + text[match.end(1):])
print(f"close_macro_gate: SCE of {gate}.u_cell tied low")
