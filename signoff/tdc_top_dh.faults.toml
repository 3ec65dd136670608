# macros of the double-hit revision against the base
[[fault]]
name = "base_macro_moved"
build = "python3 tests/faults/move_macro.py build/layout/final.def 'groups[0].u_group.u_fifo_ram.u_macro' 0.46"
command = "env CHECK_STAGE=placed CHECK_DEF=build/drop/layout/8_detail_place.def BASE_DEF=build/layout/final.def TARGET_UTILIZATION=0.56 openroad -exit scripts/check_floorplan.tcl"
says = "FAIL: groups[0].u_group.u_fifo_ram.u_macro at"
needs = ["build/layout/final.def", "build/drop/layout/8_detail_place.def"]

# macro port clocks on the workload run of the patched copy
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=eco/design.json"
says = "gate-check: FAIL, 12 of 24 pins"
