# Netlist checks of our own, run on whatever the flow has left

FOURSTATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SCAN_SHIFT_DESIGN ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: fourstate scan-shift

fourstate:
	scripts/fourstate $(FOURSTATE_NETLIST)

scan-shift:
	scripts/scan_shift $(SCAN_SHIFT_DESIGN)
