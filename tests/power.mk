# power and static IR drop at the full hit rate, on the routed layout in LAYOUT
# Every input is a file that the layout and its views already hold, so that
# no flow stage can be started from here.
FULL_RATE_DIR = $(LAYOUT)/full_rate
FULL_RATE_NETLIST ?= $(LAYOUT)/final.v
FULL_RATE_DEF ?= $(LAYOUT)/final.def
FULL_RATE_SPEF ?= $(LAYOUT)/views/tdc_top_tt_025C_1v80.spef
FULL_RATE_SDC ?= $(FUNC_SDC)
FULL_RATE_CONFIG ?= signoff/tdc_top.toml
FULL_RATE_SEED ?= 1
FULL_RATE_CAL_LOG2 ?= 8
FULL_RATE_WINDOW ?= 4000
FULL_RATE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FULL_RATE_SECTIONS := parasitics activity power macros totals 'ir drop'

.PHONY: full-rate-power

full-rate-power:
	@mkdir -p $(FULL_RATE_DIR)
	@rm -f $(FULL_RATE_DIR)/window.vcd $(FULL_RATE_DIR)/*.log $(FULL_RATE_DIR)/*.rpt $(FULL_RATE_DIR)/*.csv
	@for input in $(FULL_RATE_NETLIST) $(FULL_RATE_DEF) $(FULL_RATE_SPEF) $(FULL_RATE_SDC) $(FULL_RATE_CONFIG); do \
	    [ -f $$input ] || { echo "full-rate-power: FAIL, no $$input"; exit 1; }; done
	@printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' tests/full_rate_tb.sv $(FULL_RATE_NETLIST) \
	    $(foreach macro,$(MACROS),tb/models/$(macro).v) "-v $(FULL_RATE_CELLS)/primitives.v" \
	    "-v $(FULL_RATE_CELLS)/sky130_fd_sc_hd.v" > $(FULL_RATE_DIR)/bench.f
	@tools/simulate.sh $(FULL_RATE_DIR)/bench.log 1800 full_rate_tb $(FULL_RATE_DIR)/bench.f +seed=$(FULL_RATE_SEED) \
	    +cal_log2=$(FULL_RATE_CAL_LOG2) +window=$(FULL_RATE_WINDOW) +vcd=$(FULL_RATE_DIR)/window.vcd; code=$$?; \
	    grep '^full-rate' $(FULL_RATE_DIR)/bench.log; \
	    if [ $$code -ne 0 ] || ! grep -q '^full-rate: PASS' $(FULL_RATE_DIR)/bench.log; then \
	        echo "full-rate-power: FAIL, bench (simulator exit $$code, see $(FULL_RATE_DIR)/bench.log)"; exit 1; fi
	@[ -s $(FULL_RATE_DIR)/window.vcd ] || { echo "full-rate-power: FAIL, no activity in $(FULL_RATE_DIR)/window.vcd"; exit 1; }
	@FULL_RATE_OUT=$(FULL_RATE_DIR) FULL_RATE_DEF=$(FULL_RATE_DEF) FULL_RATE_SPEF=$(FULL_RATE_SPEF) \
	    FULL_RATE_SDC=$(FULL_RATE_SDC) FULL_RATE_VCD=$(FULL_RATE_DIR)/window.vcd FULL_RATE_CONFIG=$(FULL_RATE_CONFIG) \
	    timeout 1800 openroad -no_splash -threads 4 -exit scripts/full_rate_power.tcl > $(FULL_RATE_DIR)/power.log 2>&1 || \
	    { grep 'FAIL\|^Error' $(FULL_RATE_DIR)/power.log; echo "full-rate-power: FAIL, see $(FULL_RATE_DIR)/power.log"; exit 1; }
	@for section in $(FULL_RATE_SECTIONS); do \
	    grep -q "^$$section" $(FULL_RATE_DIR)/full_rate_power.rpt || \
	        { echo "full-rate-power: FAIL, no $$section in $(FULL_RATE_DIR)/full_rate_power.rpt"; exit 1; }; done
	@cat $(FULL_RATE_DIR)/full_rate_power.rpt
	@echo "full-rate-power: PASS on $(FULL_RATE_DEF)"
