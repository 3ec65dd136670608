# shallow-FIFO derivative testbench: the metal revision's bench with the
# 64-word FIFO taught to the model, patched onto copies, and each run of
# eco/fifo64_design.json. FIFO64_BENCH_RTL and FIFO64_BENCH_DIR let the same
# runs judge another RTL or a netlist, such as the metal revision's RTL, on
# which the new runs must fail.
FIFO64_BENCH_PATCHES := eco/all_calibrated_model.patch eco/all_calibrated_bench.patch eco/fifo64_model.patch eco/fifo64_bench.patch
FIFO64_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FIFO64_BENCH_DIR ?= $(FIFO64)/bench
FIFO64_BENCH_RTL ?= $$(python3 -c 'import json; print(" ".join(json.load(open("eco/fifo64_design.json"))["files"]))')

.PHONY: fifo64-tb fifo64-bench fifo64-extra-bench

fifo64-tb: $(FIFO64)/tb/patched

$(FIFO64)/tb/patched: model/tdc_model.sv tb/tdc_tb.sv $(FIFO64_BENCH_PATCHES)
	rm -rf $(FIFO64)/model $(FIFO64)/tb
	@mkdir -p $(FIFO64)
	cp -r model $(FIFO64)/model
	cp -r tb $(FIFO64)/tb
	for patch in $(FIFO64_BENCH_PATCHES); do patch -s -d $(FIFO64) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(FIFO64_BENCH_DIR)/bench.f: $(FIFO64)/rtl/patched $(FIFO64)/tb/patched eco/fifo64_design.json FORCE
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(FIFO64)/model/tdc_model.sv $(FIFO64)/tb/tdc_tb.sv $(FIFO64_BENCH_RTL) \
	    tb/models/$(SRAM).v tb/models/$(SRAM_1K).v "-v $(FIFO64_CELLS)/primitives.v" "-v $(FIFO64_CELLS)/sky130_fd_sc_hd.v" > $@

# each line of $(1) is one run, passed on a zero exit, a BENCH PASS line and
# no BENCH FAIL line
define fifo64_bench_runs
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s%N); \
	    tools/simulate.sh $(FIFO64_BENCH_DIR)/$$name.log 120 tdc_tb $(FIFO64_BENCH_DIR)/bench.f $$args +period_ns=10; code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - $$start) / 1000000 )); \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(FIFO64_BENCH_DIR)/$$name.log && ! grep -q '^BENCH FAIL' $(FIFO64_BENCH_DIR)/$$name.log; then \
	        printf '%s: PASS (%s ms)\n' "$$name" "$$milliseconds"; \
	    else \
	        printf '%s: FAIL (exit %s, %s ms)\n' "$$name" "$$code" "$$milliseconds"; \
	        grep '^BENCH FAIL\|: error' $(FIFO64_BENCH_DIR)/$$name.log | head -8 | sed 's/^/  /'; status=1; \
	    fi; \
	    grep '^FIGURE' $(FIFO64_BENCH_DIR)/$$name.log | sed 's/^/  /'; \
	done < $(1); \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi
endef

fifo64-bench: $(FIFO64_BENCH_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/fifo64_design.json"))["bench"]["plusargs"]))' > $(FIFO64_BENCH_DIR)/runs
	$(call fifo64_bench_runs,$(FIFO64_BENCH_DIR)/runs)

# The sign-off command takes at most twelve runs, so the base's runs that the
# derivative's runs displaced from eco/fifo64_design.json run here only.
FIFO64_EXTRA_RUNS := "+test=reset_transfer +seed=10 +reset_bounds" "+test=reset_transfer +seed=14 +reset_bounds" \
    "+test=reset_assert +seed=17 +reset_bounds"

fifo64-extra-bench: $(FIFO64_BENCH_DIR)/bench.f
	@printf '%s\n' $(FIFO64_EXTRA_RUNS) > $(FIFO64_BENCH_DIR)/extra_runs
	$(call fifo64_bench_runs,$(FIFO64_BENCH_DIR)/extra_runs)
