# Session of the top's balance steps after the tree: the tree step's database,
# timed as the repair will, with the wires estimated before the constraints
# choose the ports' reference (flow/cts_repair.tcl, which keeps its own copy
# of these lines because the partition's tree stage reads it too)

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
