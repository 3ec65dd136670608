# 125 MHz speed grade of the base, in the base outline with its pins
# The grade's RTL is a copy of the base's with the patches eco/fast_*.patch,
# each moving logic inside its stage, so that every port sees the base's
# cycles. It is synthesized and laid out against its own func SDC.
FAST := build/fast
FAST_PATCHES := $(sort $(wildcard eco/fast_*.patch))
FAST_SDC := constraints/func_fast.sdc

.PHONY: fast-rtl fast-synth fast-grt fast-gds fast-layout fast-eq fast-ci signoff-fast

fast-rtl: $(FAST)/rtl/patched
fast-synth: $(FAST)/synth/tdc_top.v

$(FAST)/rtl/patched: $(RTL) $(FAST_PATCHES)
	rm -rf $(FAST)/rtl
	@mkdir -p $(FAST)
	cp -r rtl $(FAST)/rtl
	for patch in $(FAST_PATCHES); do patch -s -d $(FAST) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(FAST)/synth/tdc_top.v: $(FAST)/rtl/patched tools/synth.tcl $(FAST_SDC) constraints/func.sdc $(KIT)
	$(call synthesize,$(FAST)/rtl,$(FAST)/synth,$(FAST_SDC))

# layout by the base's stages and floorplan, with the grade's settings
FAST_LAYOUT := LAYOUT=$(FAST)/layout STAMP=$(FAST)/stamp NETLIST=$(FAST)/synth/tdc_top.v \
    BASE_DEF=build/layout/final.def TARGET_UTILIZATION=0.52 FUNC_SDC=$(FAST_SDC) FLOW_GRADE=fast

fast-grt: $(FAST)/synth/tdc_top.v
	$(MAKE) $(FAST_LAYOUT) grt check

fast-gds: $(FAST)/synth/tdc_top.v
	$(MAKE) $(FAST_LAYOUT) gds

fast-layout: $(FAST)/synth/tdc_top.v build/layout/final.def
	$(MAKE) $(FAST_LAYOUT) gds check clock_report views views-check

# equivalence of the grade's routed netlist with its RTL
fast-eq: $(FAST)/rtl/patched
	$(MAKE) $(FAST_LAYOUT) final
	$(MAKE) EQ_DIR=$(FAST)/eq EQ_DEF=$(FAST)/layout/final.def RTL="$(sort $(wildcard $(FAST)/rtl/*.v))" eq
