# Final database of one level at the session's corners

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the partition's typical view, which the platform's typical corner leaves out
if { "typical" in $::env(CORNERS) && [env_var_exists_and_non_empty HANDOFF_TYPICAL_BLOCK_LIB] } {
  log_cmd read_liberty -corner typical $::env(HANDOFF_TYPICAL_BLOCK_LIB)
}

read_db $::env(HANDOFF_FINAL)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the final extraction at every corner, since the kit has one set of extraction rules
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_FINAL)/6_final.spef
}
report_parasitic_annotation

set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
