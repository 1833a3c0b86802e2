# Clock arrival spread of the top's registers after the tree

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
set ::env(RRU_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "tree_spread: [file tail $::env(PROBE_ODB)] at the $::env(CORNERS) corner, placement parasitics"

source [file join [file dirname [info script]] regions.tcl]

proc spread { label values } {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double($count) }]
  set low [lindex $values [expr { int($count * 0.05) }]]
  set high [lindex $values [expr { int($count * 0.95) }]]
  puts [format "tree_spread: %-6s %5d pins, mean %6.1f, 5%% to 95%% %6.1f to %6.1f (%5.1f), min %6.1f, max %6.1f ps" \
    $label $count $mean $low $high [expr { $high - $low }] [lindex $values 0] [lindex $values end]]
  return $mean
}

# Arrival at every register clock pin of clk
set arrivals [dict create]
set every {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    lappend every $arrival
    dict lappend arrivals [region [[sta::sta_to_db_pin $pin] getInst]] $arrival
  }
}
set mean [spread all $every]
dict for {name values} $arrivals {
  spread $name $values
}

# Registers of clk on port paths, against that mean
set registers [dict create]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {rst|scan|test|bist|clk} [get_name $port]] } {
    lappend inputs $port
  }
}
# Read each query's path ends before the next query, which frees them
foreach query [list [list -from $inputs] [list -to [all_outputs]]] {
  foreach path [find_timing_paths {*}$query -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if { ![get_property $pin is_port] } {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}
set offsets {}
foreach name [dict keys $registers] {
  set pin [get_pins -quiet $name/CLK]
  if { $pin eq "" || "clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    continue
  }
  lappend offsets [expr { [get_property $pin arrival_max_rise] - $mean }]
}
set offsets [lsort -real $offsets]
puts [format "tree_spread: %d port registers of clk, %+.1f to %+.1f ps from the mean" \
  [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
