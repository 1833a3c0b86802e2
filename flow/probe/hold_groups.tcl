# Hold misses of a tree before its repair, at one corner with placement parasitics,
# grouped by where each path starts and ends, with the clock skew between its two
# registers where both are registers of the top. Written to explain why one tree
# needs more hold buffers than another; it reads a database and changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
# Estimate the wires before the constraints are read: they take the register nearest the mean
# clock arrival as the ports' reference when they are read (PROBE_SDC_FIRST=1 reads them first,
# as the flow's repair after the tree does)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(RRU_MODE) func
set ::clock_tree_built 1
if { [info exists ::env(PROBE_SDC_FIRST)] && $::env(PROBE_SDC_FIRST) } {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts [format "hold_groups: port reference of %s at %.1f ps" $name [get_property $pin arrival_max_rise]]
}
puts "hold_groups: [file tail $::env(PROBE_ODB)] at the $::env(CORNERS) corner, placement parasitics"

source [file join [file dirname [info script]] regions.tcl]

# A pin's kind: a port, a partition pin, a scan input, or a register or latch pin with its region
proc kind { pin } {
  if { [get_property $pin is_port] } {
    return port
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if { $master eq "rru_link" } {
    return partition
  }
  set name [get_full_name $pin]
  if { [string match */SI $name] } {
    return "scan_in:[region $inst]"
  }
  if { [string match DHL* $master] || [string match DLL* $master] } {
    return "latch:[region $inst]"
  }
  return "reg:[region $inst]"
}

proc clock_arrival { pin } {
  if { $pin eq "" || [get_property $pin is_port] } {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    return $arrival
  }
  return ""
}

# The clock pin of the register, latch or partition that a pin belongs to
proc clock_pin { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  foreach name {CLK clk} {
    set clock [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/$name"]
    if { $clock ne "" } {
      return $clock
    }
  }
  return ""
}

# Read every path end before any other query, which would free them
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend misses [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
set groups [dict create]
set count 0
foreach miss $misses {
  lassign $miss start end slack
  set key "[kind $start] -> [kind $end]"
  set skew ""
  set launch [clock_arrival [clock_pin $start]]
  set capture [clock_arrival [clock_pin $end]]
  if { $launch ne "" && $capture ne "" } {
    set skew [expr { $capture - $launch }]
  }
  dict lappend groups $key [list $slack $skew]
  incr count
}
puts "hold_groups: $count endpoints miss hold"
set rows {}
dict for {key values} $groups {
  set slacks [lmap value $values { lindex $value 0 }]
  set skews [lsearch -all -inline -not [lmap value $values { lindex $value 1 }] {}]
  set skew_text ""
  if { [llength $skews] > 0 } {
    set skew_text [format ", capture minus launch clock %.1f ps on average" \
      [expr { [tcl::mathop::+ {*}$skews] / double([llength $skews]) }]]
  }
  lappend rows [list [llength $values] [format "hold_groups: %-32s %5d endpoints, worst %7.1f, total %9.1f ps%s" \
    $key [llength $values] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks] $skew_text]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts [lindex $row 1]
}
if { $count == 0 } {
  puts "hold_groups: no path read"
}

# The clock arrivals that the port budgets and the partition inputs compare: the mean over the
# top's register clock pins of clk (the constraints' port reference), the core registers that
# take the fabric port's inputs, and each partition's clk pin
set every {}
set capture {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    lappend every $arrival
    if { [string match u_fabric_port.capture_data* [get_full_name $pin]] } {
      lappend capture $arrival
    }
  }
}
puts [format "hold_groups: mean clock arrival at %d register clock pins of clk %.1f ps" \
  [llength $every] [expr { [tcl::mathop::+ {*}$every] / double([llength $every]) }]]
if { [llength $capture] > 0 } {
  puts [format "hold_groups: fabric port capture registers (%d) at %.1f ps on average" \
    [llength $capture] [expr { [tcl::mathop::+ {*}$capture] / double([llength $capture]) }]]
}
foreach pin [get_pins u_link*/clk] {
  puts [format "hold_groups: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
