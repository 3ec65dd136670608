# shallow-FIFO derivative: the base with the metal revision's function, ID
# 0x5444_4315 and each group's FIFO in the kit's 1 KB macro (64 words a
# channel), patched onto a copy of the RTL and laid out in its own outline
FIFO64 := build/fifo64
FIFO64_PATCHES := eco/all_calibrated.patch eco/fifo64.patch
SRAM_1K := sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: fifo64-rtl fifo64-synth

fifo64-rtl: $(FIFO64)/rtl/patched
fifo64-synth: $(FIFO64)/synth/tdc_top.v

$(FIFO64)/rtl/patched: $(RTL) $(FIFO64_PATCHES)
	rm -rf $(FIFO64)/rtl
	@mkdir -p $(FIFO64)
	cp -r rtl $(FIFO64)/rtl
	for patch in $(FIFO64_PATCHES); do patch -s -d $(FIFO64) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

FIFO64_MACROS := $(SRAM) $(SRAM_1K)
FIFO64_KIT := $(foreach macro,$(FIFO64_MACROS),build/kit/$(macro).lef build/kit/$(macro).lib)

$(FIFO64)/synth/tdc_top.v: MACROS := $(FIFO64_MACROS)
$(FIFO64)/synth/tdc_top.v: $(FIFO64)/rtl/patched tools/synth.tcl constraints/func.sdc $(FIFO64_KIT)
	$(call synthesize,$(FIFO64)/rtl,$(FIFO64)/synth)

# layout by the base's stages in the derivative's own outline and settings
# FIFO64_GRADE names another settings file for a trial arrangement, laid
# out in a folder of its own.
FIFO64_GRADE ?= fifo64
FIFO64_LAYOUT_DIR := $(if $(filter fifo64,$(FIFO64_GRADE)),$(FIFO64),build/trials/$(FIFO64_GRADE))
# The last setup misses are repaired on the routed layout in a stage of its
# own, as in the 125 MHz grade: a merger path read -0.143 ns at the slow
# corner on the extracted wires.
FIFO64_LAYOUT := LAYOUT=$(FIFO64_LAYOUT_DIR)/layout STAMP=$(FIFO64_LAYOUT_DIR)/stamp NETLIST=$(FIFO64)/synth/tdc_top.v \
    TARGET_UTILIZATION=0.52 FLOW_GRADE=$(FIFO64_GRADE) MACROS="$(FIFO64_MACROS)" TIMING_ECO=1

.PHONY: fifo64-grt fifo64-gds fifo64-layout

fifo64-grt: $(FIFO64)/synth/tdc_top.v
	$(MAKE) $(FIFO64_LAYOUT) grt

fifo64-gds: $(FIFO64)/synth/tdc_top.v
	$(MAKE) $(FIFO64_LAYOUT) gds

fifo64-layout: $(FIFO64)/synth/tdc_top.v
	$(MAKE) $(FIFO64_LAYOUT) gds check clock_report views views-check

# IR feed points of the derivative's configuration, from its routed grid
.PHONY: fifo64-feed-points
fifo64-feed-points: $(FIFO64)/synth/tdc_top.v
	$(MAKE) $(FIFO64_LAYOUT) SIGNOFF_CONFIG=signoff/tdc_top_fifo64.toml feed-points

# equivalence of the derivative's routed netlist with its RTL
.PHONY: fifo64-eq fifo64-checks fifo64-ci signoff-fifo64
fifo64-eq: $(FIFO64)/rtl/patched
	$(MAKE) $(FIFO64_LAYOUT) final
	$(MAKE) EQ_DIR=$(FIFO64)/eq EQ_DEF=$(FIFO64)/layout/final.def RTL="$(sort $(wildcard $(FIFO64)/rtl/*.v))" \
	    MACROS="$(FIFO64_MACROS)" eq

# the own checks on the routed netlist and the patched RTL
fifo64-checks: $(FIFO64)/rtl/patched
	$(MAKE) -k scan-check latency-check xprop-check engine-check engine-ports-check MACROS="$(FIFO64_MACROS)" ENGINE_PORTS_STALL=4 \
	    CHECK_NETLIST=$(FIFO64)/layout/final.def CHECK_RTL=$(FIFO64)/rtl

# what CI runs of the derivative: its bench and engine checks, layout to
# the routed DEF, equivalence and the early sign-off of the placed layout
fifo64-ci: $(FIFO64)/rtl/patched
	$(MAKE) fifo64-bench
	$(MAKE) engine-check engine-ports-check CHECK_RTL=$(FIFO64)/rtl MACROS="$(FIFO64_MACROS)" ENGINE_PORTS_STALL=4
	$(MAKE) $(FIFO64_LAYOUT) final check
	$(MAKE) fifo64-eq
	signoff run signoff/tdc_top_fifo64.toml --only lock,design,bench --out build/signoff/tdc_top_fifo64_bench
	signoff run signoff/tdc_top_fifo64.toml --early $(FIFO64)/layout/8_detail_place.def --out build/signoff/tdc_top_fifo64_early

# sign-off of the derivative, with its own configuration and checks
# The RTL runs of the latency and four-state checks take the derivative's
# copy. Its bench reads the patched model and testbench, which must stand first.
signoff-fifo64: $(FIFO64)/synth/tdc_top.v $(FIFO64)/tb/patched
	$(MAKE) -k $(FIFO64_LAYOUT) gds check clock_report views views-check; status=$$?; \
	signoff run signoff/tdc_top_fifo64.toml --out build/signoff/tdc_top_fifo64 || status=1; \
	$(MAKE) -k fifo64-checks || status=1; \
	$(MAKE) -k gate-check GATE_DESIGN=eco/fifo64_design.json fifo64-eq fifo64-bench fifo64-extra-bench fifo64-netlist-bench || status=1; \
	$(MAKE) -k full-rate-power LAYOUT=$(FIFO64)/layout FULL_RATE_CONFIG=signoff/tdc_top_fifo64.toml MACROS="$(FIFO64_MACROS)" || status=1; \
	exit $$status

# the bench and the base's left-out runs on the synthesized and the routed
# netlist
.PHONY: fifo64-netlist-bench
fifo64-netlist-bench: $(FIFO64)/synth/tdc_top.v
	$(MAKE) $(FIFO64_LAYOUT) final
	status=0; for netlist in synth/tdc_top.v layout/final.v; do \
	    dir=$(FIFO64)/bench_$$(dirname $$netlist); \
	    $(MAKE) -k fifo64-bench fifo64-extra-bench FIFO64_BENCH_DIR=$$dir FIFO64_BENCH_RTL=$(FIFO64)/$$netlist || status=1; \
	done; exit $$status

# the README's picture of the routed derivative
doc/layout_fifo64.png: $(FIFO64)/layout/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=5.3 MACROS="$(FIFO64_MACROS)" \
	    openroad -exit scripts/layout_image.tcl > $(FIFO64)/layout/layout_png.log 2>&1
