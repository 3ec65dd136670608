# paired-lane derivative testbench: the metal revision's bench with the lane
# pairs taught to the model, patched onto copies, and each run of
# eco/pair_design.json. PAIR_BENCH_RTL and PAIR_BENCH_DIR let the same runs
# judge another RTL, such as the metal revision's, on which the new runs must fail.
PAIR_BENCH_PATCHES := eco/all_calibrated_model.patch eco/all_calibrated_bench.patch eco/pair_model.patch eco/pair_bench.patch
PAIR_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
PAIR_BENCH_DIR ?= $(PAIR)/bench
PAIR_BENCH_RTL ?= $$(python3 -c 'import json; print(" ".join(json.load(open("eco/pair_design.json"))["files"]))')

.PHONY: pair-tb pair-bench pair-d5

pair-tb: $(PAIR)/tb/patched

$(PAIR)/tb/patched: model/tdc_model.sv tb/tdc_tb.sv $(PAIR_BENCH_PATCHES)
	rm -rf $(PAIR)/model $(PAIR)/tb
	@mkdir -p $(PAIR)
	cp -r model $(PAIR)/model
	cp -r tb $(PAIR)/tb
	for patch in $(PAIR_BENCH_PATCHES); do patch -s -d $(PAIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(PAIR_BENCH_DIR)/bench.f: $(PAIR)/rtl/patched $(PAIR)/tb/patched eco/pair_design.json FORCE
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(PAIR)/model/tdc_model.sv $(PAIR)/tb/tdc_tb.sv $(PAIR_BENCH_RTL) \
	    tb/models/$(SRAM).v "-v $(PAIR_CELLS)/primitives.v" "-v $(PAIR_CELLS)/sky130_fd_sc_hd.v" > $@

# The sign-off command takes at most twelve runs, so the base's reset runs
# that the pair runs displaced from eco/pair_design.json run here only.
PAIR_EXTRA_RUNS := "+test=reset_transfer +seed=10 +reset_bounds" "+test=reset_transfer +seed=14 +reset_bounds" \
    "+test=reset_assert +seed=17 +reset_bounds"

pair-bench: $(PAIR_BENCH_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/pair_design.json"))["bench"]["plusargs"]))' > $(PAIR_BENCH_DIR)/runs
	@printf '%s\n' $(PAIR_EXTRA_RUNS) >> $(PAIR_BENCH_DIR)/runs
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    tools/simulate.sh $(PAIR_BENCH_DIR)/$$name.log 120 tdc_tb $(PAIR_BENCH_DIR)/bench.f $$args +period_ns=10; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(PAIR_BENCH_DIR)/$$name.log && ! grep -q '^BENCH FAIL' $(PAIR_BENCH_DIR)/$$name.log; then \
	        echo "$$name: PASS"; \
	    else \
	        echo "$$name: FAIL (exit $$code)"; grep '^BENCH FAIL' $(PAIR_BENCH_DIR)/$$name.log | head -8 | sed 's/^/  /'; status=1; \
	    fi; \
	    grep '^FIGURE' $(PAIR_BENCH_DIR)/$$name.log | sed 's/^/  /'; \
	done < $(PAIR_BENCH_DIR)/runs; \
	if [ $$status -eq 0 ]; then echo "pair-bench: PASS"; else echo "pair-bench: FAIL"; exit 1; fi

# A partner that fires a fixed 3 ns after its channel: both channels calibrate
# at 2^PAIR_D5_LOG2 counts, and the run prints the centers of the bins 3 ns and
# 7 ns before the sampling edge with the largest bias of each table.
PAIR_D5_LOG2 ?= 16

pair-d5: $(PAIR_BENCH_DIR)/bench.f
	@tools/simulate.sh $(PAIR_BENCH_DIR)/d5.log 600 tdc_tb $(PAIR_BENCH_DIR)/bench.f +test=pair_d5 +seed=29 \
	    +d5_log2=$(PAIR_D5_LOG2) +period_ns=10; code=$$?; \
	grep '^d5:\|^FIGURE\|^BENCH FAIL' $(PAIR_BENCH_DIR)/d5.log; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(PAIR_BENCH_DIR)/d5.log; then echo "pair-d5: PASS"; \
	else echo "pair-d5: FAIL (exit $$code, see $(PAIR_BENCH_DIR)/d5.log)"; exit 1; fi
