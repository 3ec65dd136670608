#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

SECONDS = 300
PIN_LINE = re.compile(r"^gate-pin (\S+)\.u_gate_monitor (clk[01]) (\d+) (\d+) (\d+)$")


def fail(reason):
    print(f"gate-check: FAIL, {reason}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: gate_check.py DESIGN_JSON WORK_DIR, or gate_check.py --copies DESIGN_JSON")
copies_only = sys.argv[1] == "--copies"
design_file = sys.argv[2] if copies_only else sys.argv[1]
work = sys.argv[2]

# design, bench and workload run
try:
    with open(design_file) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = design["files"] + bench["files"]
    includes = (design.get("inc") or []) + (bench.get("inc") or [])
    defines = []
    for entry in (design.get("defines"), bench.get("defines")):
        if isinstance(entry, dict):
            defines += [f"{key}={value}" for key, value in entry.items()]
        elif entry:
            defines += list(entry)
    runs = [args for args in bench["plusargs"] if "+test=workload" in args.split()]
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
    macros = design["macros"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {design_file}: {error}")

# The revisions' patched copies are made under build/NAME by the rules in
# eco/, with the RTL behind rtl/patched and the model and testbench behind
# tb/patched. Their stamps are printed for make, so that no stale copy runs.
if copies_only:
    stamps = set()
    for path in sources:
        parts = path.split("/")
        if parts[0] != "build":
            continue
        if len(parts) < 4 or parts[2] not in ("rtl", "model", "tb"):
            fail(f"{path} of {design_file} is no patched copy")
        stamps.add(f"build/{parts[1]}/{'rtl' if parts[2] == 'rtl' else 'tb'}/patched")
    print(" ".join(sorted(stamps)))
    sys.exit(0)

if len(runs) != 1:
    fail(f"{len(runs)} runs of the workload in {design_file}, expected exactly one")
if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
    fail(f"no period for clk_core in {design_file}")
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(f"missing source {missing[0]} of {design_file}")
os.makedirs(work, exist_ok=True)
for name in ("sim.f", "sim.log"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")

plusargs = runs[0].split() + [f"+period_ns={periods[0]:g}"]
print(f"gate-check: {design_file}, run {' '.join(plusargs)}")

# file list, the monitor last
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
lines += [f"-D{define}" for define in defines]
lines += [f"+incdir+{path}" for path in includes]
lines += sources
lines += [f"tb/models/{macro}.v" for macro in macros]
lines += [f"-v {cells}/primitives.v", f"-v {cells}/sky130_fd_sc_hd.v", "tests/gate_monitor.sv"]
# the shallow-FIFO derivative's FIFO wrapper gets the monitor too
if any(os.path.basename(path) == "tdc_sram_256x32.v" for path in sources):
    lines.append("tests/gate_bind_256x32.sv")
file_list = os.path.join(work, "sim.f")
log = os.path.join(work, "sim.log")
with open(file_list, "w") as handle:
    handle.write("\n".join(lines) + "\n")

code = subprocess.call(["tools/simulate.sh", log, str(SECONDS), bench["top"], file_list] + plusargs)
try:
    with open(log, errors="replace") as handle:
        text = handle.read().splitlines()
except OSError:
    fail(f"no log at {log}")

# counts of the 24 ports
expected = [f"groups[{group}].u_group.u_{kind}_ram.u_macro/{pin}"
            for group in range(4) for kind in ("hist", "table", "fifo") for pin in ("clk0", "clk1")]
counts = {}
problems = []
for line in text:
    if not line.startswith("gate-pin"):
        continue
    match = PIN_LINE.match(line)
    if not match:
        problems.append(f"unparsed line: {line}")
        continue
    path, pin, edges, selected, cycles = match.groups()
    name = re.sub(r"^.*?\.dut\.", "", path) + f".u_macro/{pin}"
    if name in counts or name not in expected:
        problems.append(f"{name} reported twice or unknown")
    counts[name] = (int(edges), int(selected), int(cycles))

over = []
for index, name in enumerate(expected):
    if name not in counts:
        print(f"pin {index:2d}  {name:42s}  not reported")
        over.append(f"pin {index} {name} not reported")
        continue
    edges, selected, cycles = counts[name]
    print(f"pin {index:2d}  {name:42s}  edges {edges:6d}  selected {selected:6d}")
    if edges > selected:
        over.append(f"pin {index} {name} took {edges} edges in {selected} selected cycles")

# the run itself
all_cycles = {entry[2] for entry in counts.values()}
if len(all_cycles) > 1 or 0 in all_cycles:
    problems.append(f"the monitors counted {sorted(all_cycles)} clk_core cycles")
if code != 0:
    problems.append(f"simulator exit {code}")
if "BENCH PASS" not in text or any(line.startswith("BENCH FAIL") for line in text):
    problems.append("the workload run did not end with BENCH PASS")
for problem in over + problems:
    print(f"gate-check: {problem}")

if over or problems:
    reason = f"{len(over)} of 24 pins over their selected cycles or not reported"
    if problems:
        reason += f", and the run is not complete or not read (see {log})"
    fail(reason)
print(f"gate-check: PASS, 24 pins at or under their selected cycles in {all_cycles.pop()} clk_core cycles")
