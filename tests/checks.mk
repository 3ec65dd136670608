# own checks on the netlist or DEF in CHECK_NETLIST, the routed one by default
CHECK_NETLIST ?= build/layout/final.def
SCAN_NETLIST ?= $(CHECK_NETLIST)
# RTL folder of the latency and four-state runs, a patched copy for a grade
CHECK_RTL ?= rtl
export CHECK_RTL
LATENCY_NETLIST ?= $(CHECK_NETLIST)
LATENCY_BOUND ?= 12

.PHONY: scan-check latency-check gate-check engine-check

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

# the calibration engine's claim of the histogram's read slot, on the RTL in
# CHECK_RTL or on the engine in ENGINE_RTL
ENGINE_RTL ?= $(CHECK_RTL)/tdc_cal_engine.v
ENGINE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ENGINE_DIR ?= build/tests/engine

engine-check:
	@mkdir -p $(ENGINE_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CHECK_RTL)/tdc_clock_gate.v $(ENGINE_RTL) tests/engine_tb.sv \
	    "-v $(ENGINE_CELLS)/primitives.v" "-v $(ENGINE_CELLS)/sky130_fd_sc_hd.v" > $(ENGINE_DIR)/engine.f
	@tools/simulate.sh $(ENGINE_DIR)/engine.log 120 engine_tb $(ENGINE_DIR)/engine.f; code=$$?; \
	    grep '^engine-check' $(ENGINE_DIR)/engine.log | head -8; \
	    if [ $$code -ne 0 ] || ! grep -q '^engine-check: PASS' $(ENGINE_DIR)/engine.log; then \
	        echo "engine-check: FAIL (simulator exit $$code)"; exit 1; fi

include tools/checks.mk
