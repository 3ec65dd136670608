# own checks on the netlist or DEF in CHECK_NETLIST, the routed one by default
CHECK_NETLIST ?= build/layout/final.def
SCAN_NETLIST ?= $(CHECK_NETLIST)
# RTL folder of the latency and four-state runs, a patched copy for a grade
CHECK_RTL ?= rtl
export CHECK_RTL
LATENCY_NETLIST ?= $(CHECK_NETLIST)
LATENCY_BOUND ?= 12

.PHONY: scan-check latency-check gate-check

scan-check:
	@tests/scan_check.sh $(SCAN_NETLIST) build/tests/scan

latency-check:
	@tests/latency_check.sh $(LATENCY_BOUND) "$(LATENCY_NETLIST)" build/tests/latency

# macro port clocks on the workload run of the design in GATE_DESIGN
# A revision's patched RTL and testbench are remade first by its own rules.
GATE_DESIGN ?= design.json
GATE_DIR := build/tests/gate/$(subst /,_,$(basename $(GATE_DESIGN)))

gate-check:
	@copies=$$(tests/gate_check.py --copies $(GATE_DESIGN)) || { echo "$$copies"; exit 1; }; \
	    [ -z "$$copies" ] || $(MAKE) -s --no-print-directory $$copies || \
	    { echo "gate-check: FAIL, no patched copies for $(GATE_DESIGN)"; exit 1; }
	@tests/gate_check.py $(GATE_DESIGN) $(GATE_DIR)

include tools/checks.mk
