# Scan chain stitching by placement

proc scan_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc scan_is_bterm { object } {
  return [string match "*dbBTerm" $object]
}

proc scan_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_sinks { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc scan_is_buffer { master_name } {
  return [regexp {^(BUF|HB[0-9])} $master_name]
}

proc scan_is_inverter { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc scan_input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "scan: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Walk back over buffers and inverters, over clock gates in mode "gates",
# and also over the test side of clock multiplexers in mode "test". Returns
# the net reached, a label of its source and the number of inversions passed.
proc scan_trace { net mode } {
  set key "$net $mode"
  if { ![dict exists $::scan_trace_cache $key] } {
    dict set ::scan_trace_cache $key [scan_trace_uncached $net $mode]
  }
  return [dict get $::scan_trace_cache $key]
}

proc scan_trace_uncached { net mode } {
  set inversions 0
  for { set depth 0 } { $depth < 200 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return [list $net "undriven [$net getName]" $inversions]
    }
    if { [scan_is_bterm $driver] } {
      return [list $net [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [scan_is_buffer $master_name] } {
      set net [scan_input_net $inst A]
    } elseif { [scan_is_inverter $master_name] } {
      set net [scan_input_net $inst A]
      incr inversions
    } elseif { $mode != "plain" && [string match ICG* $master_name] } {
      set net [scan_input_net $inst CLK]
    } elseif { $mode == "test" && [string match AO22* $master_name] } {
      set net [scan_mux_test_input $inst]
    } else {
      return [list $net "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  error "scan: no source found behind net [$net getName]"
}

# Pick the clock input that a clock multiplexer passes when test mode is
# set. The resizer may swap the pins of a pair, so the select is found by
# tracing each pin back to the test mode port.
proc scan_mux_test_input { inst } {
  set chosen ""
  foreach {first second} {A1 A2 B1 B2} {
    set first_net [scan_input_net $inst $first]
    set second_net [scan_input_net $inst $second]
    foreach {select clock} [list $first_net $second_net $second_net $first_net] {
      lassign [scan_trace $select plain] source_net source inversions
      if { $source == $::scan_test_mode_port && $inversions % 2 == 0 } {
        lappend chosen $clock
      }
    }
  }
  if { [llength $chosen] != 1 } {
    error "scan: cannot tell the test clock of multiplexer [$inst getName]"
  }
  return [lindex $chosen 0]
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove a cell whose outputs drive nothing, and then whatever fed only it.
proc scan_prune_inst { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [scan_sinks [$iterm getNet]]] > 0 } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  incr ::scan_removed
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    scan_prune_net $net
  }
}

proc scan_prune_net { net } {
  if { [llength [scan_sinks $net]] > 0 || [$net getBTermCount] > 0 } {
    return
  }
  set driver [scan_driver $net]
  if { $driver != "NULL" } {
    scan_prune_inst [$driver getInst]
  } elseif { [$net getITermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Follow a net through buffers to a hardened block's input pin or an output port.
proc scan_downstream { net } {
  foreach sink [scan_sinks $net] {
    if { [scan_is_bterm $sink] } {
      return $sink
    }
    set inst [$sink getInst]
    if { [[$inst getMaster] isBlock] } {
      return $sink
    }
    if { [scan_is_buffer [[$inst getMaster] getName]] } {
      set found [scan_downstream [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return NULL
}

# Follow a net back through buffers to a hardened block's output pin.
proc scan_upstream_block { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 50 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || [scan_is_bterm $driver] } {
      return NULL
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return $driver
    }
    if { ![scan_is_buffer [[$inst getMaster] getName]] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]
set ::scan_trace_cache [dict create]

set chain_count [scan_setting SCAN_CHAIN_COUNT 16]
set enable_port [scan_setting SCAN_ENABLE_PORT scan_en]
set ::scan_test_mode_port [scan_setting SCAN_TEST_MODE_PORT test_mode]
set entry_format [scan_setting SCAN_IN_FORMAT {scan_in[%d]}]
set exit_format [scan_setting SCAN_OUT_FORMAT {scan_out[%d]}]
set sync_pattern [scan_setting SCAN_SYNC_FIRST_STAGE {*first_stage*}]
puts "scan: stitching $chain_count chains in $design"

# Collect the scan flops and refuse any register left without scan
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match scan_lockup_* [$inst getName]] } {
    error "scan: $design is already stitched"
  }
  if { [regexp {^SDFHx} $master_name] } {
    lappend flops $inst
    if { ![$inst isPlaced] } {
      error "scan: [$inst getName] is not placed; source this after global placement"
    }
  }
}
set unscanned {}
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if { $inst == "NULL" } {
    lappend unscanned "[get_full_name $register] (not found in the database)"
  } elseif { ![[$inst getMaster] isBlock] && ![regexp {^SDFHx} [[$inst getMaster] getName]] } {
    lappend unscanned "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $unscanned] > 0 } {
  error "scan: [llength $unscanned] registers are not scan flops, source scan_swap.tcl after the floorplan:\n  [join [lrange $unscanned 0 19] "\n  "]"
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  error "scan: $flop_count scan flops cannot fill $chain_count chains"
}
puts "scan: $flop_count scan flops"

# Take the lockup latch in the flops' threshold voltage
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
set lockup_cell [scan_setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_$flavour]
set lockup_master [$db findMaster $lockup_cell]
if { $lockup_master == "NULL" } {
  error "scan: lockup cell $lockup_cell is not loaded"
}

# Take the port buffers in the same threshold voltage
set port_buffer_cell [scan_setting SCAN_PORT_BUFFER_CELL BUFx2_ASAP7_75t_$flavour]
set port_buffer_master [$db findMaster $port_buffer_cell]
if { $port_buffer_master == "NULL" } {
  error "scan: port buffer cell $port_buffer_cell is not loaded"
}

# Check the scan enable and group the flops by their clock in test mode
set group_members [dict create]
set root_count [dict create]
foreach inst $flops {
  lassign [scan_trace [scan_input_net $inst SE] plain] net source inversions
  if { $source != $enable_port || $inversions % 2 != 0 } {
    error "scan: SE of [$inst getName] is driven by $source, not by $enable_port"
  }
  set clock_net [scan_input_net $inst CLK]
  lassign [scan_trace $clock_net test] net source inversions
  if { $inversions % 2 != 0 } {
    set source "$source (inverted)"
  }
  dict lappend group_members $source $inst
  lassign [scan_trace $clock_net gates] root_net
  dict incr root_count [list $source $root_net]
}
set groups {}
dict for {source members} $group_members {
  lappend groups [list $source [llength $members]]
}
set groups [lsort -integer -decreasing -index 1 $groups]

# Clock each group's lockups from the net that most of its flops hang on, ahead of any clock gate
set group_of [dict create]
set group_clock_nets {}
set group_labels {}
foreach group $groups {
  lassign $group source count
  set best 0
  dict for {key root_total} $root_count {
    if { [lindex $key 0] == $source && $root_total > $best } {
      set clock_net [lindex $key 1]
      set best $root_total
    }
  }
  foreach inst [dict get $group_members $source] {
    dict set group_of $inst [llength $group_labels]
  }
  lappend group_labels $source
  lappend group_clock_nets $clock_net
  puts "scan: test clock $source reaches $count flops, lockups on net [$clock_net getName]"
}
if { [llength $groups] > 1 } {
  puts "scan: flops are on [llength $groups] clocks in test mode, so chains cross between them through lockup latches"
}

# Keep each synchronizer's first stage directly ahead of its next stage, so
# that no chain ends on it and its output feeds only that stage.
set next_stage [dict create]
set followers [dict create]
foreach inst $flops {
  if { ![string match $sync_pattern [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set partner ""
  while { $net != "NULL" } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 || [scan_is_bterm [lindex $sinks 0]] } {
      break
    }
    set sink [lindex $sinks 0]
    set sink_inst [$sink getInst]
    set sink_master [[$sink_inst getMaster] getName]
    if { [regexp {^SDFHx} $sink_master] && [[$sink getMTerm] getName] == "D" } {
      set partner $sink_inst
      break
    }
    if { ![scan_is_buffer $sink_master] && ![scan_is_inverter $sink_master] } {
      break
    }
    set net [[$sink_inst findITerm Y] getNet]
  }
  if { $partner == "" } {
    error "scan: synchronizer stage [$inst getName] does not feed exactly one flop"
  }
  dict set next_stage $inst $partner
  dict set followers $partner 1
}
puts "scan: [dict size $next_stage] synchronizer stages kept ahead of their next stage"

# Build placement units: a synchronizer run or a single flop
set units {}
foreach inst $flops {
  if { [dict exists $followers $inst] } {
    continue
  }
  set members [list $inst]
  set current $inst
  while { [dict exists $next_stage $current] } {
    set current [dict get $next_stage $current]
    lappend members $current
  }
  foreach member $members {
    if { [dict get $group_of $member] != [dict get $group_of $inst] } {
      error "scan: synchronizer stages [$inst getName] and [$member getName] are on different clocks"
    }
  }
  lassign [scan_center $inst] x y
  lappend units [list $x $y $members [dict get $group_of $inst]]
}

# Find the side of the scan ports, from their pins or the setting
set entry_bterms {}
set placed_ports 1
for { set k 0 } { $k < $chain_count } { incr k } {
  set bterm [$block findBTerm [format $entry_format $k]]
  if { $bterm == "NULL" } {
    error "scan: port [format $entry_format $k] not found"
  }
  lappend entry_bterms $bterm
  if { [lsearch {NONE UNPLACED} [$bterm getFirstPinPlacementStatus]] >= 0 } {
    set placed_ports 0
  }
}
set die [$block getDieArea]
if { $placed_ports } {
  set x_sum 0
  set y_sum 0
  foreach bterm $entry_bterms {
    lassign [$bterm getFirstPinLocation] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [expr {$x_sum / $chain_count}]
  set y [expr {$y_sum / $chain_count}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
} else {
  set side [scan_setting SCAN_PORT_SIDE west]
}
puts "scan: scan ports on the $side side ([expr {$placed_ports ? "placed" : "not placed yet"}])"

# Cut the flops into stripes parallel to that side, with equal counts
if { $side == "west" || $side == "east" } {
  set across 1
  set along 0
} else {
  set across 0
  set along 1
}
set away [expr {($side == "west" || $side == "south") ? "-increasing" : "-decreasing"}]
set base_length [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set room {}
for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
  lappend room [expr {$base_length + ($stripe < $extra ? 1 : 0)}]
}

# Give a flop group on a further test clock the last stripes, so that few chains cross clocks
set quotas [lrepeat [llength $groups] {}]
for { set group [expr {[llength $groups] - 1}] } { $group >= 0 } { incr group -1 } {
  set remaining [lindex $groups $group 1]
  set quota [lrepeat $chain_count 0]
  for { set stripe [expr {$chain_count - 1}] } { $stripe >= 0 && $remaining > 0 } { incr stripe -1 } {
    set take [expr {$group == 0 ? [lindex $room $stripe] : min($remaining, [lindex $room $stripe])}]
    lset quota $stripe $take
    lset room $stripe [expr {[lindex $room $stripe] - $take}]
    set remaining [expr {$remaining - $take}]
  }
  lset quotas $group $quota
}

# Fill the stripes group by group, in order across the side
set stripe_units [lrepeat $chain_count {}]
for { set group 0 } { $group < [llength $groups] } { incr group } {
  set pending [lsort -integer -index $across [lsearch -all -inline -index 3 $units $group]]
  for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
    set need [lindex $quotas $group $stripe]
    set members {}
    while { $need > 0 } {
      set pick -1
      for { set index 0 } { $index < [llength $pending] } { incr index } {
        if { [llength [lindex $pending $index 2]] <= $need } {
          set pick $index
          break
        }
      }
      if { $pick < 0 } {
        error "scan: cannot fill stripe $stripe without splitting a synchronizer"
      }
      lappend members [lindex $pending $pick]
      set need [expr {$need - [llength [lindex $pending $pick 2]]}]
      set pending [lreplace $pending $pick $pick]
    }
    if { [llength $members] > 0 } {
      lset stripe_units $stripe [concat [lindex $stripe_units $stripe] [list [list $group $members]]]
    }
  }
}

# Order each group of a stripe as a loop: out from the ports on one half, back on the other
set orders {}
foreach segments $stripe_units {
  set ordered {}
  foreach segment $segments {
    lassign $segment group members
    set members [lsort -integer -index $across $members]
    set half [expr {([llength $members] + 1) / 2}]
    set outbound [lsort -integer $away -index $along [lrange $members 0 [expr {$half - 1}]]]
    set inbound [lsort -integer $away -index $along [lrange $members $half end]]
    set order {}
    foreach unit [concat $outbound [lreverse $inbound]] {
      lappend order {*}[lindex $unit 2]
    }
    lappend ordered [list $group $order]
  }
  lappend orders $ordered
}

# Give the stripes to the chains in the order of their ports
set chain_of_stripe {}
if { $placed_ports } {
  set keyed {}
  for { set k 0 } { $k < $chain_count } { incr k } {
    lassign [[lindex $entry_bterms $k] getFirstPinLocation] found x y
    lappend keyed [list $k [lindex [list $x $y] $across]]
  }
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend chain_of_stripe [lindex $entry 0]
  }
} else {
  for { set k 0 } { $k < $chain_count } { incr k } {
    lappend chain_of_stripe $k
  }
}
set chain_segments [dict create]
foreach k $chain_of_stripe segments $orders {
  dict set chain_segments $k $segments
}

# Stitch every chain and end it in a lockup latch
set records {}
set total_wire 0
set ::scan_removed 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set segments [dict get $chain_segments $k]
  set order {}
  foreach segment $segments {
    lappend order {*}[lindex $segment 1]
  }
  set entry_bterm [lindex $entry_bterms $k]
  set entry_net [$entry_bterm getNet]
  if { $entry_net == "NULL" } {
    set entry_net [odb::dbNet_create $block [format $entry_format $k]]
    $entry_bterm connect $entry_net
  }
  set exit_name [format $exit_format $k]
  set exit_bterm [$block findBTerm $exit_name]
  if { $exit_bterm == "NULL" || [$exit_bterm getIoType] != "OUTPUT" } {
    error "scan: output port $exit_name not found"
  }

  # Put the level's own segment after the last block, where a block's scan
  # output feeds the scan output port, so that every block's scan pins keep
  # their connection from the netlist.
  set before {}
  set tail_iterm NULL
  if { [$exit_bterm getNet] != "NULL" } {
    set tail_iterm [scan_upstream_block [$exit_bterm getNet]]
  }
  if { $tail_iterm != "NULL" } {
    set iterm $tail_iterm
    while { $iterm != "NULL" } {
      set inst [$iterm getInst]
      set before [linsert $before 0 [$inst getName]]
      set block_in [$inst findITerm [format $entry_format $k]]
      if { $block_in == "NULL" || [$block_in getNet] == "NULL" } {
        error "scan: [$inst getName] has no connected [format $entry_format $k]"
      }
      set iterm [scan_upstream_block [$block_in getNet]]
    }
    set old_net [$exit_bterm getNet]
    $exit_bterm disconnect
    scan_prune_net $old_net
    set exit_iterm NULL
    set exit_net [odb::dbNet_create $block "scan_out_net_$k"]
    $exit_bterm connect $exit_net
    set previous_net [scan_net_of $tail_iterm "scan_from_[[$tail_iterm getInst] getName]_$k"]

    # Rename the block's output net when it still carries the port's name,
    # since the netlist writer would otherwise drive the port from it too
    if { [$block findBTerm [$previous_net getName]] != "NULL" } {
      $previous_net rename "scan_from_[[$tail_iterm getInst] getName]_$k"
    }
    set found 0
  } else {
    # Find the chain's exit: a block's scan input fed by this port, or the scan output port
    set exit_iterm [scan_downstream $entry_net]
    if { $exit_iterm != "NULL" && ![scan_is_bterm $exit_iterm] } {
      set exit_name "[[$exit_iterm getInst] getName]/[[$exit_iterm getMTerm] getName]"
      set old_net [$exit_iterm getNet]
      $exit_iterm disconnect
      scan_prune_net $old_net
      set exit_net [odb::dbNet_create $block "scan_lockup_${k}_q"]
      $exit_iterm connect $exit_net
    } else {
      set exit_iterm NULL
      set exit_net [$exit_bterm getNet]
      if { $exit_net != "NULL" && [llength [scan_sinks $exit_net]] == 1 } {
        set driver [scan_driver $exit_net]
        if { $driver != "NULL" } {
          $driver disconnect
          scan_prune_inst [$driver getInst]
        }
      } else {
        set exit_net [odb::dbNet_create $block "scan_lockup_${k}_q"]
        $exit_bterm connect $exit_net
      }
    }

    # Buffer the scan input at its port, because every port of a level meets a buffer first
    set previous_net [odb::dbNet_create $block "scan_in_buffered_$k"]
    set entry_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$k"]
    [$entry_buffer findITerm A] connect $entry_net
    [$entry_buffer findITerm Y] connect $previous_net
    lassign [$entry_bterm getFirstPinLocation] found previous_x previous_y
    if { $found } {
      $entry_buffer setLocation $previous_x $previous_y
      $entry_buffer setPlacementStatus PLACED
    }
  }

  # Connect scan inputs along the order, with a lockup wherever the test clock changes
  if { !$found } {
    lassign [scan_center [lindex $order 0]] previous_x previous_y
  }
  set position 0
  set crossings {}
  set segment_index 0
  foreach segment $segments {
    lassign $segment group members
    incr segment_index
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous_net
      set previous_net [scan_net_of [$inst findITerm QN] "scan_chain_${k}_$position"]
      lassign [scan_center $inst] x y
      set total_wire [expr {$total_wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      set previous_x $x
      set previous_y $y
      incr position
    }
    if { [string match $sync_pattern [[lindex $members end] getName]] } {
      error "scan: chain $k has synchronizer stage [[lindex $members end] getName] ahead of a lockup"
    }

    # Place each lockup at the flop that feeds it and let placement move it
    set last [expr {$segment_index == [llength $segments]}]
    set latch_name [expr {$last ? "scan_lockup_$k" : "scan_lockup_${k}_[llength $crossings]"}]
    set lockup [odb::dbInst_create $block $lockup_master $latch_name]
    [$lockup findITerm D] connect $previous_net
    [$lockup findITerm CLK] connect [lindex $group_clock_nets $group]
    $lockup setLocation {*}[[lindex $members end] getLocation]
    $lockup setPlacementStatus PLACED
    if { $last && $exit_iterm == "NULL" } {
      # Drive the scan output port through a buffer at the port
      set lockup_net [odb::dbNet_create $block "${latch_name}_q"]
      [$lockup findITerm Q] connect $lockup_net
      set exit_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$k"]
      [$exit_buffer findITerm A] connect $lockup_net
      [$exit_buffer findITerm Y] connect $exit_net
      lassign [$exit_bterm getFirstPinLocation] found port_x port_y
      if { !$found } {
        lassign [[lindex $members end] getLocation] port_x port_y
      }
      $exit_buffer setLocation $port_x $port_y
      $exit_buffer setPlacementStatus PLACED
    } elseif { $last } {
      [$lockup findITerm Q] connect $exit_net
    } else {
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$lockup findITerm Q] connect $previous_net
      lappend crossings [list $position [lindex $group_labels [lindex $segments $segment_index 0]] $latch_name]
    }
  }

  # Trace the chain on through the blocks that it enters
  set then {}
  set final_port $exit_name
  set iterm $exit_iterm
  while { $iterm != "NULL" } {
    set inst [$iterm getInst]
    lappend then [$inst getName]
    set block_out [$inst findITerm [format $exit_format $k]]
    if { $block_out == "NULL" || [$block_out getNet] == "NULL" } {
      error "scan: [$inst getName] has no connected [format $exit_format $k]"
    }
    set iterm [scan_downstream [$block_out getNet]]
    if { $iterm == "NULL" } {
      error "scan: chain $k leaves [$inst getName] towards no block or port"
    }
    if { [scan_is_bterm $iterm] } {
      set final_port [$iterm getName]
      set iterm NULL
    }
  }

  lappend records [dict create index $k order $order before $before exit $exit_name then $then final_port $final_port crossings $crossings]
}
puts "scan: removed $::scan_removed tie cells and buffers that drove the chain ends"
set total_wire_um [expr {$total_wire / double([$block getDbUnitsPerMicron])}]

# Write the chain report
set lengths {}
foreach record $records {
  lappend lengths [llength [dict get $record order]]
}
set lengths_sorted [lsort -integer $lengths]
set report_dir [scan_setting REPORTS_DIR .]
set results_dir [scan_setting RESULTS_DIR .]
set report_file [scan_setting SCAN_REPORT $report_dir/scan_chains.rpt]
set json_file [scan_setting SCAN_CHAINS_JSON $results_dir/scan_chains.json]
set report [open $report_file w]
puts $report "Scan chains of $design"
puts $report ""
puts $report "chains              $chain_count"
puts $report "scan flops          $flop_count"
puts $report "length              [lindex $lengths_sorted 0] to [lindex $lengths_sorted end]"
foreach label $group_labels clock_net $group_clock_nets group $groups {
  puts $report "test clock          $label, [lindex $group 1] flops, lockups on net [$clock_net getName]"
}
puts $report "lockup latch        $lockup_cell"
puts $report "port side           $side"
puts $report "synchronizer stages [dict size $next_stage] kept ahead of their next stage"
puts $report [format "chain wire          %.1f um (Manhattan, flop to flop)" $total_wire_um]
puts $report ""
puts $report [format "%-5s %-6s %-9s %-40s %-40s %s" chain length inverting "first flop" "last flop" "exit"]
foreach record $records {
  set order [dict get $record order]
  set exit_text [dict get $record exit]
  if { [llength [dict get $record before]] > 0 } {
    set exit_text "after [join [dict get $record before] {, }], to $exit_text"
  }
  if { [llength [dict get $record then]] > 0 } {
    set exit_text "$exit_text, then [join [dict get $record then] {, }] to [dict get $record final_port]"
  }
  foreach crossing [dict get $record crossings] {
    lassign $crossing after label latch_name
    set exit_text "$exit_text, crosses to $label after flop $after through $latch_name"
  }
  puts $report [format "%-5d %-6d %-9s %-40s %-40s %s" [dict get $record index] [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] \
    [[lindex $order 0] getName] [[lindex $order end] getName] $exit_text]
}
close $report

# Write the chain description for the shift simulation
set json [open $json_file w]
puts $json "\{"
puts $json "  \"design\": [scan_json_string $design],"
puts $json "  \"scan_enable\": [scan_json_string $enable_port],"
puts $json "  \"test_mode\": [scan_json_string $::scan_test_mode_port],"
puts $json "  \"test_clocks\": \[[join [lmap label $group_labels {scan_json_string $label}] {, }]\],"
puts $json "  \"flops\": $flop_count,"
puts $json "  \"chains\": \["
set separator ""
foreach record $records {
  set order [dict get $record order]
  set names {}
  foreach inst $order {
    lappend names [scan_json_string [$inst getName]]
  }
  set then {}
  foreach name [dict get $record then] {
    lappend then [scan_json_string $name]
  }
  set before {}
  foreach name [dict get $record before] {
    lappend before [scan_json_string $name]
  }
  set k [dict get $record index]
  puts -nonewline $json $separator
  puts $json "    \{"
  puts $json "      \"index\": $k,"
  puts $json "      \"scan_in\": [scan_json_string [format $entry_format $k]],"
  puts $json "      \"before\": \[[join $before {, }]\],"
  puts $json "      \"exit\": [scan_json_string [dict get $record exit]],"
  puts $json "      \"then\": \[[join $then {, }]\],"
  puts $json "      \"scan_out\": [scan_json_string [dict get $record final_port]],"
  puts $json "      \"lockup\": [scan_json_string scan_lockup_$k],"
  set crossings {}
  foreach crossing [dict get $record crossings] {
    lassign $crossing after label latch_name
    lappend crossings "\{\"after\": $after, \"to\": [scan_json_string $label], \"lockup\": [scan_json_string $latch_name]\}"
  }
  puts $json "      \"crossings\": \[[join $crossings {, }]\],"
  puts $json "      \"length\": [llength $order],"
  puts $json "      \"flops\": \[[join $names {, }]\]"
  puts -nonewline $json "    \}"
  set separator ",\n"
}
puts $json ""
puts $json "  \]"
puts $json "\}"
close $json

puts "scan: [llength $records] chains of [lindex $lengths_sorted 0] to [lindex $lengths_sorted end] flops, [format %.0f $total_wire_um] um of chain wire"
puts "scan: report $report_file, description $json_file"
