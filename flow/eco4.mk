# Fourth repair round on the third round's layout (flow/eco_round4.tcl), under
# build/flow/LEVEL/eco4: clock repeaters for the register clock pins over the
# slew limit, placed, legalised and routed, then the final report's
# extraction and a new GDS.
flow_eco4 = $(FLOW_BUILD)/$(1)/eco4

define flow_orfs_eco4
$(call flow_orfs,$(1)) \
  FLOW_VARIANT=eco4 \
  RESULTS_DIR=$(call flow_eco4,$(1))/results \
  LOG_DIR=$(call flow_eco4,$(1))/logs \
  REPORTS_DIR=$(call flow_eco4,$(1))/reports \
  OBJECTS_DIR=$(call flow_eco4,$(1))/objects \
  SDC_FILE=$(call flow_eco4,$(1))/$(1)_flow.sdc \
  ECO_ROUTED_RESULTS=$(call flow_eco3,$(1))/results
endef

define flow_eco4_rules
$(2)-eco4: $(2)-eco3
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/eco4 \
	  --inputs $$(call flow_eco3,$(1))/results/6_final.odb $$(call flow_eco3,$(1))/results/6_final.spef \
	    $$(FLOW_ROOT)/flow/eco_round4.tcl $$(FLOW_ROOT)/flow/eco_clock.tcl $$(FLOW_ROOT)/flow/eco_unrouted.tcl \
	    $$(FLOW_ROOT)/flow/eco4.mk $$(call flow_constraints_of,$(1)) \
	  --settings "$$($(3)) $$($(4))" \
	  --outputs $$(call flow_eco4,$(1))/results/6_final.odb $$(call flow_eco4,$(1))/results/6_final.gds \
	    $$(call flow_eco4,$(1))/results/6_final.spef \
	  -- bash -c 'mkdir -p $$(call flow_eco4,$(1)) && \
	    echo "source $$(call flow_sdc_of,$(1))" > $$(call flow_eco4,$(1))/$(1)_flow.sdc && \
	    $$(call flow_orfs_eco4,$(1)) $$($(3)) $$($(4)) RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco_round4.tcl RUN_LOG_NAME_STEM=6_eco4 run && \
	    cp $$(call flow_eco4,$(1))/results/6_1_fill.sdc $$(call flow_eco4,$(1))/results/6_final.sdc && \
	    $$(call flow_orfs_eco4,$(1)) $$($(3)) $$($(4)) do-6_report do-gds'
endef

.PHONY: top-eco4
$(eval $(call flow_eco4_rules,rru_top,top,TOP_ROUTE_SETTINGS,TOP_ECO_SETTINGS))
