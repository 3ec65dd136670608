# macro port clocks on the workload run of the revision's copy
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=eco/deadtime_design.json"
says = "gate-check: FAIL, 12 of 24 pins"
