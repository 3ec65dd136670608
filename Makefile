SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# the macros of a build, the shallow-FIFO derivative's two among them
MACROS ?= $(SRAM)
export MACROS
RTL := $(sort $(wildcard rtl/*.v))
# The final drop runs the same stages in its own folders on its own netlist.
LAYOUT ?= build/layout
STAMP ?= build/stamp
NETLIST ?= build/synth/tdc_top.v
export LAYOUT_DIR := $(LAYOUT)
export NETLIST
export BASE_DEF
export TARGET_UTILIZATION
# The 125 MHz grade names its own func SDC and settings (eco/fast.mk).
FUNC_SDC ?= constraints/func.sdc
FLOW_GRADE ?=
export FUNC_SDC
export FLOW_GRADE
VIEWS := $(LAYOUT)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# A build with TIMING_ECO set repairs the last setup misses on the routed
# layout in a stage of its own.
TIMING_ECO ?=
STAGES := 1_floorplan 2_scan_swap 3_tapcell 4_pdn 5_global_place 6_scan_stitch 7_repair 8_detail_place 9_global_route \
	10_clock_tree 11_tree_repair 12_route_guides 13_detail_route 14_antennas 15_fill $(if $(TIMING_ECO),16_timing_eco)
export LAST_STAGE := $(lastword $(STAGES))

.PHONY: synth floorplan place grt cts route final gds views views-check clock_report check picture clean FORCE

synth: build/synth/tdc_top.v
floorplan: $(LAYOUT)/4_pdn.def
place: $(LAYOUT)/8_detail_place.def
grt: $(LAYOUT)/9_global_route.def
cts: $(LAYOUT)/11_tree_repair.def
route: $(LAYOUT)/14_antennas.def
final: $(LAYOUT)/final.def
gds: $(LAYOUT)/final.gds
views: $(VIEWS)/tdc_top.gds $(VIEWS)/tdc_top.lef $(VIEWS)/tdc_top.v $(VIEWS)/tdc_top_func.sdc $(VIEWS)/tdc_top_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tdc_top_$(corner).lib $(VIEWS)/tdc_top_$(corner).spef)
views-check: $(LAYOUT)/views_check.log
clock_report: $(LAYOUT)/clock_report.log
check: $(LAYOUT)/check_floorplan.log
picture: $(LAYOUT)/8_detail_place.png

include tools/tools.mk

# run-time copies of the SRAM views
# The LEF gets antenna gate area on every input, which the kit's view lacks.
# The Liberty limits slew on the address and mask pins to 0.04 ns, where its
# tables end and which no cell meets. The copy raises that to 0.15 ns, which
# a buf_4 within about 100 um of the pin meets at ss_100C_1v60, so the
# macro's timing at these pins is extrapolated. The SDC cannot hold single
# pins to a slew limit, so the flow's final report and gate check it.
build/kit/%.lef: $(SRAM_KIT)/lef/%.lef Makefile
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

build/kit/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.15 ;/' $< > $@

# stage inputs
KIT := $(foreach macro,$(MACROS),build/kit/$(macro).lef build/kit/$(macro).lib)
# A trial's settings (settings_NAME_TRIAL.tcl) source those of its build
# (settings_NAME.tcl), so both count.
FLOW := flow/settings.tcl $(sort constraints/func.sdc $(FUNC_SDC)) \
    $(if $(FLOW_GRADE),$(sort $(wildcard flow/settings_$(firstword $(subst _, ,$(FLOW_GRADE))).tcl) flow/settings_$(FLOW_GRADE).tcl)) \
    $(wildcard tools/layout_hooks.tcl)
INPUTS_synth := tools/synth.tcl constraints/func.sdc $(RTL) $(KIT)
INPUTS_1_floorplan := flow/floorplan.tcl $(wildcard flow/floorplan_*.tcl) $(NETLIST) $(FLOW) $(KIT)
INPUTS_2_scan_swap := flow/scan_swap.tcl $(LAYOUT)/1_floorplan.def $(FLOW)
INPUTS_3_tapcell := flow/tapcell.tcl $(LAYOUT)/2_scan_swap.def $(FLOW)
INPUTS_4_pdn := flow/pdn.tcl $(LAYOUT)/3_tapcell.def $(FLOW)
INPUTS_5_global_place := flow/global_place.tcl $(LAYOUT)/4_pdn.def $(FLOW)
INPUTS_6_scan_stitch := flow/scan_stitch.tcl $(LAYOUT)/5_global_place.def $(FLOW)
INPUTS_7_repair := flow/repair.tcl flow/spare_cells.tcl $(LAYOUT)/6_scan_stitch.def $(FLOW)
INPUTS_8_detail_place := flow/detail_place.tcl $(LAYOUT)/7_repair.def $(FLOW)
INPUTS_9_global_route := flow/global_route.tcl $(LAYOUT)/8_detail_place.def $(FLOW)
INPUTS_10_clock_tree := flow/clock_tree.tcl $(LAYOUT)/8_detail_place.def $(FLOW)
INPUTS_11_tree_repair := flow/tree_repair.tcl $(LAYOUT)/10_clock_tree.def $(FLOW)
INPUTS_12_route_guides := flow/route_guides.tcl $(LAYOUT)/11_tree_repair.def $(FLOW)
INPUTS_13_detail_route := flow/detail_route.tcl $(LAYOUT)/12_route_guides.def $(FLOW)
INPUTS_14_antennas := flow/antennas.tcl $(LAYOUT)/13_detail_route.def $(FLOW)
INPUTS_15_fill := flow/fill.tcl $(LAYOUT)/14_antennas.def $(FLOW)
INPUTS_16_timing_eco := flow/timing_eco.tcl $(LAYOUT)/15_fill.def $(FLOW)
INPUTS_final := flow/final.tcl $(LAYOUT)/$(LAST_STAGE).def $(FLOW)

# content stamps
# Each stamp holds the sums of its stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content, never on a new date.
define content_stamp
$(STAMP)/$(1).md5: $(INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@md5sum $(INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,synth $(STAGES) final,$(eval $(call content_stamp,$(stage))))

# floorplan and scan checks
$(LAYOUT)/check_floorplan.log: scripts/check_floorplan.tcl $(LAYOUT)/5_global_place.def $(LAYOUT)/8_detail_place.def flow/settings.tcl \
    $(if $(FLOW_GRADE),flow/settings_$(FLOW_GRADE).tcl)
	CHECK_STAGE=start CHECK_DEF=$(LAYOUT)/5_global_place.def openroad -exit scripts/check_floorplan.tcl > $@.tmp 2>&1 || { grep -v '^\[INFO' $@.tmp; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT)/8_detail_place.def openroad -exit scripts/check_floorplan.tcl >> $@.tmp 2>&1 || { grep -v '^\[INFO' $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -v '^\[INFO' $@ | grep '^FAIL\|^density\|^check_floorplan'

# GDS
# KLayout merges the layouts of the cells and the SRAM into the routed DEF.
# The technology file names its LEFs relative to the DEF, so a copy made
# for each layout folder goes beside it with the layer properties.
# The block's pins come out on the pin datatype (16) alone, where the top's
# wires can stop short of the drawn metal, so they are copied to the drawing
# datatype (20) of met2 to met5.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_TECH := $(LAYOUT)/klayout/sky130hd.lyt
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(MACROS),$(SRAM_KIT)/gds/$(macro).gds)

$(GDS_TECH): $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/sky130hd.lyp
	@mkdir -p $(@D)
	cp $(PLATFORM_DIR)/sky130hd.lyp $(@D)/
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach macro,$(MACROS),build/kit/$(macro).lef) --reference-dir $(LAYOUT)

$(LAYOUT)/final.gds: $(LAYOUT)/final.def $(GDS_TECH) $(KIT)
	klayout -zz -rd design_name=tdc_top -rd in_def=$< -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(LAYOUT)/final.tmp.gds -rd tech_file=$(GDS_TECH) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT)/final_gds.log 2>&1 || { tail -5 $(LAYOUT)/final_gds.log; exit 1; }
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    [top.shapes(layout.layer(layer, 20)).insert(top.shapes(layout.layer(layer, 16))) for layer in (69, 70, 71, 72)]; \
	    layout.write(sys.argv[1])' $(LAYOUT)/final.tmp.gds
	@mv $(LAYOUT)/final.tmp.gds $@

# hand-off views
# The layout tool writes the abstract, the timing models with their SPEF and
# the mode SDCs (tools/tools.mk). The GDS and the netlist are the flow's own.
$(VIEWS)/tdc_top.gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/tdc_top.v: $(LAYOUT)/final.def
	@mkdir -p $(@D)
	cp $(LAYOUT)/final.v $@

# The abstract closes met5 with the lower layers, where the block has only
# its power straps, so that obstruction is dropped and the top can cross
# the block on met5 between them.
$(VIEWS)/tdc_top.lef: $(LAYOUT)/abstract.lef
	@mkdir -p $(@D)
	awk '/^  OBS/ { obs = 1 } obs && /LAYER met5 ;/ { skip = 1; next } \
	    skip && /RECT/ { next } { skip = 0; print } /^  END$$/ { obs = 0 }' $< > $@

$(LAYOUT)/model_func.sdc: $(FUNC_SDC) constraints/func.sdc
	@mkdir -p $(@D)
	{ grep '^set ::clk_core_period' $(FUNC_SDC) || true; sed '/set_driving_cell/d' constraints/func.sdc; } > $@

# read-back of the views
# The abstract and each timing model are placed as a macro in a small top,
# and each SPEF is read on the netlist with the func SDC, the shift SDC at
# the slow corner alone.
$(LAYOUT)/views_check.log: views scripts/check_macro_views.tcl scripts/check_parasitics.tcl
	@rm -f $@.tmp
	@for corner in $(VIEW_CORNERS); do \
	    VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner openroad -exit scripts/check_macro_views.tcl >> $@.tmp 2>&1 || status=1; \
	    VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_MODE=func openroad -exit scripts/check_parasitics.tcl >> $@.tmp 2>&1 || status=1; \
	done; \
	VIEWS_DIR=$(VIEWS) VIEW_CORNER=ss_100C_1v60 VIEW_MODE=shift openroad -exit scripts/check_parasitics.tcl >> $@.tmp 2>&1 || status=1; \
	grep '^abstract\|^macro\|^parasitics\|^FAIL' $@.tmp; exit $${status:-0}
	@mv $@.tmp $@

# clock insertion and skew at each corner and mode
$(LAYOUT)/clock_report.log: scripts/clock_report.tcl $(LAYOUT)/final.def $(FUNC_SDC) constraints/func.sdc constraints/shift.sdc $(KIT)
	@rm -f $@.tmp
	@for corner in slow typ fast; do for mode in func shift; do \
	    CLOCK_DEF=$(LAYOUT)/final.def CLOCK_CORNER=$$corner CLOCK_MODE=$$mode openroad -exit scripts/clock_report.tcl >> $@.tmp 2>&1 || status=1; \
	done; done; grep '^clock report\|^FAIL' $@.tmp; exit $${status:-0}
	@mv $@.tmp $@

# free spare cells by unit, on the layout as it stands
.PHONY: spare-report
spare-report: scripts/spare_report.py
	python3 scripts/spare_report.py $(LAYOUT)/final.def | tee $(LAYOUT)/spare_report.log

# power of the last sign-off run of a build by unit and kind, each macro
# port's duty, and the registers on the free clock
POWER_RUN ?= build/signoff/tdc_top
.PHONY: power-report
power-report: scripts/power_breakdown.py scripts/register_clocks.tcl
	REGISTER_DEF=$(LAYOUT)/final.def REGISTER_OUT=$(LAYOUT)/register_clocks.tsv openroad -exit scripts/register_clocks.tcl \
	    > $(LAYOUT)/register_clocks.log 2>&1 || { tail -5 $(LAYOUT)/register_clocks.log; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_RUN) $(LAYOUT)/register_clocks.tsv | tee $(LAYOUT)/power_report.log

# IR feed points of the sign-off configuration, from the routed grid
.PHONY: feed-points
feed-points: $(LAYOUT)/final.def
	python3 scripts/feed_points.py $< $(SIGNOFF_CONFIG)

# the README's picture of the routed block
doc/layout.png: $(LAYOUT)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_RESOLUTION=5.3 openroad -exit scripts/layout_image.tcl > $(LAYOUT)/layout_png.log 2>&1

$(LAYOUT)/%.png: $(LAYOUT)/%.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ openroad -exit scripts/layout_image.tcl > $@.log 2>&1

clean:
	rm -rf build/synth build/layout build/stamp build/kit build/klayout

FORCE:

# checks run on every landing
include tools/equivalence.mk
include tests/checks.mk

.PHONY: ci bench early layout eq gate
SIGNOFF_CONFIG := signoff/tdc_top.toml

bench: $(KIT)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

early: $(LAYOUT)/8_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/8_detail_place.def

layout: $(LAYOUT)/final.def
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing

eq: $(EQ_DIR)/pass

gate: $(LAYOUT)/9_global_route.def $(LAYOUT)/final.def
	python3 scripts/flow_gate.py

# The shallow-FIFO derivative's checks share no folder with the others, so
# they run beside them once the macro views stand, with its own log.
CI_SERIAL := bench reset-bench-ci grt check early final layout eq gate scan-check xprop-check latency-check gate-check engine-check engine-ports-check \
	drop-check drop-bench drop-latency metal-ci metal-compare metal-eq deadtime-ci fast-ci pair-ci
.PHONY: ci-serial
ci-serial: $(CI_SERIAL)

ci:
	$(MAKE) $(foreach macro,$(SRAM) $(SRAM_1K),build/kit/$(macro).lef build/kit/$(macro).lib)
	@mkdir -p build/ci
	@{ $(MAKE) fifo64-ci ENGINE_DIR=build/fifo64/engine ENGINE_PORTS_DIR=build/fifo64/engine_ports > build/ci/fifo64.log 2>&1; \
	    echo $$? > build/ci/fifo64.status; } & \
	$(MAKE) ci-serial; status=$$?; wait; \
	echo "fifo64-ci, run beside the rest:"; cat build/ci/fifo64.log; \
	[ "$$(cat build/ci/fifo64.status)" = 0 ] || { echo "fifo64-ci: FAIL"; status=1; }; \
	exit $$status

# full sign-off and the own checks, outside CI
.PHONY: signoff
# The base, its metal revision, the dead-time revision, the double-hit
# revision, the 125 MHz grade, the paired-lane derivative and the
# shallow-FIFO derivative each get the sign-off command and the own checks. The own checks and views come first,
# since the faults that sign-off plants act on their inputs.
signoff: $(LAYOUT)/final.gds
	$(MAKE) -k clock_report check scan-check xprop-check latency-check gate-check engine-check engine-ports-check views views-check reset-bench-ci; status=$$?; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) full-rate-power || status=1; \
	$(MAKE) signoff-metal || status=1; \
	$(MAKE) signoff-deadtime || status=1; \
	$(MAKE) signoff-drop || status=1; \
	$(MAKE) signoff-fast || status=1; \
	$(MAKE) signoff-pair || status=1; \
	$(MAKE) signoff-fifo64 || status=1; \
	exit $$status

include eco/drop.mk
include eco/metal.mk
include eco/fast.mk
include eco/pair.mk
include tests/engine_ports.mk
include tests/power.mk
include eco/pair_bench.mk
include eco/deadtime.mk
include eco/fifo64.mk
include eco/fifo64_bench.mk
include tests/reset_bench.mk
