# Flow targets: ORFS synthesis, then our own Tcl stages
#
# A stage reruns when the content of its inputs changes, not their dates. Each stage has a stamp
# file holding a hash of its inputs and of the stamp before it; the stamp is rewritten only when
# that hash changes, and the stage's database depends on the stamp alone.

FLOW_THREADS := 6
FLOW_SEED := 42
FLOW_VARIANT ?= base
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))

FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/jember_warp/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/jember_warp/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
FLOW_SDC := constraints/flow.sdc constraints/jember_warp.sdc

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) FLOW_SEED=$(FLOW_SEED) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))"

SYNTH_ODB := $(FLOW_RESULTS)/1_synth.odb
SCAN_ODB := $(FLOW_RESULTS)/2_1_scan.odb
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_2_floorplan.odb
PDN_ODB := $(FLOW_RESULTS)/2_3_pdn.odb
GLOBAL_PLACE_ODB := $(FLOW_RESULTS)/3_1_global_place.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

.PHONY: synth floorplan place flow-ci check-floorplan flow-ci-fault flow-force

synth: $(SYNTH_ODB)
floorplan: $(PDN_ODB)
place: $(PLACED_ODB)

# CI runs through global placement and holds that database to its checks.
flow-ci: $(GLOBAL_PLACE_ODB) flow-ci-fault
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_1_ci_checks STAGE_ODB=$(GLOBAL_PLACE_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan RUN_LOG_NAME_STEM=3_1_check_floorplan STAGE_ODB=$(GLOBAL_PLACE_ODB)

check-floorplan: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan RUN_LOG_NAME_STEM=3_check_floorplan STAGE_ODB=$(PLACED_ODB)

# Both checks must fail on a damaged copy of the database and the constraints, and name the damage.
DAMAGED_LOG = $(FLOW_LOGS)/3_1_damaged_$(1).log

flow-ci-fault: $(GLOBAL_PLACE_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/damage.tcl RUN_LOG_NAME_STEM=3_1_damage STAGE_ODB=$(GLOBAL_PLACE_ODB)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan RUN_LOG_NAME_STEM=3_1_damaged_floorplan \
		STAGE_ODB=$(FLOW_RESULTS)/damaged.odb; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q "MISS orientation" $(call DAMAGED_LOG,floorplan)
	grep -q "MISS pin side" $(call DAMAGED_LOG,floorplan)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_1_damaged_ci \
		STAGE_ODB=$(FLOW_RESULTS)/damaged.odb SDC_FILE=$(CURDIR)/$(FLOW_RESULTS)/damaged.sdc; then \
		echo "ci_checks passed a damaged database"; exit 1; fi
	grep -q "FAIL constraint matches nothing" $(call DAMAGED_LOG,ci)
	grep -q "FAIL check_setup" $(call DAMAGED_LOG,ci)
	grep -q "FAIL macro" $(call DAMAGED_LOG,ci)
	grep -q "FAIL supply pin" $(call DAMAGED_LOG,ci)

# Stamps
define write_stamp
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F) changed"; fi
endef

flow-force:

$(FLOW_STAMPS)/synth.stamp: flow-force
	$(call write_stamp,$(FLOW_RTL) flow/config.mk flow/synth.tcl $(FLOW_SDC),$(FLOW_THREADS))

$(FLOW_STAMPS)/scan.stamp: $(FLOW_STAMPS)/synth.stamp flow-force
	$(call write_stamp,$< flow/load.tcl flow/wire_rc.tcl flow/scan.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/floorplan.stamp: $(FLOW_STAMPS)/scan.stamp flow-force
	$(call write_stamp,$< flow/floorplan.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/pdn.stamp: $(FLOW_STAMPS)/floorplan.stamp flow-force
	$(call write_stamp,$< flow/pdn.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/global_place.stamp: $(FLOW_STAMPS)/pdn.stamp flow-force
	$(call write_stamp,$< flow/global_place.tcl flow/scan_stitch.tcl,$(FLOW_THREADS) $(FLOW_SEED))

$(FLOW_STAMPS)/place.stamp: $(FLOW_STAMPS)/global_place.stamp flow-force
	$(call write_stamp,$< flow/detail_place.tcl flow/report_timing.tcl constraints/func.sdc,$(FLOW_THREADS))

# Stages
$(SYNTH_ODB): $(FLOW_STAMPS)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth

$(SCAN_ODB): $(FLOW_STAMPS)/scan.stamp | $(SYNTH_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan.tcl RUN_LOG_NAME_STEM=2_1_scan

$(FLOORPLAN_ODB): $(FLOW_STAMPS)/floorplan.stamp | $(SCAN_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=2_2_floorplan

$(PDN_ODB): $(FLOW_STAMPS)/pdn.stamp | $(FLOORPLAN_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pdn.tcl RUN_LOG_NAME_STEM=2_3_pdn

$(GLOBAL_PLACE_ODB): $(FLOW_STAMPS)/global_place.stamp | $(PDN_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_place.tcl RUN_LOG_NAME_STEM=3_1_global_place

# Placed timing is reported in functional mode, setup at the slow corner and hold at the fast one,
# each corner in a session of its own.
$(PLACED_ODB): $(FLOW_STAMPS)/place.stamp | $(GLOBAL_PLACE_ODB)
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_place.tcl RUN_LOG_NAME_STEM=3_2_detail_place
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing_$$corner \
			CORNERS=$$corner SDC_FILE=$(CURDIR)/constraints/func.sdc || exit 1; \
	done
