# equivalence of the routed netlist with the RTL
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
EQ_DIR := build/eq
EQ_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQ_SRAM_LIBS = $(foreach macro,$(MACROS),build/kit/$(macro).lib)
EQ_LIBS = $(EQ_CELL_LIB) $(EQ_SRAM_LIBS)
EQ_DEF ?= $(LAYOUT)/final.def

$(EQ_DIR)/in/ref.v: $(RTL) $(KIT)
	@mkdir -p $(@D)
	gatesyn ref --top tdc_top $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $@ $(RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -5 $(EQ_DIR)/ref.log; exit 1; }

$(EQ_DIR)/in/net.v: $(EQ_DEF) scripts/export_netlist.tcl scripts/drop_output_ports.py
	@mkdir -p $(@D)
	NETLIST_DEF=$(EQ_DEF) NETLIST_OUT=$(EQ_DIR)/in/placed.v openroad -exit scripts/export_netlist.tcl > $(EQ_DIR)/export.log 2>&1
	python3 scripts/drop_output_ports.py $(EQ_DIR)/in/placed.v $@ scan_out

$(EQ_DIR)/job.yaml: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'tdc_top'" \
	    "verilog_design2_top: 'tdc_top'" \
	    "liberty_files: ['$(EQ_CELL_LIB)'$(foreach lib,$(EQ_SRAM_LIBS),, '$(abspath $(lib))')]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_axi']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "budget_wall_s: 1800" \
	    "threads: 8" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $@

$(EQ_DIR)/pass: $(EQ_DIR)/job.yaml
	cd $(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@tail -1 $(EQ_DIR)/eqcheck.out
	@touch $@
