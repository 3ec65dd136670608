# clock pin slew of the derivative's tree, judged at the typical corner
[[fault]]
name = "weak_clock_buffer"
build = "python3 tests/faults/weaken_clock_buffer.py build/fifo64/layout/final.def --skip-feeds"
command = "env CLOCK_DEF=build/fifo64/layout/final.def CLOCK_CORNER=typ CLOCK_MODE=func MACROS='sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8' openroad -exit scripts/clock_report.tcl"
says = "FAIL clock report: func typ clk_core"
needs = ["build/fifo64/layout/final.def", "build/fifo64/layout/final_clock_nom.spef"]

# macro port clocks on the workload run of the derivative's copy; the
# histogram and table wrappers open, the FIFO wrappers kept
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=eco/fifo64_design.json"
says = "gate-check: FAIL, 8 of 24 pins"

# the calibration engine's wait for the histogram's read slot, on the
# derivative's copy
[[fault]]
name = "engine_wait_short"
build = "cp tests/cases/tdc_cal_engine_age_stuck.v rtl/tdc_cal_engine.v"
command = "make fifo64-rtl engine-check CHECK_RTL=build/fifo64/rtl"
says = "engine-check: bin 1 issued 4 cycles after bin 0"

# the engine's table write held by a lookup of its own word, on the
# derivative's copy
[[fault]]
name = "table_write_not_held"
build = "cp tests/cases/tdc_cal_engine_held_inverted.v rtl/tdc_cal_engine.v"
command = "make fifo64-rtl engine-check CHECK_RTL=build/fifo64/rtl"
says = "engine-check: table write at the lookup's edge"
