#!/usr/bin/env python3
# usage: timing_causes.py SETUP_JSON [PERIOD_NS]
# Failing endpoints of a report_checks json, by unit and by cause.
import collections
import json
import re
import sys

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
NS = 1e9


def unit_of(name):
    if name.startswith(("fe_", "ro_", "s_axi_", "scan_", "rst_")):
        return name.split("[")[0] + " port"
    match = re.match(r"(groups\[\d\]\.u_group\.(?:channels\[\d\]\.)?u_[a-z]+|groups\[\d\]\.u_group\.u_[a-z_]+|"
                     r"groups\[\d\]\.u_[a-z]+|groups\[\d\]\.u_group|lanes\[\d+\]\.u_lane|u_[a-z]+)", name)
    if match:
        return re.sub(r"\[\d+\]", "[*]", match.group(1))
    return "top level"


def classify(check):
    source = check["source_path"]
    start, end = source[0], source[-1]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    target_path = check.get("target_clock_path") or []
    period = None
    capture = None
    if target_path:
        capture = target_path[-1]["arrival"]
    cells = 0
    net_delay = 0.0
    length = 0.0
    for previous, point in zip(source, source[1:]):
        if previous.get("instance") != point.get("instance"):
            net_delay += point["arrival"] - previous["arrival"]
            length += abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])
        else:
            cells += 1
    data_delay = end["arrival"] - source[0]["arrival"]
    slack = check["slack"]
    macro = start.get("cell", "") in MACROS or end.get("cell", "") in MACROS
    skew_loss = 0.0
    if capture is not None and target_path and check.get("source_clock_path"):
        period_edge = target_path[0]["arrival"]
        skew_loss = launch - (capture - period_edge)
    if macro:
        cause = "macro arc"
    elif not check.get("source_clock_path") or not target_path:
        cause = "port budget"
    elif skew_loss > -slack:
        cause = "clock skew"
    elif net_delay > 0.35 * data_delay:
        cause = "wire"
    else:
        cause = "logic depth"
    return {
        "endpoint": end["pin"], "startpoint": start["pin"], "slack": slack * NS, "cause": cause,
        "cells": cells, "wire_ns": net_delay * NS, "wire_mm": length * 1e3, "data_ns": data_delay * NS,
        "skew_ns": skew_loss * NS,
    }


def main():
    checks = json.load(open(sys.argv[1]))["checks"]
    rows = [classify(check) for check in checks if check.get("slack") is not None and check["slack"] < 0]
    if not rows:
        print("timing causes: no failing endpoint")
        return
    by_unit = collections.defaultdict(list)
    for row in rows:
        by_unit[(unit_of(row["endpoint"]), row["cause"])].append(row)
    total = sum(row["slack"] for row in rows)
    print(f"timing causes: {len(rows)} failing endpoints, wns {min(r['slack'] for r in rows):.3f} ns, tns {total:.3f} ns")
    print(f"{'unit of the endpoint':44s} {'cause':12s} {'ends':>5s} {'wns':>7s} {'tns':>9s} {'cells':>5s} {'wire ns':>7s} {'wire mm':>7s} {'skew':>6s}")
    for (unit, cause), group in sorted(by_unit.items(), key=lambda item: sum(r["slack"] for r in item[1])):
        worst = min(group, key=lambda r: r["slack"])
        print(f"{unit:44s} {cause:12s} {len(group):5d} {worst['slack']:7.3f} {sum(r['slack'] for r in group):9.3f} "
              f"{worst['cells']:5d} {worst['wire_ns']:7.3f} {worst['wire_mm']:7.2f} {worst['skew_ns']:6.3f}")
    by_cause = collections.defaultdict(list)
    for row in rows:
        by_cause[row["cause"]].append(row)
    for cause, group in sorted(by_cause.items(), key=lambda item: sum(r["slack"] for r in item[1])):
        print(f"cause {cause}: {len(group)} endpoints, wns {min(r['slack'] for r in group):.3f} ns, "
              f"tns {sum(r['slack'] for r in group):.3f} ns")
    print("worst paths:")
    for row in sorted(rows, key=lambda r: r["slack"])[:int(sys.argv[2]) if len(sys.argv) > 2 else 10]:
        print(f"  {row['slack']:7.3f} {row['cause']:12s} {row['startpoint']} -> {row['endpoint']} "
              f"({row['cells']} cells, data {row['data_ns']:.2f} ns, wire {row['wire_ns']:.2f} ns over {row['wire_mm']:.2f} mm, skew {row['skew_ns']:.2f} ns)")


main()
