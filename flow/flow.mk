# Physical flow of rru_link and rru_top

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
# Thread count of every OpenROAD step. Runs repeat exactly only at one count, and a stage
# reruns when it changes, so CI and make signoff both use this one.
FLOW_CORES ?= 8
FLOW_PYTHON ?= python3
FLOW_OPENROAD_PYTHON = openroad -python -no_init -exit
FLOW_STAGE = $(FLOW_PYTHON) $(FLOW_ROOT)/flow/stage.py

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it comes from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LINK_SDC ?= $(FLOW_ROOT)/constraints/rru_link.sdc
TOP_SDC ?= $(FLOW_ROOT)/constraints/rru_top.sdc
# Stage that the partition's views come from: eco (the final layout after the
# post-route repair), 6_final, 4_cts or 3_place
LINK_ABSTRACT_SOURCE ?= eco
LINK_VIEWS = $(FLOW_BUILD)/rru_link/views
# The partition's views, which the top's stages from its tree on read for the
# partitions' clock latency and timing
LINK_VIEW_FILES = $(LINK_VIEWS)/rru_link.lef $(foreach corner,slow fast typical,$(LINK_VIEWS)/rru_link_$(corner).lib)
flow_views_of = $(if $(filter rru_top,$(1)),$(LINK_VIEW_FILES))

include $(FLOW_ROOT)/flow/route.mk
include $(FLOW_ROOT)/flow/eco.mk
include $(FLOW_ROOT)/flow/handoff.mk

flow_results = $(FLOW_BUILD)/$(1)/results
flow_sdc_of = $(if $(filter rru_link,$(1)),$(LINK_SDC),$(TOP_SDC))
flow_period = $(shell sed -nE 's/.*create_clock.*-period\s+([0-9.]+).*/\1/p' $(1) | head -1)

# ORFS call for one level, with every product under build/flow/LEVEL
# ORFS steps named together must run in order, so its make is serial even under make -j.
define flow_orfs
$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  FLOORPLAN_MK=$(FLOW_BUILD)/$(1)/floorplan.mk \
  FLOORPLAN_DATA=$(FLOW_BUILD)/$(1)/floorplan.tcl \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  LINK_VIEWS=$(LINK_VIEWS) \
  SDC_FILE=$(FLOW_BUILD)/$(1)/$(1)_flow.sdc \
  ABC_CLOCK_PERIOD_IN_PS=$(call flow_period,$(call flow_sdc_of,$(1)))
endef

FLOW_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_CONSTRAINTS = $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
LINK_CONSTRAINTS = $(LINK_SDC) $(FLOW_ROOT)/constraints/rru_common.sdc
flow_constraints_of = $(if $(filter rru_link,$(1)),$(LINK_CONSTRAINTS),$(FLOW_CONSTRAINTS))
FLOW_SYNTH = $(FLOW_ROOT)/flow/synth.mk
FLOW_COMMON = $(FLOW_ROOT)/flow/common.mk $(FLOW_SYNTH) $(FLOW_ROOT)/flow/place.mk
FLOW_FLOORPLAN_TOOLS = $(FLOW_ROOT)/flow/floorplan.py $(FLOW_ROOT)/flow/floorplan.toml \
  $(FLOW_ROOT)/flow/macros.tcl $(FLOW_ROOT)/flow/post_floorplan.tcl $(FLOW_ROOT)/flow/scan/scan_swap.tcl
FLOW_PLACE_HOOKS = $(FLOW_ROOT)/flow/pins.tcl $(FLOW_ROOT)/flow/global_place.tcl \
  $(FLOW_ROOT)/flow/report_place.tcl $(FLOW_ROOT)/flow/scan/scan_stitch.tcl

# Synthesis, floorplan and placement of one level (1: level, 2: target prefix, 3: extra synthesis inputs, 4: floorplan arguments)
# ORFS copies the SDC into its results, so the flow reads a one-line SDC that
# sources the project's own, which finds its common file beside itself. That
# one line is all that the results' SDC holds, so the floorplan and placement
# stages list the project's constraints as inputs of their own.
define flow_level_rules
$(2)-synth: $(if $(3),link-abstract)
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/synth \
	  --inputs $$(FLOW_RTL) $$(call flow_constraints_of,$(1)) $$(FLOW_SYNTH) $$(FLOW_ROOT)/flow/$(1)/config.mk $(3) \
	  --outputs $$(call flow_results,$(1))/1_synth.odb $$(call flow_results,$(1))/1_synth.sdc \
	  -- bash -c 'mkdir -p $$(FLOW_BUILD)/$(1) && \
	    echo "source $$(call flow_sdc_of,$(1))" > $$(FLOW_BUILD)/$(1)/$(1)_flow.sdc && \
	    $$(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth'

$(2)-floorplan: $(2)-synth
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/floorplan \
	  --inputs $$(call flow_results,$(1))/1_2_yosys.v $$(call flow_results,$(1))/1_synth.sdc $$(FLOW_COMMON) \
	    $$(call flow_constraints_of,$(1)) $$(FLOW_FLOORPLAN_TOOLS) $$(wildcard $$(FLOW_ROOT)/flow/$(1)/*) $(if $(4),$$(FLOW_BUILD)/rru_link/floorplan.json) \
	  --outputs $$(call flow_results,$(1))/2_floorplan.odb \
	  -- bash -c '$$(FLOW_OPENROAD_PYTHON) $$(FLOW_ROOT)/flow/floorplan.py $(1) \
	    --synth $$(call flow_results,$(1))/1_synth.odb --out $$(FLOW_BUILD)/$(1) $(4) && \
	    $$(call flow_orfs,$(1)) do-floorplan'

$(2)-place: $(2)-floorplan
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/place \
	  --inputs $$(call flow_results,$(1))/2_floorplan.odb $$(call flow_results,$(1))/2_floorplan.sdc \
	    $$(FLOW_COMMON) $$(FLOW_PLACE_HOOKS) $$(call flow_constraints_of,$(1)) \
	  --outputs $$(call flow_results,$(1))/3_place.odb \
	  -- $$(call flow_orfs,$(1)) do-place

# Any ORFS target of the level, for work on a single step (ORFS_TARGETS=do-3_3_place_gp)
$(2)-orfs:
	$$(call flow_orfs,$(1)) $$(ORFS_TARGETS)
endef

.PHONY: link-synth link-floorplan link-place link-cts link-route link-final link-abstract link-orfs
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-orfs flow-pictures flow-final-pictures
.PHONY: check-floorplan check-floorplan-link check-floorplan-top

$(eval $(call flow_level_rules,rru_link,link))
$(eval $(call flow_level_rules,rru_top,top,$(LINK_VIEWS)/rru_link.lef $(LINK_VIEWS)/rru_link_slow.lib $(LINK_VIEWS)/rru_link_fast.lib,--partition $(FLOW_BUILD)/rru_link/floorplan.json))

# Clock tree, routing and finishing of one level (1: level, 2: target prefix, 3: tree settings,
# 4: route settings, 5: route hooks, 6: step between the tree and its repair, with its inputs in 6_INPUTS)
define flow_backend_rules
$(2)-cts: $(2)-place
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/cts \
	  --inputs $$(call flow_results,$(1))/3_place.odb $$(call flow_results,$(1))/3_place.sdc $$(FLOW_COMMON) \
	    $$(FLOW_ROOT)/flow/cts.mk $$(FLOW_ROOT)/flow/pre_cts.tcl $$(FLOW_ROOT)/flow/cts_repair.tcl $$($(6)_INPUTS) \
	    $$(call flow_constraints_of,$(1)) $$(wildcard $$(FLOW_ROOT)/flow/$(1)/*) $$(call flow_views_of,$(1)) \
	  --settings "$$($(3))" \
	  --outputs $$(call flow_results,$(1))/4_cts.odb \
	  -- bash -c '$$(call flow_orfs,$(1)) $$($(3)) do-cts && $$($(6)) \
	    $$(call flow_orfs,$(1)) $$($(3)) RUN_SCRIPT=$$(FLOW_ROOT)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair run && \
	    cp $$(call flow_results,$(1))/4_2_cts_repair.odb $$(call flow_results,$(1))/4_cts.odb && \
	    cp $$(call flow_results,$(1))/4_2_cts_repair.sdc $$(call flow_results,$(1))/4_cts.sdc'

# Global route stops on overflow, so a routed stage has none.
$(2)-route: $(2)-cts
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/route \
	  --inputs $$(call flow_results,$(1))/4_cts.odb $$(call flow_results,$(1))/4_cts.sdc $$(FLOW_COMMON) $$($(5)) \
	    $$(call flow_views_of,$(1)) \
	  --settings "$$($(4))" \
	  --outputs $$(call flow_results,$(1))/5_route.odb \
	  -- $$(call flow_orfs,$(1)) $$($(4)) do-route

$(2)-final: $(2)-route
	$$(FLOW_STAGE) --stamp $$(FLOW_BUILD)/$(1)/stamps/final \
	  --inputs $$(call flow_results,$(1))/5_route.odb $$(call flow_results,$(1))/5_route.sdc $$(FLOW_COMMON) $$($(5)) \
	    $$(call flow_views_of,$(1)) \
	  --settings "$$($(4))" \
	  --outputs $$(call flow_results,$(1))/6_final.odb $$(call flow_results,$(1))/6_final.gds \
	  -- bash -c '$$(call flow_orfs,$(1)) $$($(4)) do-finish && \
	    $$(call flow_orfs,$(1)) $$($(4)) do-gds'
endef

# The top balances its clock sink groups between the tree and the repair, then
# brings its north root to the core registers' arrival.
TOP_CTS_BALANCE = $(call flow_orfs,rru_top) $(TOP_CTS_SETTINGS) RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_balance.tcl \
  RUN_LOG_NAME_STEM=4_1_balance run && \
  $(call flow_orfs,rru_top) $(TOP_CTS_SETTINGS) RUN_SCRIPT=$(FLOW_ROOT)/flow/north_balance.tcl \
  RUN_LOG_NAME_STEM=4_1_north_balance run &&
TOP_CTS_BALANCE_INPUTS = $(FLOW_ROOT)/flow/clock_balance.tcl $(FLOW_ROOT)/flow/scan/scan_reorder.tcl \
  $(FLOW_ROOT)/flow/north_roots.tcl $(FLOW_ROOT)/flow/north_balance.tcl $(FLOW_ROOT)/flow/tree_session.tcl

# The partition moves each far leaf buffer of its tree to its sinks' centre
# between the tree and the repair (flow/clock_leaves.tcl).
LINK_CTS_BALANCE = $(call flow_orfs,rru_link) $(LINK_CTS_SETTINGS) RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_leaves.tcl \
  RUN_LOG_NAME_STEM=4_1_leaves run &&
LINK_CTS_BALANCE_INPUTS = $(FLOW_ROOT)/flow/clock_leaves.tcl $(FLOW_ROOT)/flow/tree_session.tcl

$(eval $(call flow_backend_rules,rru_link,link,LINK_CTS_SETTINGS,LINK_ROUTE_SETTINGS,LINK_ROUTE_HOOKS,LINK_CTS_BALANCE))
$(eval $(call flow_backend_rules,rru_top,top,TOP_CTS_SETTINGS,TOP_ROUTE_SETTINGS,TOP_ROUTE_HOOKS,TOP_CTS_BALANCE))

# Each corner's view is written in a session of its own, since a session with
# both corners loaded gives the fast view the slow clock-to-output.
link_abstract_results = $(if $(filter eco,$(LINK_ABSTRACT_SOURCE)),$(FLOW_BUILD)/rru_link/eco/results,$(call flow_results,rru_link))
link_abstract_stem = $(if $(filter eco,$(LINK_ABSTRACT_SOURCE)),6_final,$(LINK_ABSTRACT_SOURCE))
link_abstract_after = $(or $(if $(filter eco,$(LINK_ABSTRACT_SOURCE)),link-eco),$(if $(filter 6_final,$(LINK_ABSTRACT_SOURCE)),link-final),\
  $(if $(filter 4_cts,$(LINK_ABSTRACT_SOURCE)),link-cts),link-place)

link-abstract: $(link_abstract_after)
	$(FLOW_STAGE) --stamp $(FLOW_BUILD)/rru_link/stamps/abstract \
	  --inputs $(link_abstract_results)/$(link_abstract_stem).odb $(FLOW_ROOT)/flow/abstract.tcl \
	    $(FLOW_ROOT)/flow/abstract_lef.py $(FLOW_COMMON) $(LINK_CONSTRAINTS) \
	  --settings $(LINK_ABSTRACT_SOURCE) \
	  --outputs $(LINK_VIEWS)/rru_link.lef $(foreach corner,slow fast typical,$(LINK_VIEWS)/rru_link_$(corner).lib) \
	  -- bash -c 'mkdir -p $(LINK_VIEWS) && \
	    $(foreach corner,slow fast typical,$(call flow_orfs,rru_link) RESULTS_DIR=$(link_abstract_results) \
	      ABSTRACT_SOURCE=$(link_abstract_stem) CORNERS=$(corner) VIEWS_SDC=$(LINK_SDC) \
	      RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) run && ) \
	    $(FLOW_PYTHON) $(FLOW_ROOT)/flow/abstract_lef.py $(LINK_VIEWS)/rru_link_raw.lef \
	      --floorplan $(FLOW_BUILD)/rru_link/floorplan.json --out $(LINK_VIEWS)/rru_link.lef'

# Floorplan rules on the placed databases of both levels
check-floorplan: check-floorplan-link check-floorplan-top

check-floorplan-link:
	$(FLOW_OPENROAD_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py rru_link \
	  --odb $(call flow_results,rru_link)/3_place.odb --flow $(FLOW_ROOT)/flow

check-floorplan-top:
	$(FLOW_OPENROAD_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py rru_top \
	  --odb $(call flow_results,rru_top)/3_place.odb --flow $(FLOW_ROOT)/flow

# Layout pictures of the placed levels
flow-pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call flow_results,rru_link)/3_place.odb PICTURE_PIXELS=1200 \
	  PICTURE_PNG=$(FLOW_ROOT)/runs/rru_link_place.png openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call flow_results,rru_top)/3_place.odb PICTURE_PIXELS=3200 \
	  PICTURE_PNG=$(FLOW_ROOT)/runs/rru_top_place.png openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl

# Layout pictures of the final layouts; FINAL_TOP_ODB picks another top database
FINAL_TOP_ODB ?= $(FLOW_BUILD)/rru_top/eco/results/6_final.odb
flow-final-pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_BUILD)/rru_link/eco/results/6_final.odb PICTURE_PIXELS=1200 \
	  PICTURE_PNG=$(FLOW_ROOT)/runs/rru_link_final.png openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FINAL_TOP_ODB) PICTURE_PIXELS=3200 \
	  PICTURE_PNG=$(FLOW_ROOT)/runs/rru_top_final.png openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/picture.tcl
