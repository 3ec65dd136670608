# final drop: double-hit decoding, patched onto a copy of the frozen RTL
DROP := build/drop
DROP_PATCHES := eco/double_hit.patch eco/all_calibrated.patch eco/revision_id.patch
DROP_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: drop-rtl drop-synth drop-check drop-area

drop-rtl: $(DROP)/rtl/patched
drop-synth: $(DROP)/synth/tdc_top.v

$(DROP)/rtl/patched: $(RTL) $(DROP_PATCHES)
	rm -rf $(DROP)/rtl
	@mkdir -p $(DROP)
	cp -r rtl $(DROP)/rtl
	for patch in $(DROP_PATCHES); do patch -s -d $(DROP) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(DROP)/synth/tdc_top.v: $(DROP)/rtl/patched tools/synth.tcl constraints/func.sdc $(KIT)
	$(call synthesize,$(DROP)/rtl,$(DROP)/synth)

# directed run of the double-hit cases
drop-check: $(DROP)/rtl/patched eco/double_hit_tb.sv
	@mkdir -p $(DROP)/sim
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= eco/double_hit_tb.sv $(sort $(wildcard $(DROP)/rtl/*.v)) \
	    tb/models/$(SRAM).v "-v $(DROP_CELLS)/primitives.v" "-v $(DROP_CELLS)/sky130_fd_sc_hd.v" > $(DROP)/sim/check.f
	tools/simulate.sh $(DROP)/check.log 300 double_hit_tb $(DROP)/sim/check.f; \
	    code=$$?; grep '^double-hit-check' $(DROP)/check.log; \
	    [ $$code -eq 0 ] || { echo "double-hit-check: simulator exit $$code (see $(DROP)/check.log)"; exit 1; }
	@grep -q '^double-hit-check: PASS' $(DROP)/check.log

# cell area at the start of placement, base and drop
drop-area: build/synth/tdc_top.v $(DROP)/synth/tdc_top.v scripts/cell_area.tcl $(KIT)
	@for design in build/synth $(DROP)/synth; do \
	    CELL_AREA_NETLIST=$$design/tdc_top.v openroad -exit scripts/cell_area.tcl 2>&1 | grep '^cell area' || exit 1; \
	done

# layout of the drop by the base's stages, in the base's outline
.PHONY: drop-grt drop-layout
DROP_LAYOUT := LAYOUT=$(DROP)/layout STAMP=$(DROP)/stamp NETLIST=$(DROP)/synth/tdc_top.v \
    BASE_DEF=build/layout/final.def TARGET_UTILIZATION=0.56 TIMING_ECO=1

drop-grt: $(DROP)/synth/tdc_top.v build/layout/final.def
	$(MAKE) $(DROP_LAYOUT) grt check

drop-layout: $(DROP)/synth/tdc_top.v build/layout/final.def
	$(MAKE) $(DROP_LAYOUT) gds check clock_report views views-check

# drop testbench: model and bench patched onto copies, each run of eco/design.json
# DROP_BENCH_RTL and DROP_BENCH_DIR let the same runs judge another RTL.
DROP_BENCH_PATCHES := eco/double_hit_model.patch eco/double_hit_bench.patch eco/all_calibrated_model.patch eco/all_calibrated_dh_bench.patch
DROP_BENCH_DIR ?= $(DROP)/bench
DROP_BENCH_RTL ?= $$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: drop-bench

$(DROP)/tb/patched: model/tdc_model.sv tb/tdc_tb.sv $(DROP_BENCH_PATCHES)
	rm -rf $(DROP)/model $(DROP)/tb
	@mkdir -p $(DROP)
	cp -r model $(DROP)/model
	cp -r tb $(DROP)/tb
	for patch in $(DROP_BENCH_PATCHES); do patch -s -d $(DROP) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(DROP_BENCH_DIR)/bench.f: $(DROP)/rtl/patched $(DROP)/tb/patched eco/design.json
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(DROP)/model/tdc_model.sv $(DROP)/tb/tdc_tb.sv $(DROP_BENCH_RTL) \
	    tb/models/$(SRAM).v "-v $(DROP_CELLS)/primitives.v" "-v $(DROP_CELLS)/sky130_fd_sc_hd.v" > $@

drop-bench: $(DROP_BENCH_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' > $(DROP_BENCH_DIR)/runs
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    tools/simulate.sh $(DROP_BENCH_DIR)/$$name.log 120 tdc_tb $(DROP_BENCH_DIR)/bench.f $$args +period_ns=10; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(DROP_BENCH_DIR)/$$name.log && ! grep -q '^BENCH FAIL' $(DROP_BENCH_DIR)/$$name.log; then \
	        echo "$$name: PASS"; \
	    else \
	        echo "$$name: FAIL (exit $$code)"; grep '^BENCH FAIL' $(DROP_BENCH_DIR)/$$name.log | head -8 | sed 's/^/  /'; status=1; \
	    fi; \
	    grep '^FIGURE' $(DROP_BENCH_DIR)/$$name.log | sed 's/^/  /'; \
	done < $(DROP_BENCH_DIR)/runs; \
	if [ $$status -eq 0 ]; then echo "drop-bench: PASS"; else echo "drop-bench: FAIL"; exit 1; fi

# FIFO write of single hits and of both words of two-edge snapshots, from E0
DROP_LATENCY_PATCH := eco/double_hit_latency.patch

.PHONY: drop-latency

$(DROP)/tests/patched: tests/latency_tb.sv $(DROP_LATENCY_PATCH)
	rm -rf $(DROP)/tests
	@mkdir -p $(DROP)/tests
	cp tests/latency_tb.sv $(DROP)/tests/
	patch -s -d $(DROP) -p1 --no-backup-if-mismatch < $(DROP_LATENCY_PATCH)
	@touch $@

drop-latency: $(DROP)/rtl/patched $(DROP)/tests/patched
	@status=0; \
	for bench in tests/latency_tb.sv $(DROP)/tests/latency_tb.sv; do \
	    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $$bench $(sort $(wildcard $(DROP)/rtl/*.v)) tb/models/$(SRAM).v \
	        "-v $(DROP_CELLS)/primitives.v" "-v $(DROP_CELLS)/sky130_fd_sc_hd.v" > $(DROP)/tests/latency.f; \
	    tools/simulate.sh $(DROP)/tests/latency.log 300 latency_tb $(DROP)/tests/latency.f +bound=$(LATENCY_BOUND) || status=1; \
	    echo "$$bench:"; \
	    grep '^cycles\|^latency-check' $(DROP)/tests/latency.log | sed 's/^/  /'; \
	    grep -q '^latency-check: PASS' $(DROP)/tests/latency.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "drop-latency: PASS"; else echo "drop-latency: FAIL"; exit 1; fi

# sign-off of the drop, with its own configuration and checks
# Its bench reads the patched model and testbench, which must stand first.
.PHONY: signoff-drop
signoff-drop: drop-layout $(DROP)/tb/patched
	signoff run signoff/tdc_top_dh.toml --out build/signoff/tdc_top_dh; status=$$?; \
	$(MAKE) -k drop-check drop-bench drop-latency gate-check GATE_DESIGN=eco/design.json || status=1; \
	exit $$status
