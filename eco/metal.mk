# metal revision: ALL_CALIBRATED and ID 0x5444_4311 on the routed base, by a change of metal layers
METAL := build/metal
METAL_PATCHES := eco/all_calibrated.patch
METAL_BENCH_PATCHES := eco/all_calibrated_model.patch eco/all_calibrated_bench.patch
METAL_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: metal-rtl metal-synth metal-bench

metal-rtl: $(METAL)/rtl/patched
metal-synth: $(METAL)/synth/tdc_top.v

$(METAL)/rtl/patched: $(RTL) $(METAL_PATCHES)
	rm -rf $(METAL)/rtl
	@mkdir -p $(METAL)
	cp -r rtl $(METAL)/rtl
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# The patched RTL is synthesized in full, so that sign-off can prove the
# changed layout against a netlist of the new function.
$(METAL)/synth/tdc_top.v: $(METAL)/rtl/patched tools/synth.tcl constraints/func.sdc $(KIT)
	$(call synthesize,$(METAL)/rtl,$(METAL)/synth)

$(METAL)/tb/patched: model/tdc_model.sv tb/tdc_tb.sv $(METAL_BENCH_PATCHES)
	rm -rf $(METAL)/model $(METAL)/tb
	@mkdir -p $(METAL)
	cp -r model $(METAL)/model
	cp -r tb $(METAL)/tb
	for patch in $(METAL_BENCH_PATCHES); do patch -s -d $(METAL) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# testbench runs of eco/metal_design.json on the patched RTL
# METAL_BENCH_RTL and METAL_BENCH_DIR let the same runs judge another RTL,
# such as the unpatched base, on which the new cases must fail.
METAL_BENCH_DIR ?= $(METAL)/bench
METAL_BENCH_RTL ?= $$(python3 -c 'import json; print(" ".join(json.load(open("eco/metal_design.json"))["files"]))')

$(METAL_BENCH_DIR)/bench.f: $(METAL)/rtl/patched $(METAL)/tb/patched eco/metal_design.json FORCE
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(METAL)/model/tdc_model.sv $(METAL)/tb/tdc_tb.sv $(METAL_BENCH_RTL) \
	    tb/models/$(SRAM).v "-v $(METAL_CELLS)/primitives.v" "-v $(METAL_CELLS)/sky130_fd_sc_hd.v" > $@

metal-bench: $(METAL_BENCH_DIR)/bench.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/metal_design.json"))["bench"]["plusargs"]))' > $(METAL_BENCH_DIR)/runs
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    tools/simulate.sh $(METAL_BENCH_DIR)/$$name.log 120 tdc_tb $(METAL_BENCH_DIR)/bench.f $$args +period_ns=10; code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(METAL_BENCH_DIR)/$$name.log && ! grep -q '^BENCH FAIL' $(METAL_BENCH_DIR)/$$name.log; then \
	        echo "$$name: PASS"; \
	    else \
	        echo "$$name: FAIL (exit $$code)"; grep '^BENCH FAIL' $(METAL_BENCH_DIR)/$$name.log | head -8 | sed 's/^/  /'; status=1; \
	    fi; \
	done < $(METAL_BENCH_DIR)/runs; \
	if [ $$status -eq 0 ]; then echo "metal-bench: PASS"; else echo "metal-bench: FAIL"; exit 1; fi

# metal-only change on the routed base
# The cone is mapped onto free spares round the register file, only the
# changed nets are routed with every other net held, and their wiring is
# spliced into the base layout. The final views then come from that DEF.
.PHONY: metal-layout metal-views metal-compare metal-eq metal-ci signoff-metal
METAL_SPARES := spare_register_*
METAL_CONE := eco/all_calibrated_cone.tcl
INPUTS_eco_connect := flow/eco_connect.tcl $(METAL_CONE) build/layout/final.def $(FLOW) $(KIT)
INPUTS_eco_route := flow/eco_route.tcl $(METAL)/layout/eco_connect.def $(FLOW) $(KIT)
# Their stamps stay in one place, since the sub-make below moves STAMP.
define metal_stamp
$(METAL)/stamp/$(1).md5: $(INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,eco_connect eco_route,$(eval $(call metal_stamp,$(stage))))

$(METAL)/layout/eco_connect.def: $(METAL)/stamp/eco_connect.md5
	@mkdir -p $(@D)
	ECO_BASE_DIR=build/layout ECO_SPARES='$(METAL_SPARES)' ECO_CONE=$(METAL_CONE) LAYOUT_DIR=$(@D) \
	    $(LAYOUT_TOOL) -log $(@D)/eco_connect.log flow/eco_connect.tcl > /dev/null 2>&1 || { grep -i 'error' $(@D)/eco_connect.log | tail -5; exit 1; }
	@grep '^eco: .* changed nets' $(@D)/eco_connect.log

$(METAL)/layout/eco_routed.def: $(METAL)/stamp/eco_route.md5
	LAYOUT_DIR=$(@D) $(LAYOUT_TOOL) -log $(@D)/eco_route.log flow/eco_route.tcl > /dev/null 2>&1 || { grep -i 'error' $(@D)/eco_route.log | tail -5; exit 1; }
	@grep '^eco route' $(@D)/eco_route.log

$(METAL)/layout/eco.def: $(METAL)/layout/eco_routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(@D)/eco_connect.def $< $(@D)/eco_nets.txt,$(@D)/eco_released.txt $@

METAL_LAYOUT := LAYOUT=$(METAL)/layout STAMP=$(METAL)/stamp NETLIST=$(METAL)/synth/tdc_top.v \
    INPUTS_final="flow/final.tcl $(METAL)/layout/eco.def $(FLOW)"

metal-layout: $(METAL)/layout/eco.def
	FINAL_DEF=$(METAL)/layout/eco.def $(MAKE) $(METAL_LAYOUT) gds

# views, clock report and read-back of the metal revision
metal-views: $(METAL)/layout/eco.def
	FINAL_DEF=$(METAL)/layout/eco.def $(MAKE) -k $(METAL_LAYOUT) clock_report views views-check

# what the change moved, against the base
metal-compare: $(METAL)/layout/eco.def scripts/eco_compare.py
	FINAL_DEF=$(METAL)/layout/eco.def $(MAKE) $(METAL_LAYOUT) final
	python3 scripts/eco_compare.py build/layout/final.def $(METAL)/layout/final.def $(METAL)/layout/eco_nets.txt \
	    $(METAL)/layout/eco_released.txt $(METAL)/layout/eco_route_drc.rpt | tee $(METAL)/layout/eco_compare.log

# equivalence of the changed layout with the patched RTL
metal-eq: $(METAL)/rtl/patched
	FINAL_DEF=$(METAL)/layout/eco.def $(MAKE) $(METAL_LAYOUT) final
	$(MAKE) EQ_DIR=$(METAL)/eq EQ_DEF=$(METAL)/layout/final.def RTL="$(sort $(wildcard $(METAL)/rtl/*.v))" eq

# sign-off of the metal revision, with its own configuration and checks
# The scan chains, clock tree and pipeline are the base's, and are checked
# again on the changed layout. The RTL runs of the latency and four-state
# checks are the base's.
signoff-metal: metal-layout metal-synth $(METAL)/tb/patched
	signoff run signoff/tdc_top_eco.toml --out build/signoff/tdc_top_eco; status=$$?; \
	$(MAKE) -k metal-compare metal-eq metal-views metal-bench gate-check GATE_DESIGN=eco/metal_design.json || status=1; \
	$(MAKE) -k scan-check latency-check xprop-check CHECK_NETLIST=$(METAL)/layout/final.def || status=1; \
	exit $$status

# what CI runs of the metal revision, beside metal-compare and metal-eq
metal-ci: $(METAL)/rtl/patched $(METAL)/tb/patched
	signoff run signoff/tdc_top_eco.toml --only lock,design,bench --out build/signoff/tdc_top_eco_bench
