# Timing repair of a routed level

flow_eco = $(FLOW_BUILD)/$(1)/eco

# ORFS call for the repair of one level, with every product under build/flow/LEVEL/eco
define flow_orfs_eco
$(call flow_orfs,$(1)) \
  FLOW_VARIANT=eco \
  RESULTS_DIR=$(call flow_eco,$(1))/results \
  LOG_DIR=$(call flow_eco,$(1))/logs \
  REPORTS_DIR=$(call flow_eco,$(1))/reports \
  OBJECTS_DIR=$(call flow_eco,$(1))/objects \
  SDC_FILE=$(call flow_eco,$(1))/$(1)_flow.sdc \
  ECO_ROUTED_RESULTS=$(call flow_results,$(1)) \
  ECO_ROUTED_REPORTS=$(FLOW_BUILD)/$(1)/reports
endef

# Per level settings of the repair. Neither level moves registers on its clock
# tree here: the trees meet the port skew and clock slew limits themselves.
LINK_ECO_SETTINGS =
TOP_ECO_SETTINGS =

# Repair after detailed routing, then the final report and GDS of ORFS (1: level, 2: target prefix, 3: route settings,
# 4: repair settings)
# The repair writes 6_1_fill, which the final report reads.
define flow_eco_rules
$(2)-eco: $(2)-final
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/eco \
	  --inputs $$(call flow_results,$(1))/6_final.odb $$(call flow_results,$(1))/6_final.spef \
	    $$(FLOW_BUILD)/$(1)/reports/5_route_drc.rpt \
	    $$(FLOW_ROOT)/flow/eco.tcl $$(FLOW_ROOT)/flow/eco_cells.tcl $$(FLOW_ROOT)/flow/eco_unrouted.tcl \
	    $$(FLOW_ROOT)/flow/eco.mk $$(call flow_constraints_of,$(1)) \
	    $$(wildcard $$(FLOW_ROOT)/flow/eco/$(1).sdc) $$(call flow_views_of,$(1)) \
	  --settings "$$($(3)) $$($(4))" \
	  --outputs $$(call flow_eco,$(1))/results/6_final.odb $$(call flow_eco,$(1))/results/6_final.gds \
	    $$(call flow_eco,$(1))/results/6_final.spef \
	  -- bash -c 'mkdir -p $$(call flow_eco,$(1)) && \
	    echo "source $$(call flow_sdc_of,$(1))" > $$(call flow_eco,$(1))/$(1)_flow.sdc && \
	    $$(call flow_orfs_eco,$(1)) $$($(3)) $$($(4)) RUN_SCRIPT=$$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run && \
	    cp $$(call flow_eco,$(1))/results/6_1_fill.sdc $$(call flow_eco,$(1))/results/6_final.sdc && \
	    $$(call flow_orfs_eco,$(1)) $$($(3)) $$($(4)) do-6_report do-gds'
endef

.PHONY: link-eco top-eco

$(eval $(call flow_eco_rules,rru_link,link,LINK_ROUTE_SETTINGS,LINK_ECO_SETTINGS))
$(eval $(call flow_eco_rules,rru_top,top,TOP_ROUTE_SETTINGS,TOP_ECO_SETTINGS))
