# Back-end targets after placement: clock tree, routing, final database and GDS
# Included after flow/flow.mk, whose stamps, paths and ORFS call it extends.

CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
ECO_ODB := $(FLOW_RESULTS)/5_3_eco.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

.PHONY: cts grt route eco final gds

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# Stamps
# BACKEND_START = place takes the variant's placed database as given, for a variant whose earlier
# stages were not run here. Its stamp then hashes that database instead of the placement stamps.
ifeq ($(BACKEND_START),place)
$(FLOW_STAMPS)/cts.stamp: flow-force
	$(call write_stamp,$(PLACED_ODB) flow/cts.tcl flow/scan_enable_tree.tcl flow/scan_reorder.tcl flow/rebuffer_chains.tcl flow/load.tcl flow/load_tree.tcl flow/wire_rc.tcl flow/stage_timing.tcl scripts/clock_report.tcl $(FLOW_SDC) constraints/func.sdc,$(FLOW_THREADS))
else
$(FLOW_STAMPS)/cts.stamp: $(FLOW_STAMPS)/place.stamp flow-force
	$(call write_stamp,$< flow/cts.tcl flow/scan_enable_tree.tcl flow/scan_reorder.tcl flow/rebuffer_chains.tcl flow/load.tcl flow/load_tree.tcl flow/wire_rc.tcl flow/stage_timing.tcl scripts/clock_report.tcl $(FLOW_SDC) constraints/func.sdc,$(FLOW_THREADS))

$(CTS_ODB): | $(PLACED_ODB)
endif

$(FLOW_STAMPS)/grt.stamp: $(FLOW_STAMPS)/cts.stamp flow-force
	$(call write_stamp,$< flow/global_route.tcl flow/rebuffer_chains.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/route.stamp: $(FLOW_STAMPS)/grt.stamp flow-force
	$(call write_stamp,$< flow/detail_route.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/eco.stamp: $(FLOW_STAMPS)/route.stamp flow-force
	$(call write_stamp,$< flow/eco.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/final.stamp: $(FLOW_STAMPS)/eco.stamp flow-force
	$(call write_stamp,$< flow/final.tcl,$(FLOW_THREADS))

$(FLOW_STAMPS)/gds.stamp: $(FLOW_STAMPS)/final.stamp flow-force
	$(call write_stamp,$<,)

# Stage reports at one corner each: timing and the clock tree by group. A report that fails
# removes the stage's database, so that the next make runs the stage again.
STAGE_REPORTS = for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl RUN_LOG_NAME_STEM=$(2)_timing_$$corner \
			STAGE_ODB=$(CURDIR)/$(1) STAGE_PARASITICS=$(3) CORNERS=$$corner SDC_FILE=$(CURDIR)/constraints/func.sdc && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(2)_clock_$$corner \
			STAGE_ODB=$(CURDIR)/$(1) STAGE_PARASITICS=$(3) CORNERS=$$corner SDC_FILE=$(CURDIR)/constraints/func.sdc \
		|| { rm -f $(1); exit 1; }; \
	done

# Stages
$(CTS_ODB): $(FLOW_STAMPS)/cts.stamp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(call STAGE_REPORTS,$@,4_2,placement)

# The picture and the congestion report of the global route are read before detailed routing. The
# stage reports use placement estimates, since a new session has no global routes to estimate from;
# the figures on routed estimates are in the stage log.
$(GRT_ODB): $(FLOW_STAMPS)/grt.stamp | $(CTS_ODB)
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(call STAGE_REPORTS,$@,5_1,placement)

$(ROUTE_ODB): $(FLOW_STAMPS)/route.stamp | $(GRT_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route

# Repair on the routed database with extracted parasitics, then incremental routing
$(ECO_ODB): $(FLOW_STAMPS)/eco.stamp | $(ROUTE_ODB)
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco

$(FINAL_ODB): $(FLOW_STAMPS)/final.stamp | $(ECO_ODB)
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=6_1_final
	$(call STAGE_REPORTS,$@,6_2,$(CURDIR)/$(FLOW_RESULTS)/6_final.spef)

# The GDS is streamed by the ORFS KLayout step from the final DEF. Pin shapes then get their
# labels on the text datatype that the kit's decks read.
$(FINAL_GDS): $(FLOW_STAMPS)/gds.stamp | $(FINAL_ODB)
	rm -f $(FLOW_RESULTS)/6_1_merged.gds $@
	$(ORFS) do-gds ADDITIONAL_GDS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# Hand-off views: GDS, abstract LEF, netlist, and for each corner SPEF, Liberty and the SDC of
# both modes. Each corner and mode has a session of its own.
VIEWS_DIR := $(FLOW_RESULTS)/views

.PHONY: views views-readback

views: $(FINAL_GDS)
	rm -rf $(VIEWS_DIR)
	for corner in slow typ fast; do \
		for mode in func shift; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner \
				CORNERS=$$corner VIEWS_MODE=$$mode SDC_FILE=$(CURDIR)/constraints/$$mode.sdc || exit 1; \
		done; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/jember_warp.gds
	cp $(FLOW_RESULTS)/5_3_eco_slow.spef $(VIEWS_DIR)/jember_warp_slow.spef
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/jember_warp_typ.spef
	cp $(FLOW_RESULTS)/5_3_eco_fast.spef $(VIEWS_DIR)/jember_warp_fast.spef
	ls -l $(VIEWS_DIR)

# The views read back beside the kit: LEF and Liberty in OpenROAD, then the netlist with the
# SPEF and SDC of each corner and mode against the sign-off run's slack
SIGNOFF_REPORTS := build/signoff/jember_warp

views-readback:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_readback.tcl RUN_LOG_NAME_STEM=7_readback_abstract \
		READBACK_PART=abstract VIEWS_DIR=$(abspath $(VIEWS_DIR))
	failed=0; \
	for corner in slow fast; do \
		for mode in func shift; do \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views_readback.tcl RUN_LOG_NAME_STEM=7_readback_$${mode}_$$corner \
				READBACK_PART=timing READBACK_MODE=$$mode READBACK_CORNER=$$corner \
				VIEWS_DIR=$(abspath $(VIEWS_DIR)) SIGNOFF_DIR=$(abspath $(SIGNOFF_REPORTS)) || failed=1; \
		done; \
	done; \
	exit $$failed
