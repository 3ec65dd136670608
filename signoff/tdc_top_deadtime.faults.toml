# macro port clocks on the workload run of the revision's copy
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=eco/deadtime_design.json"
says = "gate-check: FAIL, 12 of 24 pins"

# a start cell moved by the change, on the own report of what it did
[[fault]]
name = "start_cell_moved"
build = "python3 tests/faults/move_start_cell.py build/deadtime/layout/final.def build/deadtime/layout/eco_start.txt"
command = "python3 scripts/eco_change_report.py build/metal/layout/final.def build/deadtime/layout/final.def build/deadtime/layout"
says = "FAIL eco change: 1 start cells moved"
needs = ["build/metal/layout/final.def", "build/deadtime/layout/final.def", "build/deadtime/layout/eco_start.txt", "build/deadtime/layout/eco_chains.txt", "build/deadtime/layout/eco_leaves.txt"]

# lane 0's window flops on the clock of its capture gate, which stops with
# the gate and leaves the channel dead, on the bench of the routed netlist
[[fault]]
name = "window_on_gated_clock"
build = "python3 tests/faults/gated_window_clock.py build/deadtime/layout/final.v"
command = "make deadtime-bench DEAD_BENCH_DIR=build/deadtime/bench_fault DEAD_BENCH_RTL=build/deadtime/layout/final.v"
says = "deadtime-bench: FAIL"
needs = ["build/deadtime/layout/final.v"]
