#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

layout = Path(os.environ.get("LAYOUT_DIR", "build/layout"))
pending = Path("tb/pending")

listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

failures = []


def read(path):
    if not path.exists():
        sys.exit(f"flow_gate: no {path}")
    return path.read_text()


def judge(key, bad, text):
    print(f"{key} {text}")
    if bad and key not in listed:
        failures.append(f"{key}: {text}")


# trial global route
slack = re.findall(r"^worst slack max (\S+)$", read(layout / "9_global_route.log"), re.M)
if not slack:
    sys.exit("flow_gate: no setup slack in the trial route log")
setup = float(slack[-1])
judge("trial_route_setup", setup < 0, f"{setup:.3f} ns setup slack")

congested = read(layout / "9_congestion.rpt").count("violation type:")
judge("trial_route_overflow", congested > 0, f"{congested} congested gcells")

# routed layout
final_log = read(layout / "final.log")
corners = dict(re.findall(r"^(slow|fast) corner: (setup .*)$", final_log, re.M))
if set(corners) != {"slow", "fast"}:
    sys.exit("flow_gate: the final log lacks the slack of the slow or the fast corner")
setup = float(re.search(r"setup (\S+) ns", corners["slow"]).group(1))
hold = float(re.search(r"hold (\S+) ns", corners["fast"]).group(1))
judge("route_setup", setup < 0, f"{setup:.3f} ns setup slack at the slow corner")
judge("route_hold", hold < 0, f"{hold:.3f} ns hold slack at the fast corner")

electrical = read(layout / "final_electrical.rpt").count("(VIOLATED)")
judge("route_electrical", electrical > 0, f"{electrical} slew, capacitance and fanout violations at the slow corner")

violations = read(layout / "final_drc.rpt").count("violation type:")
judge("route_drc", violations > 0, f"{violations} router DRC violations")

for failure in failures:
    print(f"FAIL {failure}, not listed in {pending}")
sys.exit(1 if failures else 0)
