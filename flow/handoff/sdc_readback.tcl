# Read-back of one mode's written SDC in a session without the project's files

source [file join [file dirname [info script]] session.tcl]
set mode $::env(HANDOFF_MODE)
set sdc $out/${level}_$mode.sdc

# Read the written SDC alone, then time the layout as the mode's own session did
unset -nocomplain ::env(RRU_MODE)
read_sdc $sdc
set figures [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
puts "handoff: $level $mode slack with [file tail $sdc] (setup, hold, setup TNS, hold TNS): $figures"

# Compare with the slack under the project's SDC, to 0.1 ps
set handle [open $::env(HANDOFF_WORK)/${level}_$mode.slack]
set expected [read -nonewline $handle]
close $handle
foreach name {setup hold "setup TNS" "hold TNS"} written $figures original $expected {
  if { abs($written - $original) > 0.1 } {
    utl::error FLW 942 "handoff: [file tail $sdc] gives $name $written ps, the project's SDC $original ps"
  }
}
puts "handoff: [file tail $sdc] reads alone and times the layout as the project's SDC does"
