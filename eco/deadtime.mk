# dead-time revision: the metal revision with a programmable dead time per
# channel (DEAD_TIME, DEAD_COUNT, ID 0x5444_4314), patched onto a copy of the
# RTL and made as a change of all layers on the metal revision's routed layout
DEAD := build/deadtime
DEAD_PATCHES := eco/all_calibrated.patch eco/deadtime.patch
DEAD_BENCH_PATCHES := eco/all_calibrated_model.patch eco/all_calibrated_bench.patch eco/deadtime_model.patch eco/deadtime_bench.patch
DEAD_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: deadtime-rtl deadtime-synth deadtime-tb deadtime-bench deadtime-extra-bench

deadtime-rtl: $(DEAD)/rtl/patched
deadtime-synth: $(DEAD)/synth/tdc_top.v
deadtime-tb: $(DEAD)/tb/patched

$(DEAD)/rtl/patched: $(RTL) $(DEAD_PATCHES)
	rm -rf $(DEAD)/rtl
	@mkdir -p $(DEAD)
	cp -r rtl $(DEAD)/rtl
	for patch in $(DEAD_PATCHES); do patch -s -d $(DEAD) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# The patched RTL is synthesized in full, so that sign-off can prove the
# changed layout against a netlist of the new function.
$(DEAD)/synth/tdc_top.v: $(DEAD)/rtl/patched tools/synth.tcl constraints/func.sdc $(KIT)
	$(call synthesize,$(DEAD)/rtl,$(DEAD)/synth)

$(DEAD)/tb/patched: model/tdc_model.sv tb/tdc_tb.sv $(DEAD_BENCH_PATCHES)
	rm -rf $(DEAD)/model $(DEAD)/tb
	@mkdir -p $(DEAD)
	cp -r model $(DEAD)/model
	cp -r tb $(DEAD)/tb
	for patch in $(DEAD_BENCH_PATCHES); do patch -s -d $(DEAD) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# testbench runs of eco/deadtime_design.json on the patched RTL
# DEAD_BENCH_RTL and DEAD_BENCH_DIR let the same runs judge another RTL or a
# netlist, such as the metal revision's, on which the new runs must fail.
DEAD_BENCH_DIR ?= $(DEAD)/bench
DEAD_BENCH_RTL ?= $$(python3 -c 'import json; print(" ".join(json.load(open("eco/deadtime_design.json"))["files"]))')

$(DEAD_BENCH_DIR)/bench.f: $(DEAD)/rtl/patched $(DEAD)/tb/patched eco/deadtime_design.json FORCE
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(DEAD)/model/tdc_model.sv $(DEAD)/tb/tdc_tb.sv $(DEAD_BENCH_RTL) \
	    tb/models/$(SRAM).v "-v $(DEAD_CELLS)/primitives.v" "-v $(DEAD_CELLS)/sky130_fd_sc_hd.v" > $@

# each line of $(1) is one run, passed on a zero exit, a BENCH PASS line and
# no BENCH FAIL line
define dead_bench_runs
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    tools/simulate.sh $(DEAD_BENCH_DIR)/$$name.log 120 tdc_tb $(DEAD_BENCH_DIR)/bench.f $$args +period_ns=10; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(DEAD_BENCH_DIR)/$$name.log && ! grep -q '^BENCH FAIL' $(DEAD_BENCH_DIR)/$$name.log; then \
	        echo "$$name: PASS"; \
	    else \
	        echo "$$name: FAIL (exit $$code)"; grep '^BENCH FAIL\|: error:' $(DEAD_BENCH_DIR)/$$name.log | head -8 | sed 's/^/  /'; status=1; \
	    fi; \
	    grep '^FIGURE' $(DEAD_BENCH_DIR)/$$name.log | sed 's/^/  /'; \
	done < $(1); \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi
endef

deadtime-bench: $(DEAD_BENCH_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/deadtime_design.json"))["bench"]["plusargs"]))' > $(DEAD_BENCH_DIR)/runs
	$(call dead_bench_runs,$(DEAD_BENCH_DIR)/runs)

# The sign-off command takes at most twelve runs, so the base's runs that the
# dead-time runs displaced from eco/deadtime_design.json run here only.
DEAD_EXTRA_RUNS := "+test=saturate +seed=6 +reset_bounds" "+test=reset_transfer +seed=10 +reset_bounds" \
    "+test=reset_transfer +seed=14 +reset_bounds"

deadtime-extra-bench: $(DEAD_BENCH_DIR)/bench.f
	@printf '%s\n' $(DEAD_EXTRA_RUNS) > $(DEAD_BENCH_DIR)/extra_runs
	$(call dead_bench_runs,$(DEAD_BENCH_DIR)/extra_runs)

# change of all layers on the metal revision's routed layout
# The new logic is synthesized as units of its own, joined to the start
# nets by name, placed in free sites and routed with the nets that it
# touches; a second stage repairs those nets on their extracted wires.
.PHONY: deadtime-units deadtime-layout deadtime-views deadtime-compare deadtime-eq deadtime-netlist-bench deadtime-ci signoff-deadtime
DEAD_UNITS := tdc_dead_lane_unit tdc_dead_group_unit tdc_dead_regfile_unit
DEAD_UNIT_FILES := eco/deadtime_units.v $(DEAD)/rtl/tdc_dead_counter.v

deadtime-units: $(DEAD)/units/units.tcl

$(DEAD)/units/%.v: eco/deadtime_units.v $(DEAD)/rtl/patched tools/synth_unit.tcl
	$(call synthesize_unit,$*,$@,$(DEAD_UNIT_FILES))

$(DEAD)/units/units.tcl: $(foreach unit,$(DEAD_UNITS),$(DEAD)/units/$(unit).v) scripts/eco_units.py
	python3 scripts/eco_units.py $(filter %.v,$^) $@

INPUTS_deadtime_eco := flow/eco_deadtime.tcl $(DEAD)/units/units.tcl $(METAL)/layout/final.def $(FLOW) $(KIT)
INPUTS_deadtime_repair := flow/eco_deadtime_repair.tcl $(DEAD)/layout/eco.def $(FLOW) $(KIT)
define deadtime_stamp
$(DEAD)/stamp/$(1).md5: $(INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,deadtime_eco deadtime_repair,$(eval $(call deadtime_stamp,$(stage))))

$(DEAD)/layout/eco.def: $(DEAD)/stamp/deadtime_eco.md5
	@mkdir -p $(@D)
	ECO_BASE_DIR=$(METAL)/layout ECO_UNITS=$(DEAD)/units/units.tcl LAYOUT_DIR=$(@D) \
	    $(LAYOUT_TOOL) -log $(@D)/eco_connect.log flow/eco_deadtime.tcl > /dev/null 2>&1 || { grep -i 'error' $(@D)/eco_connect.log | tail -5; exit 1; }
	@grep '^eco: .* cells added\|^eco route' $(@D)/eco_connect.log

$(DEAD)/layout/eco_repaired.def: $(DEAD)/stamp/deadtime_repair.md5
	LAYOUT_DIR=$(@D) $(LAYOUT_TOOL) -log $(@D)/eco_repair.log flow/eco_deadtime_repair.tcl > /dev/null 2>&1 || { grep -i 'error' $(@D)/eco_repair.log | tail -5; exit 1; }
	@grep '^eco repair' $(@D)/eco_repair.log

DEAD_LAYOUT := LAYOUT=$(DEAD)/layout STAMP=$(DEAD)/stamp NETLIST=$(DEAD)/synth/tdc_top.v \
    INPUTS_final="flow/final.tcl $(DEAD)/layout/eco_repaired.def $(FLOW)"

# The metal revision's layout is made first by its own targets.
deadtime-layout: $(DEAD)/units/units.tcl
	$(MAKE) metal-layout
	$(MAKE) $(DEAD)/layout/eco_repaired.def
	FINAL_DEF=$(DEAD)/layout/eco_repaired.def $(MAKE) $(DEAD_LAYOUT) gds

# views, clock report and read-back of the revision
deadtime-views: deadtime-layout
	FINAL_DEF=$(DEAD)/layout/eco_repaired.def $(MAKE) -k $(DEAD_LAYOUT) clock_report views views-check

# what the change added, moved and routed, against the metal revision
deadtime-compare: deadtime-layout scripts/eco_change_report.py
	python3 scripts/eco_change_report.py $(METAL)/layout/final.def $(DEAD)/layout/final.def $(DEAD)/layout \
	    | tee $(DEAD)/layout/eco_change.log

# equivalence of the changed layout with the patched RTL
deadtime-eq: deadtime-layout
	$(MAKE) EQ_DIR=$(DEAD)/eq EQ_DEF=$(DEAD)/layout/final.def RTL="$(sort $(wildcard $(DEAD)/rtl/*.v))" eq

# the bench on the synthesized and the routed netlist
deadtime-netlist-bench: deadtime-layout $(DEAD)/synth/tdc_top.v
	$(MAKE) -k deadtime-bench deadtime-extra-bench DEAD_BENCH_DIR=$(DEAD)/bench_synth DEAD_BENCH_RTL=$(DEAD)/synth/tdc_top.v; status=$$?; \
	$(MAKE) -k deadtime-bench deadtime-extra-bench DEAD_BENCH_DIR=$(DEAD)/bench_final DEAD_BENCH_RTL=$(DEAD)/layout/final.v || status=1; \
	exit $$status

# what CI runs of the revision: its bench, the change stages, equivalence
# and the early sign-off of the changed layout before its repair
deadtime-ci: $(DEAD)/rtl/patched $(DEAD)/tb/patched
	$(MAKE) -k deadtime-bench deadtime-extra-bench
	$(MAKE) deadtime-compare deadtime-eq
	signoff run signoff/tdc_top_deadtime.toml --only lock,design,bench --out build/signoff/tdc_top_deadtime_bench
	signoff run signoff/tdc_top_deadtime.toml --early $(DEAD)/layout/eco.def --out build/signoff/tdc_top_deadtime_early

# sign-off of the revision, with its own configuration and checks
signoff-deadtime: deadtime-layout $(DEAD)/synth/tdc_top.v $(DEAD)/tb/patched
	$(MAKE) -k deadtime-views; status=$$?; \
	signoff run signoff/tdc_top_deadtime.toml --out build/signoff/tdc_top_deadtime || status=1; \
	$(MAKE) -k deadtime-compare deadtime-eq deadtime-extra-bench deadtime-netlist-bench gate-check GATE_DESIGN=eco/deadtime_design.json || status=1; \
	$(MAKE) -k scan-check latency-check xprop-check engine-check engine-ports-check CHECK_NETLIST=$(DEAD)/layout/final.def CHECK_RTL=$(DEAD)/rtl || status=1; \
	$(MAKE) -k check LAYOUT=$(DEAD)/layout || status=1; \
	exit $$status

# the run record's picture of where the change's cells went
runs/deadtime_cells.png: $(DEAD)/layout/final.def scripts/eco_cells_map.py
	python3 scripts/eco_cells_map.py $< $(DEAD)/layout/eco_start.txt $@
