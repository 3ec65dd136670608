#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from scan_chains import read_netlist, trace

# Tie one pin of the middle flop of a chain low: SCD cuts the chain where it
# can be traced, SCE leaves the wiring intact and only the shift breaks.
source, target, chain, pin = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
flops, inverted, fault = trace(read_netlist(source), chain)
if fault:
    sys.exit(f"cut_scan_chain: chain {chain} is already broken: {fault}")
victim = flops[len(flops) // 2]

text = open(source).read()
written_name = victim if re.fullmatch(r"\w+", victim) else "\\" + victim
instance = re.compile(r"(\s" + re.escape(written_name) + r"\s*\(.*?\);)", re.S)
match = instance.search(text)
if not match:
    sys.exit(f"cut_scan_chain: no instance {victim} in {source}")
cut, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", match.group(1))
if count != 1:
    sys.exit(f"cut_scan_chain: {victim} has no pin {pin}")
open(target, "w").write(text[:match.start(1)] + cut + text[match.end(1):])
print(f"cut_scan_chain: {pin} of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {chain}, tied low")
