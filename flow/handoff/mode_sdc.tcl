# Constraints of one mode, written out as plain SDC

source [file join [file dirname [info script]] session.tcl]
set mode $::env(HANDOFF_MODE)
set sdc $out/${level}_$mode.sdc

# Read the project's SDC as sign-off does, so that each port budget counts from
# the register nearest the mean clock arrival at every corner of the session
set ::clock_tree_built 1
set ::env(RRU_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

puts "handoff: writing $sdc"
write_sdc -no_timestamp -digits 3 $sdc

# Keep the slack for the read-back session
set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
puts "handoff: $level $mode slack with the project's SDC (setup, hold, setup TNS, hold TNS): $figures"
set handle [open $::env(HANDOFF_WORK)/${level}_$mode.slack w]
puts $handle $figures
close $handle
