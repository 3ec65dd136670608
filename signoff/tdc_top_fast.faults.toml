# macros of the speed grade against the base
[[fault]]
name = "base_macro_moved"
build = "python3 tests/faults/move_macro.py build/layout/final.def 'groups[0].u_group.u_fifo_ram.u_macro' 0.46"
command = "env CHECK_STAGE=placed CHECK_DEF=build/fast/layout/8_detail_place.def BASE_DEF=build/layout/final.def TARGET_UTILIZATION=0.52 openroad -exit scripts/check_floorplan.tcl"
says = "FAIL: groups[0].u_group.u_fifo_ram.u_macro at"
needs = ["build/layout/final.def", "build/fast/layout/8_detail_place.def"]

# clock pin slew of the grade's tree, judged at the typical corner
[[fault]]
name = "weak_clock_buffer"
build = "python3 tests/faults/weaken_clock_buffer.py build/fast/layout/final.def"
command = "env CLOCK_DEF=build/fast/layout/final.def CLOCK_CORNER=typ CLOCK_MODE=func FUNC_SDC=constraints/func_fast.sdc openroad -exit scripts/clock_report.tcl"
says = "FAIL clock report: func typ clk_core"
needs = ["build/fast/layout/final.def", "build/fast/layout/final_clock_nom.spef"]

# macro port clocks on the workload run of the grade's copy
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=eco/fast_design.json"
says = "gate-check: FAIL, 12 of 24 pins"

# the calibration engine's wait for the histogram's read slot, on the
# grade's copy
[[fault]]
name = "engine_wait_short"
build = "cp tests/cases/tdc_cal_engine_age_stuck.v rtl/tdc_cal_engine.v"
command = "make fast-rtl engine-check CHECK_RTL=build/fast/rtl"
says = "engine-check: bin 1 issued 4 cycles after bin 0"
