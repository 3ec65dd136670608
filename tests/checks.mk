# own checks on the netlist or DEF in CHECK_NETLIST, the routed one by default
CHECK_NETLIST ?= build/layout/final.def
SCAN_NETLIST ?= $(CHECK_NETLIST)
LATENCY_NETLIST ?= $(CHECK_NETLIST)
LATENCY_BOUND ?= 12

.PHONY: scan-check latency-check

scan-check:
	@tests/scan_check.sh $(SCAN_NETLIST) build/tests/scan

latency-check:
	@tests/latency_check.sh $(LATENCY_BOUND) "$(LATENCY_NETLIST)" build/tests/latency

include tools/checks.mk
