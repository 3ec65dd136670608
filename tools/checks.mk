# four-state run after reset, on the RTL and the netlist in XPROP_NETLIST
# A file in XPROP_CASES replaces the RTL file of the module that it declares.
XPROP_NETLIST ?= $(CHECK_NETLIST)
XPROP_CASES ?=
XPROP_DIR := build/tests/xprop

.PHONY: xprop-check

xprop-check:
	@tests/xprop_files.sh $(XPROP_DIR) "$(XPROP_NETLIST)" $(XPROP_CASES)
	@status=0; \
	for design in rtl netlist; do \
	    [ -f $(XPROP_DIR)/$$design.f ] || continue; \
	    timeout 300 poppy sim -f $(XPROP_DIR)/$$design.f --top xprop_tb --timescale 1ns/1ps -nospecify --threads 4 \
	        > $(XPROP_DIR)/$$design.log 2>&1 || status=1; \
	    echo "$$design:"; \
	    grep '^xprop-check' $(XPROP_DIR)/$$design.log | sed 's/^/  /'; \
	    grep -q '^xprop-check: PASS' $(XPROP_DIR)/$$design.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "xprop-check: PASS"; else echo "xprop-check: FAIL"; exit 1; fi
