# rru_top level
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = rru_top
export DESIGN_NICKNAME = rru_top
export LEVEL_SCRIPTS = $(FLOW_SCRIPTS)/rru_top

# Design, with the placed partition as a hardened block. Synthesis takes the
# partition from its Liberty view, because a black box of its RTL keeps its
# local parameters on the instances, which the netlist reader refuses.
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/rru_pkg.sv $(filter-out %/rru_pkg.sv %/rru_link.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rru_top.sdc
export ADDITIONAL_LEFS += $(MACRO_LEF) $(LINK_VIEWS)/rru_link.lef
export ADDITIONAL_LIBS += $(MACRO_LIB) $(LINK_VIEWS)/rru_link_slow.lib
# The partition's layout, merged into the top's GDS: its repaired final layout
export LINK_GDS ?= $(LINK_VIEWS)/../eco/results/6_final.gds
export ADDITIONAL_GDS += $(LINK_GDS)
export SLOW_BLOCK_LIBS = $(LINK_VIEWS)/rru_link_slow.lib
export FAST_BLOCK_LIBS = $(LINK_VIEWS)/rru_link_fast.lib

# Floorplan, sized from the partition and the synthesized area by floorplan.py
-include $(FLOORPLAN_MK)
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_SCRIPTS)/bumps.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Finishing
export PRE_FINAL_REPORT_TCL = $(LEVEL_SCRIPTS)/layer_rc.tcl

# Clock tree
# The queue SRAMs' clock pins leave their nets for the tree and are hung on the
# register tree afterwards. The partitions' clk pins stay on as sinks, and the
# tree builder balances them by their views' insertion delay, so the views must
# come from the partition's tree.
export CTS_DETACH_MACROS = fakeregfile_128x64

# Electrical repair margins. On the first routed top, slew reached 0.398 ns
# against 0.32 on loads of nets that the partitions' outputs drive across the
# region, and six scan lockup latches drove 102 fF against 92.16, all within
# the limits in the estimates that the repairs before routing read.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
