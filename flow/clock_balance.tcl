# Clock balance of the top after its tree

# The tree builder leaves the top's sink groups apart at the slow corner: the
# registers behind the hazard unit's clock gates some 60 ps after the ungated
# registers, the partitions' own flip-flops (their clk pin plus the view's
# insertion delay) some 30 ps before them, and in test mode the ring
# flip-flops over 400 ps before the core flip-flops on the same scan clock.
# Every such gap becomes hold buffers on the scan hops between the groups. Each
# early group therefore gets a chain of delay buffers at its root, one buffer at
# a time until its median arrival comes within a few picoseconds of the latest
# group's median before balancing. This runs in a session of its own, ahead of
# the repair, because the constraints take the registers' mean clock arrival
# as their port reference when they are read. It rewrites the tree step's
# database in place.

source $::env(FLOW_SCRIPTS)/tree_session.tcl

set ::balance_cell [lindex [get_lib_cells [lindex $::env(CTS_BUF_LIST) end]] 0]
set balance_step 6.0
set balance_limit 40

# Read the partitions' insertion delay from their slow view
set partition_latency 0.0
if { [info exists ::env(SLOW_BLOCK_LIBS)] && $::env(SLOW_BLOCK_LIBS) ne "" } {
  set view [open [lindex $::env(SLOW_BLOCK_LIBS) 0]]
  set text [read $view]
  close $view
  set pin_start [string first {pin("clk")} $text]
  set bounds {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first $type $text [expr { $pin_start < 0 ? [string length $text] : $pin_start }]]
    if { $start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value] } {
      utl::error FLW 941 "clock_balance: no $type on the partition's clk pin"
    }
    lappend bounds $value
  }

  # Take the middle of the partition's own skew as its flip-flops' arrival
  set partition_latency [expr { ([lindex $bounds 0] + [lindex $bounds 1]) / 2.0 }]
}
puts "clock_balance: partition insertion delay $partition_latency ps"

# Sort the clock sinks into groups
proc balance_groups {} {
  set groups [dict create]
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if { $cell eq "rru_link" } {
      dict lappend groups "partition $name" [get_pins $name/clk]
      continue
    }
    if { ![regexp {^(SDF|DFF)} $cell] } {
      continue
    }
    set pin [get_pins $name/CLK]
    set net [get_full_name [get_nets -of_objects $pin]]
    if { [string match *gated* $net] } {
      dict lappend groups gated $pin
    } elseif { [string match *ring_clk* $net] } {
      dict lappend groups ring $pin
    } else {
      dict lappend groups ungated $pin
    }
  }
  return $groups
}

proc balance_median { pins offset } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival > -1e6 && $arrival < 1e6 } {
      lappend values $arrival
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  set values [lsort -real $values]
  return [expr { [lindex $values [expr { [llength $values] / 2 }]] + $offset }]
}

proc balance_report { label groups medians } {
  foreach name [lsort [dict keys $medians]] {
    puts [format "clock_balance: %-8s %-18s %5d sinks, median %7.1f ps" $label $name \
      [llength [dict get $groups $name]] [dict get $medians $name]]
  }
}

# Insert one delay buffer ahead of a group's root pin, at the pin or at the
# given location in um, and return the new root
proc balance_insert { root index { location {} } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $location eq {} } {
    lassign [[sta::sta_to_db_pin $root] getAvgXY] found x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  set name clock_balance_$index
  insert_buffer -buffer_cell $::balance_cell -load_pins [list $root] \
    -location $location -buffer_name $name -net_name ${name}_net

  # Take the new buffer from the root's driver, since the tool may rename it
  set driver [[[sta::sta_to_db_pin $root] getNet] getFirstOutput]
  return [get_pins "[[$driver getInst] getName]/A"]
}

# Find the root pin of each group: the input of the ungated tree's first
# buffer, each partition's clk pin and, in test mode, the ring mux's scan clock input
proc balance_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  set core_net [$block findNet "[get_full_name [get_nets -of_objects [get_pins u_clock_mux_top.u_mux/Y]]]_regs"]
  if { $core_net eq "NULL" } {
    utl::error FLW 942 "clock_balance: no register tree below u_clock_mux_top"
  }
  dict set roots ungated [get_pins "[[[$core_net getFirstOutput] getInst] getName]/A"]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "rru_link" } {
      dict set roots "partition [$inst getName]" [get_pins "[$inst getName]/clk"]
    }
  }
  set ring_mux [get_cells -quiet u_clock_mux_ring.u_mux]
  if { [llength $ring_mux] > 0 } {
    dict set roots ring [get_pins u_clock_mux_ring.u_mux/B1]
  }
  return $roots
}

set roots [balance_roots]
set inserted 0

# Buffer each partition's clock route at an even pitch, from its clock
# multiplexer down the row to its clk pin. A route left to the wire repair
# had its last 130 um of wire on one buffer, 61 ps at FF, and wire delay
# does not shrink from SS to FF as the register tree's buffer delay does,
# so the partitions' flip-flops came late at FF against the top's.
set route_pitch [expr { [info exists ::env(BALANCE_ROUTE_PITCH)] ? $::env(BALANCE_ROUTE_PITCH) : 40.0 }]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {name root} $roots {
  if { ![string match partition* $name] } {
    continue
  }
  set net [[sta::sta_to_db_pin $root] getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [llength [$net getITerms]] != 2 } {
    utl::error FLW 944 "clock_balance: [$net getName] to $name has no single driver and load"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $root] getAvgXY] found pin_x pin_y
  set rise [expr { abs($driver_y - $pin_y) / double($dbu) }]
  set run [expr { abs($driver_x - $pin_x) / double($dbu) }]
  set length [expr { $rise + $run }]
  set count [expr { int(floor($length / $route_pitch)) }]
  for { set k 1 } { $k <= $count } { incr k } {
    # Walk from the pin up to the row of the driver, then along the row
    set along [expr { $k * $length / ($count + 1) }]
    if { $along <= $rise } {
      set x [expr { $pin_x / double($dbu) }]
      set y [expr { ($pin_y + ($driver_y > $pin_y ? 1 : -1) * $along * $dbu) / double($dbu) }]
    } else {
      set x [expr { ($pin_x + ($driver_x > $pin_x ? 1 : -1) * ($along - $rise) * $dbu) / double($dbu) }]
      set y [expr { $driver_y / double($dbu) }]
    }
    set root [balance_insert $root $inserted [list $x $y]]
    incr inserted
  }
  dict set roots $name $root
  puts [format "clock_balance: %-18s route %6.1f um from [[$driver getInst] getName], %d buffers" $name $length $count]
}
if { $inserted > 0 } {
  estimate_parasitics -placement
}

# Balance the functional groups with the test clocks switched off
set_case_analysis 0 [get_ports test_mode]
set groups [balance_groups]
set functional_groups [lsearch -all -inline -not -exact [dict keys $groups] ring]
set iteration 0
while { 1 } {
  set medians [dict create]
  foreach name $functional_groups {
    set offset [expr { [string match partition* $name] ? $partition_latency : 0.0 }]
    dict set medians $name [balance_median [dict get $groups $name] $offset]
  }
  if { $iteration == 0 } {
    balance_report func $groups $medians
  }
  dict for {name median} $medians {
    if { $median eq "" } {
      utl::error FLW 943 "clock_balance: group $name has no clock arrival"
    }
  }
  if { $iteration == 0 } {
    set target [tcl::mathfunc::max {*}[dict values $medians]]
  }
  set moved 0
  foreach name $functional_groups {
    if { ![dict exists $roots $name] } {
      continue
    }
    if { $target - [dict get $medians $name] > $balance_step && $inserted < $balance_limit * 6 } {
      dict set roots $name [balance_insert [dict get $roots $name] $inserted]
      incr inserted
      set moved 1
    }
  }
  incr iteration
  if { !$moved || $iteration > $balance_limit } {
    break
  }
  estimate_parasitics -placement
}
balance_report func $groups $medians
unset_case_analysis [get_ports test_mode]

# Balance the ring flip-flops against the core flip-flops on the top's scan clock
if { [dict exists $roots ring] && [dict exists $groups ring] } {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set iteration 0
  set core [balance_median [dict get $groups ungated] 0.0]
  while { 1 } {
    set ring [balance_median [dict get $groups ring] 0.0]
    if { $iteration == 0 } {
      puts [format "clock_balance: shift    ring %7.1f ps, core %7.1f ps" $ring $core]
    }
    if { $core - $ring <= $balance_step || [incr iteration] > $balance_limit * 2 } {
      break
    }
    dict set roots ring [balance_insert [dict get $roots ring] $inserted]
    incr inserted
    estimate_parasitics -placement
  }
  puts [format "clock_balance: shift    ring %7.1f ps, core %7.1f ps" $ring $core]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}
puts "clock_balance: $inserted delay buffers"

# Order each scan chain by the balanced tree's arrivals
source $::env(FLOW_SCRIPTS)/scan/scan_reorder.tcl

# Connect the delay buffers to the supply
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
