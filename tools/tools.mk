SYNTHESIS := gatesyn
LAYOUT_TOOL := laypnr -threads 8 -exit

build/synth/tdc_top.v: $(STAMP)/synth.md5
	@mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }
	@grep 'FLOW-040' build/synth/synth.log

# stage n_name runs flow/name.tcl
define layout_stage
$(LAYOUT)/$(1).def: $(STAMP)/$(1).md5
	@mkdir -p $$(@D)
	$(LAYOUT_TOOL) -log $(LAYOUT)/$(1).log flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/$(1).log | tail -5; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

$(LAYOUT)/final.def: $(STAMP)/final.md5
	$(LAYOUT_TOOL) -log $(LAYOUT)/final.log flow/final.tcl > /dev/null 2>&1 || { grep -i 'error' $(LAYOUT)/final.log | tail -5; exit 1; }
