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
