#!/usr/bin/env python3
"""Free spare gates by unit of a placed or routed DEF: what each unit can reach."""
import re
import sys

import numpy

REACH_UM = 150.0
UNITS = [
    ("register file and AXI slave", r"u_regfile\.|u_axi\."),
    ("group 0 control", r"groups\[0\]\.u_group\.(channels|u_engine|u_increment)"),
    ("group 1 control", r"groups\[1\]\.u_group\.(channels|u_engine|u_increment)"),
    ("group 2 control", r"groups\[2\]\.u_group\.(channels|u_engine|u_increment)"),
    ("group 3 control", r"groups\[3\]\.u_group\.(channels|u_engine|u_increment)"),
    ("readout merger and drains", r"u_merger\.|groups\[\d\]\.u_drain\."),
    ("encoder lanes", r"lanes\[\d+\]\."),
]
KINDS = ["inv_2", "inv_4", "nand2_2", "nor2_2", "nand4_2", "nor4_2", "a22oi_2", "o22ai_2", "a21oi_2", "o21ai_2",
         "mux2_2", "xor2_2", "dfrtp_1", "diode_2"]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", re.M)


def main():
    path = sys.argv[1]
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    cells = []
    for name, master, x, y in COMPONENT.findall(text[start:end]):
        cells.append((name.replace("\\", ""), master.replace("sky130_fd_sc_hd__", ""), int(x) / units, int(y) / units))

    # a spare is in use once one of its pins is on a net other than its
    # kit's tie net or the clock
    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    used = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        net, body = match.groups()
        if net.endswith("_low") or "clk" in net:
            continue
        used.update(re.findall(r"\(\s*(spare_\S+?)\s+\S+\s*\)", body))

    spares = [cell for cell in cells if cell[0].startswith("spare_") and cell[1] in KINDS and cell[0] not in used]
    gates = [cell for cell in spares if cell[1] not in ("dfrtp_1", "diode_2")]
    print(f"spare report: {path}, {len(spares)} free spares, {len(used)} in use")
    print("unit | cells | gates within 150 um | flops | diodes | nearest spare of each kind from the unit's median (um) | "
          "90th percentile from a cell to the nearest gate (um)")
    gate_points = numpy.array([(cell[2], cell[3]) for cell in gates])
    for title, pattern in UNITS:
        points = numpy.array([(cell[2], cell[3]) for cell in cells if re.match(pattern, cell[0])])
        if len(points) == 0:
            sys.exit(f"spare report: no cells of {title}")
        middle = numpy.median(points, axis=0)
        reach = [cell for cell in spares if numpy.hypot(cell[2] - middle[0], cell[3] - middle[1]) <= REACH_UM]
        near_gates = sum(1 for cell in reach if cell in gates)
        flops = sum(1 for cell in reach if cell[1] == "dfrtp_1")
        diodes = sum(1 for cell in reach if cell[1] == "diode_2")
        nearest = []
        for kind in KINDS:
            kind_points = numpy.array([(cell[2], cell[3]) for cell in spares if cell[1] == kind])
            distance = numpy.min(numpy.hypot(kind_points[:, 0] - middle[0], kind_points[:, 1] - middle[1])) if len(kind_points) else float("inf")
            nearest.append(f"{kind} {distance:.0f}")
        step = max(1, len(points) // 4000)
        sample = points[::step]
        to_gate = numpy.min(numpy.hypot(sample[:, None, 0] - gate_points[None, :, 0], sample[:, None, 1] - gate_points[None, :, 1]), axis=1)
        print(f"{title} | {len(points)} | {near_gates} | {flops} | {diodes} | {', '.join(nearest)} | {numpy.percentile(to_gate, 90):.0f}")


main()
