# Timing view of one level, one corner a session

source [file join [file dirname [info script]] session.tcl]
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 941 "handoff: one corner a session, not $corner"
}

# Read the constraints in their views mode, without port drivers and with scan_en free
set ::env(RRU_MODE) views
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "handoff: writing $out/${level}_$corner.lib"
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# Write the abstract once, from the slow session
if { $corner eq "slow" && [env_var_equals HANDOFF_WRITE_LEF 1] } {
  puts "handoff: writing $out/$level.lef"
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
