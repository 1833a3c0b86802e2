# Bring the top's north root (flow/north_roots.tcl) to the core registers' arrival.
# The tree builder balances its subtrees' latency itself, so the delay buffers
# that the hook puts ahead of the root do not hold the strip where they put it,
# and the balance step (flow/clock_balance.tcl) counts the strip's registers
# with the core's ungated ones. This step puts delay buffers ahead of
# clock_north_root_0, one at a time, until the median arrival of the ungated
# registers below that root at the slow corner comes within one step of the
# median of the other ungated registers. It runs after the balance step and
# rewrites its database.

source $::env(FLOW_SCRIPTS)/tree_session.tcl
set_case_analysis 0 [get_ports test_mode]

set root_inst [get_cells -quiet clock_north_root_0]
if { [llength $root_inst] == 0 } {
  utl::error FLW 952 "north_balance: no clock_north_root_0 in the database"
}
set balance_cell [lindex [get_lib_cells [lindex $::env(CTS_BUF_LIST) end]] 0]
set step 6.0
set limit 12

# The ungated registers below the north root, found by walking its buffers down
proc below { inst } {
  set found {}
  set pending [list [get_pins [get_full_name $inst]/Y]]
  while { [llength $pending] > 0 } {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if { [regexp {^(SDF|DFF)} $ref] } {
        lappend found $load
      } elseif { [regexp {^(BUF|INV|HB)} $ref] } {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

proc median { pins } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      lappend values $arrival
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

set north [below $root_inst]
set north_names [dict create]
foreach pin $north {
  dict set north_names [get_full_name $pin] 1
}
set core {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if { ![dict exists $north_names [get_full_name $pin]] && ![string match *gated* $net] } {
    lappend core $pin
  }
}
set target [median $core]
set root [get_pins clock_north_root_0/A]
set inserted 0
while { 1 } {
  set now [median $north]
  puts [format "north_balance: %d registers below the north root at %.1f ps, %d other ungated registers at %.1f ps (slow corner medians)" \
    [llength $north] $now [llength $core] $target]
  if { $target - $now <= $step || $inserted >= $limit } {
    break
  }
  lassign [[sta::sta_to_db_pin $root] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name clock_north_balance_$inserted
  insert_buffer -buffer_cell $balance_cell -load_pins [list $root] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name $name -net_name ${name}_net
  set driver [[[sta::sta_to_db_pin $root] getNet] getFirstOutput]
  set root [get_pins "[[$driver getInst] getName]/A"]
  incr inserted
  estimate_parasitics -placement
  set target [median $core]
}
puts "north_balance: $inserted delay buffers ahead of the north root"
unset_case_analysis [get_ports test_mode]
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
