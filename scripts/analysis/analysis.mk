# Diagnosis from sign-off's own timing sessions

ANALYSIS_BUILD = $(BUILD)/analysis
ANALYSIS_MODE ?= func
ANALYSIS_CORNER ?= FF

# Registers of the clock slew item in the top's sign-off of its third repair round
CLOCK_PIN_REGISTERS ?= u_dispatch.g_stage[3].u_stage.skid_data[80]$$_DFF_P_ \
  u_dispatch.g_stage[0].u_stage.skid_data[6]$$_DFF_P_ \
  u_dispatch.g_stage[2].u_stage.out_data[110]$$_DFFE_PP_

.PHONY: clock-pins
clock-pins:
	mkdir -p $(ANALYSIS_BUILD)
	SIGNOFF_TIMING=$(BUILD)/signoff/rru_top/timing/$(ANALYSIS_MODE)/$(ANALYSIS_CORNER) \
	REGISTERS='$(CLOCK_PIN_REGISTERS)' \
	  openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/scripts/analysis/clock_pins.tcl \
	  > $(ANALYSIS_BUILD)/clock_pins_$(ANALYSIS_MODE)_$(ANALYSIS_CORNER).log
	grep '^clock_pins:' $(ANALYSIS_BUILD)/clock_pins_$(ANALYSIS_MODE)_$(ANALYSIS_CORNER).log

# Clock insertion delay of a level's layout at the slow and fast corners, each in a session of its own
INSERTION_LEVEL ?= rru_link
INSERTION_ODB ?= $(call flow_results,$(INSERTION_LEVEL))/4_cts.odb

.PHONY: clock-insertion
clock-insertion:
	for corner in slow fast; do \
	  $(call flow_orfs,$(INSERTION_LEVEL)) NUM_CORES=1 CORNERS=$$corner INSERTION_ODB=$(INSERTION_ODB) \
	    RUN_SCRIPT=$(CURDIR)/scripts/analysis/insertion.tcl RUN_LOG_NAME_STEM=insertion_$$corner run > /dev/null || exit 1; \
	  grep -h '^insertion:' $(FLOW_BUILD)/$(INSERTION_LEVEL)/logs/insertion_$$corner.log; \
	done
