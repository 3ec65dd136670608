# resets where clk_axi and clk_core meet: request replay after a core reset,
# rst_axi_n alone across an access, and the readout link across core resets,
# on the RTL of every build
RESET_BENCH_DIR := build/reset_bench
RESET_BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RESET_BENCH_SECONDS ?= 180

# reset-bench judges RESET_BENCH_RTL, so that the same run can take another
# copy of the RTL under a name of its own
RESET_BENCH_RTL ?= rtl
RESET_BENCH_NAME ?= base
RESET_BENCH_MACROS ?= $(SRAM)
RESET_BENCH_PLUSARGS ?=

.PHONY: reset-bench reset-bench-all reset-bench-metal reset-bench-deadtime reset-bench-drop reset-bench-fast \
	reset-bench-pair reset-bench-fifo64

# $(1) name, $(2) RTL folder, $(3) SRAM macros, $(4) plusargs
# The run passes on a zero exit and the bench's own PASS line.
define reset_bench_run
	@mkdir -p $(RESET_BENCH_DIR)
	@{ printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= tests/reset_handshake_tb.sv; \
	  ls $(2)/*.v; \
	  for macro in $(3); do echo tb/models/$$macro.v; done; \
	  echo "-v $(RESET_BENCH_CELLS)/primitives.v"; \
	  echo "-v $(RESET_BENCH_CELLS)/sky130_fd_sc_hd.v"; } > $(RESET_BENCH_DIR)/$(1).f
	@tools/simulate.sh $(RESET_BENCH_DIR)/$(1).log $(RESET_BENCH_SECONDS) reset_handshake_tb $(RESET_BENCH_DIR)/$(1).f $(4); code=$$?; \
	    echo "$(1) ($(2)):"; \
	    grep '^reset-bench' $(RESET_BENCH_DIR)/$(1).log | sed 's/^/  /'; \
	    if [ $$code -eq 124 ]; then echo "  timed out after $(RESET_BENCH_SECONDS) s"; fi; \
	    if [ $$code -ne 0 ] || ! grep -q '^reset-bench: PASS' $(RESET_BENCH_DIR)/$(1).log; then \
	        echo "reset-bench $(1): FAIL (simulator exit $$code, see $(RESET_BENCH_DIR)/$(1).log)"; exit 1; fi; \
	    echo "reset-bench $(1): PASS"
endef

reset-bench:
	$(call reset_bench_run,$(RESET_BENCH_NAME),$(RESET_BENCH_RTL),$(RESET_BENCH_MACROS),$(RESET_BENCH_PLUSARGS))

reset-bench-metal: $(METAL)/rtl/patched
	$(call reset_bench_run,metal,$(METAL)/rtl,$(SRAM),)

reset-bench-deadtime: $(DEAD)/rtl/patched
	$(call reset_bench_run,deadtime,$(DEAD)/rtl,$(SRAM),)

reset-bench-drop: $(DROP)/rtl/patched
	$(call reset_bench_run,drop,$(DROP)/rtl,$(SRAM),)

reset-bench-fast: $(FAST)/rtl/patched
	$(call reset_bench_run,fast,$(FAST)/rtl,$(SRAM),+core_period_ns=8.0)

reset-bench-pair: $(PAIR)/rtl/patched
	$(call reset_bench_run,pair,$(PAIR)/rtl,$(SRAM),)

reset-bench-fifo64: $(FIFO64)/rtl/patched
	$(call reset_bench_run,fifo64,$(FIFO64)/rtl,$(FIFO64_MACROS),)

# make -k runs every build past a failure
reset-bench-all: reset-bench reset-bench-metal reset-bench-deadtime reset-bench-drop reset-bench-fast reset-bench-pair \
	reset-bench-fifo64

# all seven builds side by side, one simulator thread each
.PHONY: reset-bench-ci
reset-bench-ci:
	$(MAKE) -k -j4 -Otarget reset-bench-all SIM_THREADS=1
