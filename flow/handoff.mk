# Hand-off views of both levels for chip integration

# Final stage folder of each level, holding 6_final.odb, .gds, .spef and .v
HANDOFF_LINK_FINAL ?= $(FLOW_BUILD)/rru_link/eco/results
HANDOFF_TOP_FINAL ?= $(FLOW_BUILD)/rru_top/eco/results
# The partition's LEF and Liberty views, which the top was closed on
HANDOFF_LINK_VIEWS ?= $(LINK_VIEWS)
HANDOFF_OUT ?= $(FLOW_ROOT)/build/handoff
HANDOFF_CORES ?= 2

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func bist shift capture
HANDOFF_SCRIPTS = $(FLOW_ROOT)/flow/handoff
handoff_final = $(if $(filter rru_link,$(1)),$(HANDOFF_LINK_FINAL),$(HANDOFF_TOP_FINAL))

# OpenROAD session on the final database of one level, with its logs and scratch
# files under HANDOFF_OUT (1: level, 2: script, 3: log name, 4: settings)
define handoff_orfs
$(call flow_orfs,$(1)) \
  LINK_VIEWS=$(HANDOFF_LINK_VIEWS) NUM_CORES=$(HANDOFF_CORES) \
  WORK_HOME=$(HANDOFF_OUT)/work/$(1) \
  RESULTS_DIR=$(HANDOFF_OUT)/work/$(1) \
  LOG_DIR=$(HANDOFF_OUT)/logs/$(1) \
  REPORTS_DIR=$(HANDOFF_OUT)/work/$(1) \
  OBJECTS_DIR=$(HANDOFF_OUT)/work/$(1)/objects \
  HANDOFF_FINAL=$(call handoff_final,$(1)) \
  HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
  HANDOFF_WORK=$(HANDOFF_OUT)/work/$(1) \
  HANDOFF_SDC=$(call flow_sdc_of,$(1)) \
  HANDOFF_TYPICAL_BLOCK_LIB=$(if $(filter rru_top,$(1)),$(HANDOFF_LINK_VIEWS)/rru_link_typical.lib) \
  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/$(2) RUN_LOG_NAME_STEM=$(3) $(4) run
endef

# Each mode's SDC is written from a session with every corner loaded, so that each
# port budget counts from the register nearest the mean clock arrival at all three.
# A session of its own then reads it back without the project's files.
define handoff_sdc
$(call handoff_orfs,$(1),mode_sdc.tcl,sdc_$(2),CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$(2)) && \
$(call handoff_orfs,$(1),sdc_readback.tcl,sdc_readback_$(2),CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$(2))
endef

.PHONY: handoff handoff-link handoff-top handoff-check

# Both levels, then the port check. Each step runs even when one before it failed,
# and the target fails if any did.
handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff-link || status=1; \
	$(MAKE) --no-print-directory handoff-top || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# Partition: its layout and the views that the top was closed on, as they are
handoff-link:
	rm -rf $(HANDOFF_OUT)/rru_link $(HANDOFF_OUT)/work/rru_link $(HANDOFF_OUT)/logs/rru_link
	mkdir -p $(HANDOFF_OUT)/work/rru_link
	$(FLOW_PYTHON) $(HANDOFF_SCRIPTS)/collect.py rru_link --final $(HANDOFF_LINK_FINAL) \
	  --views $(HANDOFF_LINK_VIEWS) --built-on $(HANDOFF_TOP_FINAL)/6_final.odb --out $(HANDOFF_OUT)/rru_link
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,rru_link,$(mode)) && ) true

# Top: its layout, then a Liberty view a corner, each in a session with that corner
# alone, since with several corners loaded the fast view gets the slow delays
handoff-top:
	rm -rf $(HANDOFF_OUT)/rru_top $(HANDOFF_OUT)/work/rru_top $(HANDOFF_OUT)/logs/rru_top
	mkdir -p $(HANDOFF_OUT)/work/rru_top
	$(FLOW_PYTHON) $(HANDOFF_SCRIPTS)/collect.py rru_top --final $(HANDOFF_TOP_FINAL) --out $(HANDOFF_OUT)/rru_top
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_orfs,rru_top,liberty.tcl,liberty_$(corner),CORNERS=$(corner) HANDOFF_WRITE_LEF=1) && ) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,rru_top,$(mode)) && ) true

# Ports of every view against the RTL
handoff-check:
	status=0; \
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_views.py rru_link $(HANDOFF_OUT)/rru_link || status=1; \
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_views.py rru_top $(HANDOFF_OUT)/rru_top || status=1; \
	exit $$status
