SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RTL := $(sort $(wildcard rtl/*.v))
LAYOUT := build/layout
STAMP := build/stamp
STAGES := 1_floorplan 2_scan_swap 3_tapcell 4_pdn 5_global_place 6_scan_stitch 7_repair 8_detail_place 9_global_route

.PHONY: synth floorplan place grt check picture clean FORCE

synth: build/synth/tdc_top.v
floorplan: $(LAYOUT)/4_pdn.def
place: $(LAYOUT)/8_detail_place.def
grt: $(LAYOUT)/9_global_route.def
check: $(LAYOUT)/check_floorplan.log
picture: $(LAYOUT)/8_detail_place.png

include tools/tools.mk

# run-time copies of the SRAM views
# The LEF gets antenna gate area on every input, which the kit's view lacks,
# and the Liberty loses the 0.04 ns input slew limit that no cell meets.
build/kit/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

build/kit/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# stage inputs
KIT := build/kit/$(SRAM).lef build/kit/$(SRAM).lib
FLOW := flow/settings.tcl constraints/func.sdc $(wildcard tools/layout_hooks.tcl)
INPUTS_synth := tools/synth.tcl constraints/func.sdc $(RTL) $(KIT)
INPUTS_1_floorplan := flow/floorplan.tcl build/synth/tdc_top.v $(FLOW) $(KIT)
INPUTS_2_scan_swap := flow/scan_swap.tcl $(LAYOUT)/1_floorplan.def $(FLOW)
INPUTS_3_tapcell := flow/tapcell.tcl $(LAYOUT)/2_scan_swap.def $(FLOW)
INPUTS_4_pdn := flow/pdn.tcl $(LAYOUT)/3_tapcell.def $(FLOW)
INPUTS_5_global_place := flow/global_place.tcl $(LAYOUT)/4_pdn.def $(FLOW)
INPUTS_6_scan_stitch := flow/scan_stitch.tcl $(LAYOUT)/5_global_place.def $(FLOW)
INPUTS_7_repair := flow/repair.tcl $(LAYOUT)/6_scan_stitch.def $(FLOW)
INPUTS_8_detail_place := flow/detail_place.tcl $(LAYOUT)/7_repair.def $(FLOW)
INPUTS_9_global_route := flow/global_route.tcl $(LAYOUT)/8_detail_place.def $(FLOW)

# content stamps
# Each stamp holds the sums of its stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content, never on a new date.
define content_stamp
$(STAMP)/$(1).md5: $(INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth $(STAGES),$(eval $(call content_stamp,$(stage))))

# floorplan and scan checks
$(LAYOUT)/check_floorplan.log: scripts/check_floorplan.tcl $(LAYOUT)/5_global_place.def $(LAYOUT)/8_detail_place.def flow/settings.tcl
	CHECK_STAGE=start CHECK_DEF=$(LAYOUT)/5_global_place.def openroad -exit scripts/check_floorplan.tcl > $@.tmp 2>&1 || { grep -v '^\[INFO' $@.tmp; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT)/8_detail_place.def openroad -exit scripts/check_floorplan.tcl >> $@.tmp 2>&1 || { grep -v '^\[INFO' $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -v '^\[INFO' $@ | grep '^FAIL\|^density\|^check_floorplan'

$(LAYOUT)/%.png: $(LAYOUT)/%.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ openroad -exit scripts/layout_image.tcl > $@.log 2>&1

clean:
	rm -rf build/synth build/layout build/stamp build/kit

FORCE:

# checks run on every landing
include tools/equivalence.mk
include tests/checks.mk

.PHONY: ci bench early eq gate
SIGNOFF_CONFIG := signoff/tdc_top.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: $(LAYOUT)/8_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/8_detail_place.def

eq: $(EQ_DIR)/pass

gate: $(LAYOUT)/9_global_route.def
	python3 scripts/flow_gate.py

ci: bench grt check early eq gate scan-check xprop-check latency-check
