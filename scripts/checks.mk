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
SRAM_HOLD_DESIGN ?= $(FINAL_ODB)
SRAM_HOLD_SPEFS ?= slow $(abspath $(FLOW_RESULTS))/5_3_eco_slow.spef fast $(abspath $(FLOW_RESULTS))/5_3_eco_fast.spef

.PHONY: check-capture-timing check-cell-budget check-sram-hold

check-capture-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_capture_timing.tcl RUN_LOG_NAME_STEM=check_capture_timing \
		STAGE_ODB=$(abspath $(CAPTURE_TIMING_DESIGN)) CORNERS=slow SDC_FILE=$(CURDIR)/constraints/func.sdc

check-cell-budget:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cell_budget.tcl RUN_LOG_NAME_STEM=check_cell_budget \
		STAGE_ODB=$(abspath $(CELL_BUDGET_DESIGN))

check-sram-hold:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_sram_hold.tcl RUN_LOG_NAME_STEM=check_sram_hold \
		STAGE_ODB=$(abspath $(SRAM_HOLD_DESIGN)) STAGE_SPEFS="$(SRAM_HOLD_SPEFS)" CORNERS="slow fast" \
		SDC_FILE=$(CURDIR)/constraints/func.sdc

# Cells by unit for the area table, from synthesis of the RTL alone
CELL_PLAN_DIR ?= build/cell_plan

.PHONY: cell-plan

cell-plan:
	mkdir -p $(CELL_PLAN_DIR)
	cd $(CELL_PLAN_DIR) && yosys -q -l cell_plan.log -c $(CURDIR)/scripts/cell_plan.tcl

# Clock tree slew at every pin against the constraints' clock-path limit, at each corner and
# mode in a session of its own. Every session runs even when one before it fails.
TREE_SLEW_DESIGN ?= $(FINAL_ODB)

.PHONY: check-tree-slew

check-tree-slew:
	failed=0; \
	for corner in slow typ fast; do \
		for mode in func shift; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_tree_slew.tcl RUN_LOG_NAME_STEM=check_tree_slew_$${mode}_$$corner \
				STAGE_ODB=$(abspath $(TREE_SLEW_DESIGN)) CORNERS=$$corner SDC_FILE=$(CURDIR)/constraints/$$mode.sdc || failed=1; \
		done; \
	done; \
	exit $$failed

# scan_en in the scan mode: its buffering, the slew at its loads and the worst setup and hold of
# every scan-enable and test-enable pin, at each corner in a session of its own. Fails where a scan
# flop or clock gate has no timed path from scan_en.
SCAN_ENABLE_DESIGN ?= $(FINAL_ODB)

.PHONY: scan-enable-report

scan-enable-report:
	failed=0; \
	for corner in slow typ fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=scan_enable_report_$$corner \
			STAGE_ODB=$(abspath $(SCAN_ENABLE_DESIGN)) CORNERS=$$corner SDC_FILE=$(CURDIR)/constraints/shift.sdc || failed=1; \
	done; \
	exit $$failed

# Fetch and stream outputs: the register behind each, the cells between it and the pin and its
# distance (fails unless the three handshake outputs come from a register through the port buffer
# alone), then the timing models' clock to output at each corner against the port's spread.
PORT_OUTPUTS_DESIGN ?= $(FINAL_ODB)

.PHONY: port-outputs port-clock-to-output

port-outputs:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_outputs.tcl RUN_LOG_NAME_STEM=port_outputs \
		STAGE_ODB=$(abspath $(PORT_OUTPUTS_DESIGN))

port-clock-to-output:
	python3 scripts/port_clock_to_output.py $(VIEWS_DIR)

# Figures for the run record: standard-cell power by class of cell from the sign-off run's
# workload activity at the typical corner, cell outputs without a load, and hold cells by the
# class of path that they serve
POWER_SPLIT_DESIGN ?= $(FINAL_ODB)
POWER_SPLIT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
POWER_SPLIT_SIGNOFF ?= $(SIGNOFF_REPORTS)
UNLOADED_OUTPUTS_DESIGN ?= $(FINAL_ODB)
HOLD_CLASSES_DESIGN ?= $(FLOW_RESULTS)/4_cts.odb
HOLD_CLASSES_OUT ?= $(FLOW_RESULTS)/hold_classes

.PHONY: power-split unloaded-outputs hold-classes

power-split:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_split.tcl RUN_LOG_NAME_STEM=power_split \
		STAGE_ODB=$(abspath $(POWER_SPLIT_DESIGN)) STAGE_PARASITICS=$(abspath $(POWER_SPLIT_SPEF)) \
		POWER_ACTIVITY=$(abspath $(POWER_SPLIT_SIGNOFF))/activity/activity.tcl \
		SIGNOFF_REPORT=$(abspath $(POWER_SPLIT_SIGNOFF))/report.json \
		CORNERS=typ SDC_FILE=$(CURDIR)/constraints/func.sdc

unloaded-outputs:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/unloaded_outputs.tcl RUN_LOG_NAME_STEM=unloaded_outputs \
		STAGE_ODB=$(abspath $(UNLOADED_OUTPUTS_DESIGN))

hold-classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_cells \
		HOLD_CLASSES_PHASE=cells STAGE_ODB=$(abspath $(HOLD_CLASSES_DESIGN)) HOLD_CLASSES_OUT=$(abspath $(HOLD_CLASSES_OUT)) \
		CORNERS="slow fast" SDC_FILE=$(CURDIR)/constraints/flow.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_paths \
		HOLD_CLASSES_PHASE=paths HOLD_CLASSES_OUT=$(abspath $(HOLD_CLASSES_OUT)) \
		CORNERS="slow fast" SDC_FILE=$(CURDIR)/constraints/flow.sdc
	python3 scripts/hold_classes.py $(HOLD_CLASSES_OUT)

# Seeded faults in the handshake output registers, each caught by its assertion in the bench
.PHONY: port-register-faults

port-register-faults:
	scripts/port_register_faults
