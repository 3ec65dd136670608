# final drop: double-hit decoding, patched onto a copy of the frozen RTL
DROP := build/drop
DROP_PATCHES := eco/double_hit.patch eco/revision_id.patch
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
	verilator --binary --timing -Wno-fatal -j 2 --top-module double_hit_tb -Mdir $(DROP)/sim \
	    -DFUNCTIONAL -DUNIT_DELAY= eco/double_hit_tb.sv $(sort $(wildcard $(DROP)/rtl/*.v)) \
	    tb/models/$(SRAM).v -v $(DROP_CELLS)/primitives.v -v $(DROP_CELLS)/sky130_fd_sc_hd.v \
	    > $(DROP)/sim.log 2>&1 || { tail -20 $(DROP)/sim.log; exit 1; }
	$(DROP)/sim/Vdouble_hit_tb | tee $(DROP)/check.log | grep '^double-hit-check'
	@grep -q '^double-hit-check: PASS' $(DROP)/check.log

# cell area at the start of placement, base and drop
drop-area: build/synth/tdc_top.v $(DROP)/synth/tdc_top.v scripts/cell_area.tcl $(KIT)
	@for design in build/synth $(DROP)/synth; do \
	    CELL_AREA_NETLIST=$$design/tdc_top.v openroad -exit scripts/cell_area.tcl 2>&1 | grep '^cell area' || exit 1; \
	done

# layout of the drop by the base's stages, in the base's outline
.PHONY: drop-grt drop-layout
DROP_LAYOUT := LAYOUT=$(DROP)/layout STAMP=$(DROP)/stamp NETLIST=$(DROP)/synth/tdc_top.v

drop-grt: $(DROP)/synth/tdc_top.v
	$(MAKE) $(DROP_LAYOUT) grt check

drop-layout: $(DROP)/synth/tdc_top.v
	$(MAKE) $(DROP_LAYOUT) gds check
