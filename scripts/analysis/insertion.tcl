# Clock insertion delay of one level at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INSERTION_ODB)
# Views mode drives no port, so the arrivals start at an ideal edge on the clock pin
set ::env(RRU_MODE) views
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Take the extraction where the layout has one, else estimate the wires from placement
set spef [file rootname $::env(INSERTION_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]
puts "insertion: [$block getName], [file tail $::env(INSERTION_ODB)], $::env(CORNERS) corner, $parasitics"

proc summary { label values } {
  set values [lsort -real $values]
  set count [llength $values]
  if { $count == 0 } {
    error "insertion: no arrivals for $label"
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / double($count) }]
  set median [lindex $values [expr { $count / 2 }]]
  set low [lindex $values [expr { int($count * 0.05) }]]
  set high [lindex $values [expr { int($count * 0.95) }]]
  puts [format "insertion: %-12s %5d pins, mean %6.1f, median %6.1f, 5%% to 95%% %6.1f to %6.1f, min %6.1f, max %6.1f ps" \
    $label $count $mean $median $low $high [lindex $values 0] [lindex $values end]]
}

# Report the registers of the core clock
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] } {
    lappend arrivals $arrival
  }
}
summary registers $arrivals

# Report each hardened block's clock pin
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/clk]
  if { $pin eq "" } {
    continue
  }
  summary [$inst getName] [list [get_property $pin arrival_max_rise]]
}
