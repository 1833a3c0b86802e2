# Second repair round on the first round's layout (flow/eco_round2.tcl), under
# build/flow/LEVEL/eco2: the top's first round left setup, hold, port skew and
# slew misses that it had judged before their wires existed. Where the round's
# detailed route ends with violations, flow/eco_reroute.tcl routes their nets
# again, split by buffers where flow/eco2/LEVEL.tcl says.
flow_eco2 = $(FLOW_BUILD)/$(1)/eco2

define flow_orfs_eco2
$(call flow_orfs,$(1)) \
  FLOW_VARIANT=eco2 \
  RESULTS_DIR=$(call flow_eco2,$(1))/results \
  LOG_DIR=$(call flow_eco2,$(1))/logs \
  REPORTS_DIR=$(call flow_eco2,$(1))/reports \
  OBJECTS_DIR=$(call flow_eco2,$(1))/objects \
  SDC_FILE=$(call flow_eco2,$(1))/$(1)_flow.sdc \
  ECO_ROUTED_RESULTS=$(call flow_eco,$(1))/results
endef

define flow_eco2_rules
$(2)-eco2: $(2)-eco
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/eco2 \
	  --inputs $$(call flow_eco,$(1))/results/6_final.odb $$(call flow_eco,$(1))/results/6_final.spef \
	    $$(FLOW_ROOT)/flow/eco_round2.tcl $$(FLOW_ROOT)/flow/eco_reroute.tcl $$(FLOW_ROOT)/flow/eco_clock.tcl \
	    $$(FLOW_ROOT)/flow/eco_unrouted.tcl \
	    $$(FLOW_ROOT)/flow/eco2.mk $$(call flow_constraints_of,$(1)) \
	    $$(wildcard $$(FLOW_ROOT)/flow/eco/$(1).sdc) $$(wildcard $$(FLOW_ROOT)/flow/eco2/$(1).tcl) \
	  --settings "$$($(3)) $$($(4))" \
	  --outputs $$(call flow_eco2,$(1))/results/6_final.odb $$(call flow_eco2,$(1))/results/6_final.gds \
	    $$(call flow_eco2,$(1))/results/6_final.spef \
	  -- bash -c 'mkdir -p $$(call flow_eco2,$(1)) && \
	    echo "source $$(call flow_sdc_of,$(1))" > $$(call flow_eco2,$(1))/$(1)_flow.sdc && \
	    $$(call flow_orfs_eco2,$(1)) $$($(3)) $$($(4)) RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco_round2.tcl RUN_LOG_NAME_STEM=6_eco2 run && \
	    $$(call flow_orfs_eco2,$(1)) $$($(3)) $$($(4)) RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=6_eco2_reroute run && \
	    cp $$(call flow_eco2,$(1))/results/6_1_fill.sdc $$(call flow_eco2,$(1))/results/6_final.sdc && \
	    $$(call flow_orfs_eco2,$(1)) $$($(3)) $$($(4)) do-6_report do-gds'
endef

.PHONY: top-eco2
$(eval $(call flow_eco2_rules,rru_top,top,TOP_ROUTE_SETTINGS,TOP_ECO_SETTINGS))
