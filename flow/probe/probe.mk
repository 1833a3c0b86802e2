# Tree probe of the top from its placement, under build/flow/rru_top/PROBE_NAME:
# the north strip's register sinks on PROBE_NORTH_SECTIONS roots of their own,
# each behind PROBE_NORTH_DELAY delay buffers, and with PROBE_SIDE_ROOT the
# sinks outside the central channel on one more root (PROBE_KEEP_MUX marks
# the clock multiplexer not to be touched),
# then the balance step, and the arrival spread of the probe and of the top's
# own tree at both corners. It reads the top's placement and tree as they stand
# and runs nothing before them.
PROBE_NAME ?= probe_north
PROBE_NORTH = $(FLOW_BUILD)/rru_top/$(PROBE_NAME)
PROBE_NORTH_SECTIONS ?= 1
PROBE_NORTH_DELAY ?= 0
PROBE_SIDE_ROOT ?= 0
PROBE_KEEP_MUX ?= 0
# PROBE_WIRED=1 reads the constraints after the wires are estimated in the balance
# and repair steps (flow/probe/wired.sdc), so that the ports' reference is the
# register nearest the mean arrival with wires; the flow's own scripts do so
# from ee9bd59, so this repeats the probe runs made before it
PROBE_WIRED ?= 0
# PROBE_NORTH_BALANCE=1 delays the north root until its registers meet the core's
# at the slow corner, after the flow's balance step (flow/north_balance.tcl)
PROBE_NORTH_BALANCE ?= 0
# PROBE_SIDE_AT: mean (a root at the mean of those sinks), channel (a root in the
# central channel) or north (those sinks on the first north root)
PROBE_SIDE_AT ?= mean
PROBE_NORTH_ORFS = $(call flow_orfs,rru_top) $(TOP_CTS_SETTINGS) \
  RESULTS_DIR=$(PROBE_NORTH)/results LOG_DIR=$(PROBE_NORTH)/logs \
  REPORTS_DIR=$(PROBE_NORTH)/reports OBJECTS_DIR=$(PROBE_NORTH)/objects \
  $(if $(filter 1,$(PROBE_WIRED)),FLOW_SDC=$(FLOW_ROOT)/flow/probe/wired.sdc PROBE_FLOW_SDC=$(FLOW_BUILD)/rru_top/rru_top_flow.sdc)

.PHONY: top-probe-north
top-probe-north:
	rm -rf $(PROBE_NORTH) && mkdir -p $(PROBE_NORTH)/results $(PROBE_NORTH)/logs $(PROBE_NORTH)/reports
	cp $(call flow_results,rru_top)/3_place.odb $(call flow_results,rru_top)/3_place.sdc \
	  $(call flow_results,rru_top)/scan_chains.json $(call flow_results,rru_top)/mem.json \
	  $(call flow_results,rru_top)/clock_period.txt $(PROBE_NORTH)/results/
	cp -r $(FLOW_BUILD)/rru_top/objects $(PROBE_NORTH)/objects
	$(PROBE_NORTH_ORFS) PRE_CTS_TCL=$(FLOW_ROOT)/flow/north_roots.tcl \
	  NORTH_ROOT_SECTIONS=$(PROBE_NORTH_SECTIONS) NORTH_ROOT_DELAY=$(PROBE_NORTH_DELAY) NORTH_SIDE_ROOT=$(PROBE_SIDE_ROOT) NORTH_KEEP_MUX=$(PROBE_KEEP_MUX) NORTH_SIDE_AT=$(PROBE_SIDE_AT) do-4_1_cts
	$(PROBE_NORTH_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=4_1_balance run
	$(if $(filter 1,$(PROBE_NORTH_BALANCE)),$(PROBE_NORTH_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/north_balance.tcl RUN_LOG_NAME_STEM=4_1_north_balance run)
	for corner in slow fast; do \
	  $(PROBE_NORTH_ORFS) CORNERS=$$corner PROBE_ODB=$(call flow_results,rru_top)/4_1_cts.odb \
	    NUM_CORES=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/probe/tree_spread.tcl RUN_LOG_NAME_STEM=spread_top_$$corner run && \
	  $(PROBE_NORTH_ORFS) CORNERS=$$corner PROBE_ODB=$(PROBE_NORTH)/results/4_1_cts.odb \
	    NUM_CORES=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/probe/tree_spread.tcl RUN_LOG_NAME_STEM=spread_probe_$$corner run \
	  || exit 1; \
	done
	grep -h '^tree_spread:' $(PROBE_NORTH)/logs/spread_*.log

# The probe's tree repaired and routed globally as the flow does, after
# make top-probe-north
.PHONY: top-probe-north-grt
top-probe-north-grt:
	$(PROBE_NORTH_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair run
	cp $(PROBE_NORTH)/results/4_2_cts_repair.odb $(PROBE_NORTH)/results/4_cts.odb
	cp $(PROBE_NORTH)/results/4_2_cts_repair.sdc $(PROBE_NORTH)/results/4_cts.sdc
	$(PROBE_NORTH_ORFS) $(TOP_ROUTE_SETTINGS) do-5_1_grt
	grep -h -E 'setup wns|hold buffers' $(PROBE_NORTH)/logs/5_1_grt.log

# Hold misses before the repair, grouped by start and end, for the top's own tree
# and for the probe's, at the fast corner (after make top-probe-north)
.PHONY: top-probe-hold
top-probe-hold:
	$(PROBE_NORTH_ORFS) CORNERS=fast PROBE_ODB=$(call flow_results,rru_top)/4_1_cts.odb \
	  NUM_CORES=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/probe/hold_groups.tcl RUN_LOG_NAME_STEM=hold_top_fast run
	$(PROBE_NORTH_ORFS) CORNERS=fast PROBE_ODB=$(PROBE_NORTH)/results/4_1_cts.odb \
	  NUM_CORES=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/probe/hold_groups.tcl RUN_LOG_NAME_STEM=hold_probe_fast run
	grep -h '^hold_groups:' $(PROBE_NORTH)/logs/hold_*_fast.log
