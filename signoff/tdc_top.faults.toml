# scan shift
# The chain is cut in the routed netlist, which the check reads in place of
# the export of final.def.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/cut_scan_chain.py build/layout/final.v build/layout/final.v 7 SCD"
command = "make scan-check SCAN_NETLIST=build/layout/final.v"
says = "chain  7: broken"
needs = ["build/layout/final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/cut_scan_chain.py build/layout/final.v build/layout/final.v 7 SCE"
command = "make scan-check SCAN_NETLIST=build/layout/final.v"
says = "scan-check: FAIL, 1 of 16 chains"
needs = ["build/layout/final.v"]

[[fault]]
name = "macro_gate_closed_in_shift"
build = "python3 tests/cases/close_macro_gate.py build/layout/final.v build/layout/final.v 'groups[2].u_group.u_hist_ram.u_read_gate'"
command = "make scan-check SCAN_NETLIST=build/layout/final.v"
says = "scan-check: macro clock pin 13 took"
needs = ["build/layout/final.v"]

# latency and four-state runs on the RTL
[[fault]]
name = "latency_four_stages"
patch = "tests/faults/latency_four_stages.patch"
command = "make latency-check LATENCY_NETLIST="
says = "over the bound"

[[fault]]
name = "bvalid_unreset"
build = "cp tests/cases/tdc_axi_slave_bvalid_unreset.v rtl/tdc_axi_slave.v"
command = "make xprop-check XPROP_NETLIST="
says = "s_axi_bvalid is x"

[[fault]]
name = "macro_enable_unreset"
build = "cp tests/cases/tdc_sram_512x32_enable_unreset.v rtl/tdc_sram_512x32.v"
command = "make xprop-check XPROP_NETLIST="
says = "xprop-check: macro clock"

# macro port clocks on the workload run
[[fault]]
name = "gate_enable_tied_high"
build = "cp tests/cases/tdc_sram_512x32_gate_open.v rtl/tdc_sram_512x32.v"
command = "make gate-check GATE_DESIGN=design.json"
says = "gate-check: FAIL, 12 of 24 pins"

# the calibration engine's wait for the histogram's read slot
[[fault]]
name = "engine_wait_short"
build = "cp tests/cases/tdc_cal_engine_age_stuck.v rtl/tdc_cal_engine.v"
command = "make engine-check"
says = "engine-check: bin 1 issued 4 cycles after bin 0"

# floorplan check on the placed design
# The make targets of the layout checks would remake the layout in the copy,
# so their scripts run directly, with the variables of the Makefile rules.
[[fault]]
name = "macro_moved"
build = "python3 tests/faults/move_macro.py build/layout/8_detail_place.def 'groups[0].u_group.u_fifo_ram.u_macro' 0.46"
command = "env CHECK_STAGE=placed CHECK_DEF=build/layout/8_detail_place.def openroad -exit scripts/check_floorplan.tcl"
says = "FAIL: group 0 stacked in one column"
needs = ["build/layout/8_detail_place.def"]

# clock pin slew, judged at the typical corner
[[fault]]
name = "weak_clock_buffer"
build = "python3 tests/faults/weaken_clock_buffer.py build/layout/final.def"
command = "env CLOCK_DEF=build/layout/final.def CLOCK_CORNER=typ CLOCK_MODE=func openroad -exit scripts/clock_report.tcl"
says = "FAIL clock report: func typ clk_core"
needs = ["build/layout/final.def", "build/layout/final_clock_nom.spef"]

# read-back of the hand-off views
[[fault]]
name = "abstract_pin_dropped"
build = "python3 tests/faults/drop_lef_pin.py build/layout/views/tdc_top.lef ro_valid"
command = "env VIEWS_DIR=build/layout/views VIEW_CORNER=ss_100C_1v60 openroad -exit scripts/check_macro_views.tcl"
says = "ro_valid is in the timing model but not in the abstract"
needs = ["build/layout/views/tdc_top.lef", "build/layout/views/tdc_top.v", "build/layout/views/tdc_top_ss_100C_1v60.lib"]

[[fault]]
name = "spef_net_dropped"
build = "python3 tests/faults/drop_spef_net.py build/layout/views/tdc_top_ss_100C_1v60.spef"
command = "env VIEWS_DIR=build/layout/views VIEW_CORNER=ss_100C_1v60 VIEW_MODE=func openroad -exit scripts/check_parasitics.tcl"
says = "FAIL no parasitics on"
needs = ["build/layout/views/tdc_top.v", "build/layout/views/tdc_top_func.sdc", "build/layout/views/tdc_top_ss_100C_1v60.spef"]

# spare cells in the floorplan check
[[fault]]
name = "loose_flop"
build = "python3 tests/faults/loose_flop.py build/layout/8_detail_place.def"
command = "env CHECK_STAGE=placed CHECK_DEF=build/layout/8_detail_place.def openroad -exit scripts/check_floorplan.tcl"
says = "FAIL: flops that are neither chained scan flops nor plain spares: 1"
needs = ["build/layout/8_detail_place.def"]
