# Bottrop-RRU settings from the tree to GDS, passed on the ORFS command line

# Hold margin of the partition's repairs after the tree. Flat timing of the top
# reads hold inside a partition 4 to 6 ps worse than the partition alone, and
# every picosecond more costs buffers on each macro input.
LINK_HOLD_MARGIN ?= 6

# Hold margin of the top's repairs. A scan hop between two flip-flops on one
# leaf has about 10 ps of hold slack at the fast corner, so a larger margin
# buys a buffer on nearly every hop of the top's chains.
TOP_HOLD_MARGIN ?= 4

# Clock tree
# The partition's sink clusters are held to 25 um across. At the 52% outline
# the tree builder hung 23 scattered flip-flops of a tag file group on one
# buffer 47 um from the furthest, whose clock pins then read 83 ps of slew at
# TT against the 60 ps limit. The 25 um limit did not move the buffers of
# that group, so the step after the tree (flow/clock_leaves.tcl) moves each
# such leaf buffer to the centre of its sinks.
LINK_CTS_SETTINGS = \
  CTS_DETACH_MACROS=fakeregfile_128x64 \
  CTS_CLUSTER_DIAMETER=25 \
  HOLD_SLACK_MARGIN=$(LINK_HOLD_MARGIN)

# The top repairs hold with the kit's delay cells too (cts_repair.tcl).
TOP_HOLD_DELAY_CELLS ?= HB*xp67_ASAP7_75t_R

# The top's north strip gets a clock root of its own (flow/north_roots.tcl),
# with the other register sinks outside the central channel on it.
TOP_CTS_SETTINGS = \
  CTS_DETACH_MACROS=fakeregfile_128x64 \
  HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) \
  HOLD_DELAY_CELLS="$(TOP_HOLD_DELAY_CELLS)" \
  PRE_CTS_TCL=$(FLOW_ROOT)/flow/north_roots.tcl \
  NORTH_ROOT_SECTIONS=1 NORTH_ROOT_DELAY=3 NORTH_SIDE_ROOT=1 NORTH_SIDE_AT=north

# Global and detailed routing, antennas, fill and the final report. The stages
# take these settings as their own, so this file is no input of theirs and a
# change to one level's settings reruns only that level.
ROUTE_HOOKS = $(FLOW_ROOT)/flow/post_global_route.tcl \
  $(FLOW_ROOT)/flow/post_detail_route.tcl $(FLOW_ROOT)/flow/final_report.tcl $(FLOW_ROOT)/flow/report_place.tcl

LINK_ROUTE_SETTINGS = \
  HOLD_SLACK_MARGIN=$(LINK_HOLD_MARGIN) \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/post_global_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/flow/post_detail_route.tcl \
  POST_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/final_report.tcl
LINK_ROUTE_HOOKS = $(ROUTE_HOOKS)

# The top's global route weighs wire resistance in its layer choice. Without it,
# the second top's long nets from the partitions' north-edge pins into the
# region went around the north row's congestion on M2 and M3 (a net of
# u_link1/done_slot[6] took 600 um of M2 and M3 for 100 um of distance) and
# setup read -1119 ps before the repair; with it, -19.9 ps, and 2% less wire.
TOP_ROUTE_SETTINGS = \
  ENABLE_RESISTANCE_AWARE=1 \
  HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_ROOT)/flow/post_global_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/flow/post_detail_route.tcl \
  POST_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/final_report.tcl
TOP_ROUTE_HOOKS = $(ROUTE_HOOKS) $(FLOW_ROOT)/flow/rru_top/layer_rc.tcl
