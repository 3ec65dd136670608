# a held net moved by the metal-only change
[[fault]]
name = "held_net_moved"
build = "python3 tests/faults/move_net_wire.py build/metal/layout/final.def build/metal/layout/eco_nets.txt"
command = "python3 scripts/eco_compare.py build/layout/final.def build/metal/layout/final.def build/metal/layout/eco_nets.txt build/metal/layout/eco_released.txt build/metal/layout/eco_route_drc.rpt"
says = "nets rerouted that the edit did not change"
needs = ["build/layout/final.def", "build/metal/layout/final.def", "build/metal/layout/eco_nets.txt", "build/metal/layout/eco_released.txt", "build/metal/layout/eco_route_drc.rpt", "build/metal/layout/final_drc.rpt", "build/metal/layout/final_antennas.rpt"]

# macro port clocks on the workload run of the patched copy
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=eco/metal_design.json"
says = "gate-check: FAIL, 12 of 24 pins"
