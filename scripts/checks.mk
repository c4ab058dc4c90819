# Netlist checks of our own, run on whatever the flow has left

FOURSTATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SCAN_SHIFT_DESIGN ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: fourstate scan-shift

fourstate:
	scripts/fourstate $(FOURSTATE_NETLIST)

scan-shift:
	scripts/scan_shift $(SCAN_SHIFT_DESIGN)

# Database checks against budgets of the specification, each on the database it names
CAPTURE_TIMING_DESIGN ?= $(FLOW_RESULTS)/3_place.odb
CELL_BUDGET_DESIGN ?= $(FLOW_RESULTS)/3_place.odb
SRAM_HOLD_DESIGN ?= $(FLOW_RESULTS)/4_cts.odb

.PHONY: check-capture-timing check-cell-budget check-sram-hold

check-capture-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_capture_timing.tcl RUN_LOG_NAME_STEM=check_capture_timing \
		STAGE_ODB=$(abspath $(CAPTURE_TIMING_DESIGN)) CORNERS=slow SDC_FILE=$(CURDIR)/constraints/func.sdc

check-cell-budget:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cell_budget.tcl RUN_LOG_NAME_STEM=check_cell_budget \
		STAGE_ODB=$(abspath $(CELL_BUDGET_DESIGN))

check-sram-hold:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_sram_hold.tcl RUN_LOG_NAME_STEM=check_sram_hold \
		STAGE_ODB=$(abspath $(SRAM_HOLD_DESIGN)) CORNERS="slow fast" SDC_FILE=$(CURDIR)/constraints/func.sdc

# Cells by unit for the area table, from synthesis of the RTL alone
CELL_PLAN_DIR ?= build/cell_plan

.PHONY: cell-plan

cell-plan:
	mkdir -p $(CELL_PLAN_DIR)
	cd $(CELL_PLAN_DIR) && yosys -q -l cell_plan.log -c $(CURDIR)/scripts/cell_plan.tcl
