#!/usr/bin/env python3
import re
import sys
from pathlib import Path

layout = Path("build/layout")
pending = Path("signoff/pending")

listed = set()
if pending.exists():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

failures = []

log = layout / "9_global_route.log"
slack = re.findall(r"^worst slack max (\S+)$", log.read_text(), re.M) if log.exists() else []
if not slack:
    sys.exit(f"flow_gate: no setup slack in {log}")
setup = float(slack[-1])
print(f"trial_route_setup {setup:.3f} ns")
if setup < 0 and "trial_route_setup" not in listed:
    failures.append(f"setup slack {setup:.3f} ns after the trial global route")

report = layout / "9_congestion.rpt"
if not report.exists():
    sys.exit(f"flow_gate: no {report}")
congested = report.read_text().count("violation type:")
print(f"trial_route_overflow {congested} congested gcells")
if congested and "trial_route_overflow" not in listed:
    failures.append(f"{congested} congested gcells in the trial global route")

for failure in failures:
    print(f"FAIL {failure}, not listed in {pending}")
sys.exit(1 if failures else 0)
