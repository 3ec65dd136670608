#!/usr/bin/env python3
"""Power of a sign-off power run by unit and by kind, and each macro port's duty.

Reads the run's instance table (power/instances.tsv), its figures
(report.json) and the workload activity it was computed with
(activity/activity.tcl), all under one sign-off folder such as
build/signoff/tdc_top, and prints reStructuredText tables for the plan.

    scripts/power_breakdown.py build/signoff/tdc_top [REGISTERS.tsv]

With the table of scripts/register_clocks.tcl for the same layout, it also
sums the registers' power by whether they run on the free clock, and lists
the largest free groups.
"""
import collections
import csv
import json
import re
import sys
from pathlib import Path

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
PERIOD_NS = 10.0


def kind(name, cell):
    """The kind of one instance, from its cell and the name the flow gave it."""
    short = cell.replace("sky130_fd_sc_hd__", "")
    if cell in MACROS:
        return "macro (Liberty)"
    if short.startswith(("fill", "decap", "tapvpwrvgnd")) or name.startswith(("FILLER", "TAP_", "ANTENNA")):
        return "fill, taps, diodes"
    if name.startswith("spare_"):
        return "spare cells"
    if "dlclkp" in short:
        return "clock gates"
    # the flow's own clock buffers carry a number after the name it gives
    if re.match(r"clkbuf_|clk_(core|axi)_(root|lift)|.*_clk[01]_buffer\d*$|.*_feed\d*$|gated_clock_buffer",
                name.split(".")[-1]):
        return "clock tree buffers"
    if short.startswith(("df", "sdf", "edf", "dl")):
        return "registers"
    if re.match(r"hold\d", name):
        return "hold buffers"
    if re.match(r"(rebuffer|input|output|remap|load_slew|max_cap|antbuf|antload|split|wire)\d", name):
        return "repair buffers"
    if short.startswith("diode"):
        return "fill, taps, diodes"
    return "logic"


def unit(name):
    first = name.split(".")[0]
    if re.match(r"groups\[\d+\]$", first):
        return first
    if re.match(r"lanes\[\d+\]$", first):
        return "lanes (16)"
    if first in ("u_merger", "u_regfile", "u_axi", "u_counter"):
        return first
    return "top level"


def main():
    run = Path(sys.argv[1])
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]
    rows = list(csv.DictReader(open(run / "power/instances.tsv"), delimiter="\t"))

    by_kind = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in rows:
        watts = float(row["total_w"])
        k = kind(row["instance"], row["cell"])
        by_kind[k][0] += 1
        by_kind[k][1] += watts * 1e3
        by_unit[unit(row["instance"])][k] += watts * 1e3

    macros = by_kind["macro (Liberty)"]
    fixed = figures["macro_power_mw"] - macros[1]
    total = figures["power_mw"]
    listed = sum(value[1] for value in by_kind.values()) + fixed

    out = []
    out.append(f"Power by kind ({run}, power_mw {total:.1f})")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - kind\n     - instances\n     - mW\n     - share")
    order = ["macro (Liberty)", "registers", "clock tree buffers", "clock gates", "repair buffers", "hold buffers",
             "logic", "spare cells", "fill, taps, diodes"]
    for k in order:
        count, mw = by_kind.get(k, [0, 0.0])
        out.append(f"   * - {k}\n     - {count}\n     - {mw:.2f}\n     - {100 * mw / total:.1f}%")
    out.append(f"   * - macro (fixed, limits)\n     - {macros[0]}\n     - {fixed:.2f}\n     - {100 * fixed / total:.1f}%")
    out.append(f"   * - sum\n     - {len(rows)}\n     - {listed:.2f}\n     - {100 * listed / total:.1f}%")
    out.append("")
    out.append("Sign-off groups: " + ", ".join(f"{name} {figures[name]:.2f}" for name in
               ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")) + " mW")
    out.append("")

    units = sorted(by_unit, key=lambda name: (name.startswith(("top", "lanes")), name))
    columns = ["macro (Liberty)", "registers", "clock tree buffers", "clock gates", "logic", "other"]
    out.append(f"Power by unit, mW ({run})")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - unit\n" + "".join(f"     - {c}\n" for c in columns) + "     - total")
    for name in units:
        values = by_unit[name]
        other = sum(v for k, v in values.items() if k not in columns)
        cells = [values.get(c, 0.0) for c in columns[:-1]] + [other]
        out.append(f"   * - {name}\n" + "".join(f"     - {v:.2f}\n" for v in cells) + f"     - {sum(values.values()):.2f}")
    out.append("")

    # port duty from the activity the run used: a port is selected while its csb is low
    activity = {}
    for line in (run / "activity/activity.tcl").read_text().splitlines():
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    ports = []
    for row in rows:
        if row["cell"] not in MACROS:
            continue
        for port in ("0", "1"):
            clock = activity.get(f"{row['instance']}.clk{port}")
            select = activity.get(f"{row['instance']}.csb{port}")
            if clock is None or select is None:
                sys.exit(f"power_breakdown: no activity for {row['instance']} port {port}")
            ports.append((row["instance"], port, clock[0] * PERIOD_NS * 1e-9 / 2, 1.0 - select[1],
                          float(row["internal_w"]) * 1e3 / 2))
    out.append(f"Macro ports ({run}): clock edges per cycle, selected share of the run, Liberty power")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - macro\n     - port\n     - clock pulses per cycle\n     - selected\n     - mW now\n     - mW gated (estimate)")
    saved = 0.0
    for instance, port, pulses, duty, mw in ports:
        gated = mw / max(pulses, 1e-9) * duty
        saved += mw - gated
        out.append(f"   * - {instance.replace('.u_macro', '')}\n     - {port}\n     - {pulses:.3f}\n     - {100 * duty:.1f}%\n"
                   f"     - {mw:.2f}\n     - {gated:.2f}")
    out.append("")
    out.append(f"Gating each port by its select: {sum(p[4] for p in ports):.1f} mW now, "
               f"{sum(p[4] for p in ports) - saved:.1f} mW gated, {saved:.1f} mW saved (estimate from duty)")
    if len(sys.argv) > 2:
        power = {row["instance"]: float(row["total_w"]) * 1e3 for row in rows}
        count = collections.Counter()
        watts = collections.Counter()
        free_groups = collections.Counter()
        free_counts = collections.Counter()
        for line in open(sys.argv[2]):
            name, _, clock = line.rstrip("\n").split("\t")
            side = "free" if clock == "free" else "gated"
            count[side] += 1
            watts[side] += power.get(name, 0.0)
            if side == "free":
                group = re.sub(r"\[\d+\]", "[N]", re.sub(r"\$.*", "", name))
                group = re.sub(r"(\[N\])+$", "", group)
                free_groups[group] += power.get(name, 0.0)
                free_counts[group] += 1
        out.append("")
        out.append(f"Registers on the free clock: {count['free']}, {watts['free']:.2f} mW; "
                   f"behind a clock gate: {count['gated']}, {watts['gated']:.2f} mW")
        out.append("")
        out.append("Largest free groups (registers, mW):")
        for group, mw in free_groups.most_common(12):
            out.append(f"  {group}: {free_counts[group]}, {mw:.2f}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
