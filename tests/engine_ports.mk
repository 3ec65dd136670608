# the calibration engine's wait as seen at the ports of tdc_top, on the RTL in
# CHECK_RTL with the engine in ENGINE_RTL
CHECK_RTL ?= rtl
ENGINE_RTL ?= $(CHECK_RTL)/tdc_cal_engine.v
ENGINE_PORTS_DIR ?= build/engine_ports
ENGINE_PORTS_PERIODS ?= 8.0 10.0
ENGINE_PORTS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# 1 keeps the stimulus from strobing channels 2p and 2p+1 in one cycle, 0
# lets it, and empty leaves the choice to ENCODER_LANES of the design (kept
# apart below 16 lanes)
ENGINE_PORTS_PAIRS ?=

# link stall cycles in every 32 during the busy patterns, 8 when empty
ENGINE_PORTS_STALL ?=

# the comparison runs a renamed copy of COMPARE_RTL beside the design
COMPARE_RTL ?= $(CHECK_RTL)

.PHONY: engine-ports-check engine-ports-compare

# file list of the bench and the design, in the order of tb/files.f, with
# the modules that a revision adds ahead
define engine_ports_files
	{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(2) tests/engine_ports_tb.sv; \
	  grep '^rtl/' tb/files.f | sed 's#^rtl/##' | sed 's#.*#$(CHECK_RTL)/&#' | sort > $(1).listed; \
	  ls $(CHECK_RTL)/*.v | sort | comm -23 - $(1).listed; \
	  grep '^rtl/' tb/files.f | sed 's#^rtl/#$(CHECK_RTL)/#; s#^$(CHECK_RTL)/tdc_cal_engine\.v$$#$(ENGINE_RTL)#'; \
	  for macro in $(MACROS); do echo tb/models/$$macro.v; done; \
	  echo "-v $(ENGINE_PORTS_CELLS)/primitives.v"; \
	  echo "-v $(ENGINE_PORTS_CELLS)/sky130_fd_sc_hd.v"; } > $(1)
endef

# one run a period, passing on the bench's own PASS line
define engine_ports_run
	@status=0; for period in $(ENGINE_PORTS_PERIODS); do \
	    log=$(ENGINE_PORTS_DIR)/$(1)_$$period.log; \
	    tools/simulate.sh $$log 300 engine_ports_tb $(ENGINE_PORTS_DIR)/$(1).f +period_ns=$$period \
	        $(if $(ENGINE_PORTS_PAIRS),+pairs=$(ENGINE_PORTS_PAIRS)) $(if $(ENGINE_PORTS_STALL),+stall_cycles=$(ENGINE_PORTS_STALL)); code=$$?; \
	    echo "clk_core at $$period ns:"; \
	    grep '^engine-ports' $$log | grep -v '^engine-ports-compare\|^engine-ports-check: \(PASS\|FAIL\)' | head -30 | sed 's/^/  /'; \
	    grep '^engine-ports-compare\|^engine-ports-check: \(PASS\|FAIL\)' $$log | sed 's/^/  /'; \
	    if [ $$code -ne 0 ] || ! grep -q '^$(2): PASS' $$log; then \
	        echo "  simulator exit $$code, see $$log"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(2): FAIL"; exit 1; fi; echo "$(2): PASS"
endef

engine-ports-check:
	@mkdir -p $(ENGINE_PORTS_DIR)
	@$(call engine_ports_files,$(ENGINE_PORTS_DIR)/check.f,)
	$(call engine_ports_run,check,engine-ports-check)

engine-ports-compare:
	@mkdir -p $(ENGINE_PORTS_DIR)
	@modules=$$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' $(COMPARE_RTL)/*.v | paste -sd'|'); \
	    cat $(COMPARE_RTL)/*.v | \
	    sed -E "s/\b($$modules)\b/\1_reference/g" > $(ENGINE_PORTS_DIR)/reference.v
	@$(call engine_ports_files,$(ENGINE_PORTS_DIR)/compare.f,-DCOMPARE $(ENGINE_PORTS_DIR)/reference.v)
	$(call engine_ports_run,compare,engine-ports-compare)
