# Third repair round on the second round's layout (flow/eco_round3.tcl), under
# build/flow/LEVEL/eco3: flavour changes on the buffers that clock one
# partition alone, for the misses on paths between the top and that
# partition, judged one corner a session. No cell moves and no net is routed
# again, so the stage only writes the database, its final report and a new
# GDS.
flow_eco3 = $(FLOW_BUILD)/$(1)/eco3

define flow_orfs_eco3
$(call flow_orfs,$(1)) \
  FLOW_VARIANT=eco3 \
  RESULTS_DIR=$(call flow_eco3,$(1))/results \
  LOG_DIR=$(call flow_eco3,$(1))/logs \
  REPORTS_DIR=$(call flow_eco3,$(1))/reports \
  OBJECTS_DIR=$(call flow_eco3,$(1))/objects \
  SDC_FILE=$(call flow_eco3,$(1))/$(1)_flow.sdc \
  ECO_ROUTED_RESULTS=$(call flow_eco2,$(1))/results
endef

define flow_eco3_rules
$(2)-eco3: $(2)-eco2
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/eco3 \
	  --inputs $$(call flow_eco2,$(1))/results/6_final.odb $$(call flow_eco2,$(1))/results/6_final.spef \
	    $$(FLOW_ROOT)/flow/eco_round3.tcl $$(FLOW_ROOT)/flow/eco3.mk $$(call flow_constraints_of,$(1)) \
	    $$(wildcard $$(FLOW_ROOT)/flow/eco/$(1).sdc) \
	  --settings "$$($(3)) $$($(4))" \
	  --outputs $$(call flow_eco3,$(1))/results/6_final.odb $$(call flow_eco3,$(1))/results/6_final.gds \
	    $$(call flow_eco3,$(1))/results/6_final.spef \
	  -- bash -c 'mkdir -p $$(call flow_eco3,$(1)) && \
	    echo "source $$(call flow_sdc_of,$(1))" > $$(call flow_eco3,$(1))/$(1)_flow.sdc && \
	    $$(call flow_orfs_eco3,$(1)) $$($(3)) $$($(4)) CORNERS=slow ECO3_PHASE=measure RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco_round3.tcl RUN_LOG_NAME_STEM=6_eco3_slow run && \
	    $$(call flow_orfs_eco3,$(1)) $$($(3)) $$($(4)) CORNERS=fast ECO3_PHASE=measure RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco_round3.tcl RUN_LOG_NAME_STEM=6_eco3_fast run && \
	    $$(call flow_orfs_eco3,$(1)) $$($(3)) $$($(4)) ECO3_PHASE=apply RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco_round3.tcl RUN_LOG_NAME_STEM=6_eco3 run && \
	    cp $$(call flow_eco3,$(1))/results/6_1_fill.sdc $$(call flow_eco3,$(1))/results/6_final.sdc && \
	    $$(call flow_orfs_eco3,$(1)) $$($(3)) $$($(4)) do-6_report do-gds'
endef

.PHONY: top-eco3
$(eval $(call flow_eco3_rules,rru_top,top,TOP_ROUTE_SETTINGS,TOP_ECO_SETTINGS))
