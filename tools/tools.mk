SYNTHESIS := gatesyn
LAYOUT_TOOL := laypnr -threads 8 -exit

# synthesis of the RTL folder $(1) into $(2)/tdc_top.v, with the func SDC
# $(3) where one is given
define synthesize
	@mkdir -p $(2)
	SYNTH_RTL_DIR=$(1) SYNTH_OUT_DIR=$(2) SYNTH_SDC=$(or $(3),constraints/func.sdc) $(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep 'FLOW-040' $(2)/synth.log
endef

# synthesis of the module $(1) of the files $(3) into the flat netlist $(2),
# one unit of a change on a routed layout
define synthesize_unit
	@mkdir -p $(dir $(2))
	UNIT_TOP=$(1) UNIT_OUT=$(2) UNIT_FILES="$(3)" $(SYNTHESIS) tools/synth_unit.tcl > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }
	@grep 'FLOW-040' $(2:.v=.log)
endef

build/synth/tdc_top.v: $(STAMP)/synth.md5
	$(call synthesize,rtl,build/synth)

# stage n_name runs flow/name.tcl
define layout_stage
$(LAYOUT)/$(1).def: $(STAMP)/$(1).md5
	@mkdir -p $$(@D)
	$(LAYOUT_TOOL) -log $(LAYOUT)/$(1).log flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/$(1).log | tail -5; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

$(LAYOUT)/final.def: $(STAMP)/final.md5
	$(LAYOUT_TOOL) -log $(LAYOUT)/final.log flow/final.tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/final.log | tail -5; exit 1; }

# hand-off views, one session for each corner and mode
$(LAYOUT)/abstract.lef: flow/abstract.tcl $(LAYOUT)/final.def
	$(LAYOUT_TOOL) -log $(LAYOUT)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/abstract.log | tail -5; exit 1; }

$(VIEWS)/tdc_top_%.lib $(VIEWS)/tdc_top_%.spef: flow/timing_view.tcl $(LAYOUT)/model_func.sdc $(LAYOUT)/final.def $(KIT) $(wildcard tools/layout_hooks.tcl)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(LAYOUT_TOOL) -log $(LAYOUT)/view_$*.log flow/timing_view.tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/view_$*.log | tail -5; exit 1; }
	@grep '^timing view' $(LAYOUT)/view_$*.log

$(VIEWS)/tdc_top_%.sdc: flow/mode_sdc.tcl constraints/%.sdc $(FUNC_SDC) $(LAYOUT)/final.def $(KIT)
	@mkdir -p $(VIEWS)
	VIEW_MODE=$* $(LAYOUT_TOOL) -log $(LAYOUT)/view_$*.log flow/mode_sdc.tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/view_$*.log | tail -5; exit 1; }
