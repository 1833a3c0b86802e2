# rru_link partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = rru_link
export DESIGN_NICKNAME = rru_link
export LEVEL_SCRIPTS = $(FLOW_SCRIPTS)/rru_link

# Design
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/rru_pkg.sv $(filter-out %/rru_pkg.sv %/rru_top.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rru_link.sdc
export ADDITIONAL_LEFS += $(MACRO_LEF)
export ADDITIONAL_LIBS += $(MACRO_LIB)

# Floorplan, sized from the synthesized area by floorplan.py
-include $(FLOORPLAN_MK)
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_SCRIPTS)/blockage.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Electrical repair margin. On the routed partition at the 52% outline, slew
# reached 347 ps against 320 ps on the loads of a placement buffer that the
# repairs before routing had read within the limit.
export SLEW_MARGIN = 15
