# Cell ECO after the threshold-voltage swaps of eco.tcl, sourced by it

# A hold buffer ahead of each data pin still short of hold, and a buffer ahead
# of the far loads of each net still within 5% of the slew limit, whether a
# cell or a partition drives it. Only those cells are legalised, and only their
# nets are routed again.
set cell_limit [expr { [info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 100 }]
set hold_master BUFx2_ASAP7_75t_R
set hold_delay_slow 30.0
set eco_cells {}
set eco_nets {}

# Take a net for routing again, unless it is a supply or clock net
proc eco_take_net { net } {
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    return
  }
  if { [$net getName] ni $::eco_nets } {
    lappend ::eco_nets [$net getName]
  }
}

proc eco_take_cell { inst } {
  lappend ::eco_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    eco_take_net [$iterm getNet]
  }
}

# Data pins still short of hold, where the setup slack leaves room for a
# buffer's delay at the slow corner
proc eco_hold_pins { hold_target setup_keep hold_delay_slow } {
  # Read every path before any other query, which invalidates the paths
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_target] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  set pins {}
  foreach {pin slack} $ends {
    if { [get_property $pin is_port] } {
      puts "eco: hold at port [get_full_name $pin] left, $slack ps"
      continue
    }
    if { [get_property $pin slack_max] < $setup_keep + $hold_delay_slow } {
      puts "eco: hold at [get_full_name $pin] left for setup, $slack ps"
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Nets with pins within 5% of the slew limit: {driver pin {load pins}}
proc eco_slew_nets { block } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set nets [dict create]
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal] } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set entry [list $iterm $pin]
    if { $entry ni [expr { [dict exists $nets $driver] ? [dict get $nets $driver] : {} }] } {
      dict lappend nets $driver $entry
    }
  }
  return $nets
}

set hold_pins [eco_hold_pins $hold_target $setup_keep $hold_delay_slow]
set slew_nets [eco_slew_nets $block]
set cell_eco [expr { [llength $hold_pins] > 0 || [dict size $slew_nets] > 0 }]
if { $cell_eco } {
  # Track the nets that the edits change, for the incremental global route
  remove_fillers
  if { [info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)] } {
    source $::env(FASTROUTE_TCL)
  }
  global_route -start_incremental
}

# Hold: a buffer ahead of each such pin, up to four rounds
for { set round 0 } { $round < 4 && [llength $hold_pins] > 0 && [llength $eco_cells] < $cell_limit } { incr round } {
  if { $round > 0 } {
    set hold_pins [eco_hold_pins $hold_target $setup_keep $hold_delay_slow]
  }
  foreach pin $hold_pins {
    if { [llength $eco_cells] >= $cell_limit } {
      break
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer eco_hold_[llength $eco_cells]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_master] 0] -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $buffer -net_name ${buffer}_net
    # Take the new buffer from the pin's driver, since the tool may rename it
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    eco_take_cell $inst
    puts "eco: hold buffer [$inst getName] at $name"
  }
}

# Slew: a buffer halfway between each such net's driver and the centroid of
# its pins near the limit, driving those pins, where setup allows. A stronger
# driver alone did not serve: the partition's three long nets stayed over the
# limit from BUFx10 to BUFx16f, and the larger input loaded the net before
# them. The resizer's repair_design found the nets but changed nothing.
set slew_master BUFx6f_ASAP7_75t_L
# A data net's driver pin: on a core cell, flip-flops and latches too, or on a
# partition, whose output pins drive the top's longest nets; never on a clock net
proc eco_data_driver { driver } {
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [[$driver getNet] getSigType] eq "CLOCK" } {
    return 0
  }
  if { [$master isBlock] } {
    return 1
  }
  if { [$master getType] ne "CORE" } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

dict for {driver loads} $slew_nets {
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if { ![eco_data_driver $driver] || [llength $eco_cells] >= $cell_limit } {
    puts "eco: slew at the loads of $driver_name ([[[$driver getInst] getMaster] getName]) left"
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach entry $loads {
    lassign $entry iterm pin
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins $pin]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [expr { ($driver_x + $sum_x / double([llength $loads])) / 2.0 / $dbu }]
  set y [expr { ($driver_y + $sum_y / double([llength $loads])) / 2.0 / $dbu }]
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set name eco_slew_[llength $eco_cells]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_master] 0] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set inst [[[lindex $loads 0 0] getNet] getFirstOutput]
  set inst [$inst getInst]
  set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if { $after < min($before, $setup_target) } {
    puts [format "eco: slew buffer at the loads of %s taken out again, worst setup %.2f ps" $driver_name $after]
    # remove_buffers with a name that matches nothing strips every buffer
    if { [string match eco_slew_* [$inst getName]] && [$block findInst [$inst getName]] ne "NULL" } {
      remove_buffers [$inst getName]
    } else {
      utl::error FLW 962 "eco: slew buffer for $driver_name not found"
    }
    continue
  }
  eco_take_cell $inst
  puts [format "eco: slew buffer %s for %d loads of %s, worst setup %.2f ps" [$inst getName] [llength $loads] \
    $driver_name $after]
}
dict for {driver loads} [eco_slew_nets $block] {
  puts "eco: slew at [llength $loads] loads of [[$driver getInst] getName]/[[$driver getMTerm] getName] left"
}
set_max_transition 320.0 [current_design]

if { [llength $eco_cells] > 0 } {
  puts "eco: [llength $eco_cells] cells added or resized, [llength $eco_nets] nets to route again"

  # Legalise only the new and resized cells
  set statuses {}
  foreach inst [$block getInsts] {
    if { [$inst getName] ni $eco_cells && [$inst isPlaced] } {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement

  # Drop the changed nets' wires, so that both routers lay them again
  foreach name $eco_nets {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # The router can stop on a pin that it finds no access point for, on a net
  # that the ECO did not touch (DRT-1231, seen on the top). Drop that net's
  # wires too and route again, at most three times. This retry has not yet
  # run to its end on a design.
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 {*}$route_args
    } message]
    set log "[utl::teeStringEnd]\n$message"
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $attempt >= 3 || [llength $pins] == 0 } {
      utl::error FLW 963 "eco: detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      puts "eco: pin $pin has no access point, routing [$net getName] again"
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 961 "eco: the design has unrouted nets after the ECO's detailed route"
  }
} else {
  puts "eco: no cell ECO needed"
}
if { $cell_eco } {
  if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
}

