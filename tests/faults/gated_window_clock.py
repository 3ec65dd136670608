#!/usr/bin/env python3
import re
import sys

# The window flops of lane 0 move onto the clock that its capture gate
# drives, the hazard of a gated leaf that the RTL does not use.
path = sys.argv[1]
text = open(path).read()
gate = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+ \\lanes\[0\]\.u_lane\.u_capture_gate\.u_cell\s*\((.*?)\);", text, re.S)
if not gate:
    sys.exit(f"gated_window_clock: no capture gate of lane 0 in {path}")
gated = re.search(r"\.GCLK\(([^()]+?)\s*\)", gate.group(1)).group(1).strip()
count = 0


def move(match):
    global count
    count += 1
    return re.sub(r"\.CLK\([^()]+?\s*\)", lambda pin: f".CLK({gated} )", match.group(0), count=1)


text = re.sub(r"sky130_fd_sc_hd__sdfrtp_\d+ \\lanes\[0\]\.u_lane\.windows\[0\]\.u_window\.\S+\s*\(.*?\);", move, text, flags=re.S)
if count == 0:
    sys.exit(f"gated_window_clock: no window flop of lane 0 in {path}")
open(path, "w").write(text)
print(f"gated_window_clock: {count} window flops of lane 0 on {gated} in {path}")
