# final drop: double-hit decoding, patched onto a copy of the frozen RTL
DROP := build/drop
DROP_PATCHES := eco/double_hit.patch

.PHONY: drop-rtl drop-synth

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
