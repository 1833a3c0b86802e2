# Second post-route repair round, on the layout of the first (eco.tcl)

# The first round judged its edits before their wires existed: registers moved
# up their clock path were timed without the new clock wire (637 ps estimated,
# 739 ps extracted), and its slew buffers, which ended 129 to 211 um from
# their drivers, left their own inputs over the slew limit. This round reads
# the first round's routed layout with its extracted parasitics. A changed net
# keeps its old parasitics until it is routed (estimates of the changed nets
# on top of the extracted ones stopped the resizer with EST-0104), so every
# edit is one whose effect the extracted parasitics already show or that
# stays short: a buffer is taken out, or a hold cell sits at its load pin.
# The round:
# - takes out each slew buffer of the first round whose input is over the
#   limit, which gives back the net that met the limit before that round;
# - takes out the first round's clock buffers at each port register still
#   late by more than ECO_PORT_SKEW_TARGET, until the extracted arrival at the
#   last one's input is within it;
# - speeds up paths still short of setup, one cell at a time, by the faster
#   flavour or the next drive that gains the most;
# - puts a buffer or a delay cell ahead of each pin still short of hold, sized
#   so that hold and setup both meet their targets;
# - legalises only the new and resized cells, reports how far each moved, and
#   routes the changed nets again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_RESULTS)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_ROUTED_RESULTS)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set eco_sdc $::env(FLOW_SCRIPTS)/eco/$::env(DESIGN_NAME).sdc
if { [file exists $eco_sdc] } {
  puts "eco: reading $eco_sdc"
  source $eco_sdc
}
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

source $::env(FLOW_SCRIPTS)/eco_clock.tcl
source $::env(FLOW_SCRIPTS)/eco_unrouted.tcl

# Targets in ps, and the kit's slew limit that the SDC sets
set hold_target [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4.0 }]
set setup_target [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0 }]
set cell_limit [expr { [info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 100 }]
# A port register moves only to a register clock pin this near, in um
set port_radius 25.0
set eco_cells {}
set eco_nets {}

proc eco2_report { title } {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
}

# Take a net for routing again
proc eco2_take_net { net } {
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    return
  }
  set name [$net getName]
  if { $name ni $::eco_nets } {
    lappend ::eco_nets $name
  }
}

proc eco2_take_cell { inst } {
  if { [$inst getName] ni $::eco_cells } {
    lappend ::eco_cells [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      eco2_take_net [$iterm getNet]
    }
  }
}

# Pins over the slew limit, from the violator report
proc eco2_slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  return [lmap {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin
  }]
}

# remove_buffers with a name that matches nothing strips every buffer, so the
# instance is looked up first and the count checked after
proc eco2_remove_buffer { name } {
  set block [ord::get_db_block]
  if { [$block findInst $name] eq "NULL" } {
    utl::error FLW 971 "eco: buffer $name to remove is not in the design"
  }
  set before [lmap inst [$block getInsts] { $inst getName }]
  remove_buffers $name
  set after [dict create]
  foreach inst [$block getInsts] {
    dict set after [$inst getName] 1
  }
  set gone {}
  foreach other $before {
    if { ![dict exists $after $other] } {
      lappend gone $other
    }
  }
  if { $gone ne [list $name] } {
    utl::error FLW 972 "eco: removing buffer $name took out [llength $gone] instances: [lrange $gone 0 9]"
  }
}

eco2_report "before the second round"

# 1. Slew buffers of the first round whose own input is over the limit. They
# are taken out before the incremental global route starts, which stops on a
# routed buffer's removal (GRT-0703); their nets are marked for it below.
set restored_nets {}
foreach pin [eco2_slew_pins] {
  if { ![regexp {^(eco_slew_[0-9]+)/A$} $pin -> name] } {
    puts "eco: slew at $pin left, not an input of the first round's slew buffers"
    continue
  }
  set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
  eco2_remove_buffer $name
  set net [$driver getNet]
  eco2_take_net $net
  lappend restored_nets [$net getName]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
  }
  puts [format "eco: slew buffer %s taken out, net %s of %s/%s back with %d loads, worst slew %.1f ps before routing" \
    $name [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
    [expr { [llength [$net getITerms]] - 1 }] $worst]
}

# 2. Port registers still late by more than ECO_PORT_SKEW_TARGET. The first
# round moved each late port register to the input net of a buffer upstream
# and delayed it again by clock buffers at its pin, judged without the new
# wire; with that wire extracted, the registers came out 66 to 112 ps late.
# Those clock buffers are taken out again, nearest the register first, while
# the register stays late. Each step is judged by the extracted arrival at
# the taken-out buffer's input, which sits beside the register's pin. These
# buffers are routed, so they too go before the incremental global route.
# Nearby registers are no help: the dispatch stages' leaf nets reach 80 to
# 145 ps after the mean.
proc eco2_port_clock_buffers_out { clock_name target } {
  set latencies [eco_clock_latencies $clock_name]
  if { [dict size $latencies] == 0 } {
    utl::error FLW 973 "eco: clock $clock_name has no register latencies"
  }
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  set port_pins [eco_port_register_pins $clock_name]
  puts [format "eco: clock %s, %d register clock pins, mean latency %.1f ps, %d port registers" \
    $clock_name [llength $values] $mean [llength $port_pins]]
  set plans {}
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if { ![dict exists $latencies $name] } {
      continue
    }
    set latency [dict get $latencies $name]
    if { $latency <= $mean + $target } {
      if { $latency < $mean - $target } {
        puts [format "eco: port register %s early, %.1f ps (mean %.1f), left" $name $latency $mean]
      }
      continue
    }
    # The first round's clock buffers on the register's path, nearest first,
    # each with its input's arrival, read before anything changes
    set taken {}
    set expected $latency
    foreach input [eco_clock_buffers_above $pin] {
      set inst [$input getInst]
      if { ![string match eco_clock_* [$inst getName]] || $expected <= $mean + $target } {
        break
      }
      set expected [eco_pin_latency [get_pins [$inst getName]/A] $clock_name]
      lappend taken [$inst getName]
    }
    lappend plans $name $latency $expected $taken
  }
  foreach {name latency expected taken} $plans {
    if { [llength $taken] == 0 || $expected > $mean + $target } {
      puts [format "eco: port register %s at %.1f ps (mean %.1f) left, %d first-round clock buffers on its pin" \
        $name $latency $mean [llength $taken]]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    foreach buffer $taken {
      eco2_remove_buffer $buffer
    }
    set net [$iterm getNet]
    lappend ::restored_nets [$net getName]
    puts [format "eco: port register %s: clock buffers %s taken out, now on %s, %.1f -> %.1f ps expected (mean %.1f)" \
      $name [join $taken ", "] [$net getName] $latency $expected $mean]
  }
}

set port_skew_clocks [expr { [info exists ::env(ECO_PORT_SKEW_CLOCKS)] ? $::env(ECO_PORT_SKEW_CLOCKS) : {} }]
foreach clock_name $port_skew_clocks {
  eco2_port_clock_buffers_out $clock_name $::env(ECO_PORT_SKEW_TARGET)
}

remove_fillers
if { [info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
# Reconnect one load of each restored net, so that the incremental global
# route takes the net as changed
foreach name $restored_nets {
  eco_reconnect_load [$block findNet $name]
}

eco2_report "after the slew buffers and port registers, which keep their old parasitics"

# 3. Setup: on each path still short, the one change among its cells that
# gains the endpoint most, the faster flavour or the next drive, as long as
# the cell's own hold slack stays at the target

# A cell's masters to try: the faster flavour, then the next drive of its flavour
proc eco2_faster_masters { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive suffix flavour] } {
    return {}
  }
  set found {}
  set faster [dict get {R L L SL SL {}} $flavour]
  if { $faster ne "" } {
    lappend found ${base}x$drive${suffix}_ASAP7_75t_$faster
  }
  set next ""
  set next_drive 1000
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    if { [regexp "^${base}x(\\d+)f?_ASAP7_75t_$flavour\$" [get_name $cell] -> candidate] \
      && $candidate > $drive && $candidate < $next_drive } {
      set next [get_name $cell]
      set next_drive $candidate
    }
  }
  if { $next ne "" } {
    lappend found $next
  }
  return [lmap name $found {
    if { [[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] < 2 } {
      continue
    }
    set name
  }]
}

# Logic cells of a path, from its end backward: no register, clock cell, tie or physical cell
proc eco2_path_cells { path } {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { $inst eq "NULL" || $inst in $cells } {
      continue
    }
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" \
      || [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE|TAP|FILL|DECAP)} [$master getName]] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc eco2_cell_slack { inst kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin [expr { $kind eq "max" ? "slack_max" : "slack_min" }]]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

for { set pass 0 } { $pass < 30 && [llength $eco_cells] < $cell_limit } { incr pass } {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_target] {
    lappend found [get_full_name [get_property $path endpoint]] [eco2_path_cells $path]
  }
  if { [llength $found] == 0 } {
    break
  }
  set progress 0
  foreach {end cells} $found {
    set end_pin [get_pins $end]
    set before [get_property $end_pin slack_max]
    if { $before >= $setup_target } {
      continue
    }
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set best ""
    set best_gain 0.5
    foreach inst $cells {
      set original [[$inst getMaster] getName]
      foreach master [eco2_faster_masters $inst] {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        set gain [expr { [get_property $end_pin slack_max] - $before }]
        set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if { $gain > $best_gain && [eco2_cell_slack $inst min] >= $::hold_target && $worst_after >= min($worst_before, $::setup_target) - 0.01 } {
          set best [list $inst $master $original]
          set best_gain $gain
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$original] 0]
      }
    }
    if { $best eq "" } {
      continue
    }
    lassign $best inst master original
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    eco2_take_cell $inst
    puts [format "eco: %s %s -> %s for setup at %s, %.2f -> %.2f ps" [$inst getName] $original $master $end \
      $before [get_property $end_pin slack_max]]
    set progress 1
  }
  if { !$progress } {
    break
  }
}
eco2_report "after setup"

# 4. Hold: a cell ahead of the load pin nearest each failing path's end that
# has setup slack to spare, the smallest of a buffer and the kit's delay cells
# that brings the path to the hold target while the pin keeps the setup target
set hold_masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc eco2_hold_candidates { hold_target } {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_target] {
    set loads {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] && [get_property $pin direction] eq "input" } {
        lappend loads [get_full_name $pin]
      }
    }
    lappend found [get_full_name [get_property $path endpoint]] [get_property [get_property $path endpoint] is_port] $loads
  }
  return $found
}

# Take a hold cell out again by hand: its load pin goes back to the net it
# came from, and the cell and its new net are destroyed. remove_buffers on
# such a cell once left the design 1,219 ps short of setup.
proc eco2_undo_buffer { inst load old_net } {
  set new_net [$load getNet]
  $load disconnect
  $load connect $old_net
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if { [llength [$new_net getITerms]] == 0 && [llength [$new_net getBTerms]] == 0 } {
    odb::dbNet_destroy $new_net
  }
}

set hold_round_limit 3
# Pins where a hold cell broke setup, not tried again
set hold_refused {}
for { set round 0 } { $round < $hold_round_limit && [llength $eco_cells] < $cell_limit } { incr round } {
  set candidates [eco2_hold_candidates $hold_target]
  if { [llength $candidates] == 0 } {
    break
  }
  set progress 0
  foreach {end is_port loads} $candidates {
    if { [llength $eco_cells] >= $cell_limit } {
      break
    }
    if { $is_port } {
      puts "eco: hold at port $end left"
      continue
    }
    set end_pin [get_pins $end]
    set slack [get_property $end_pin slack_min]
    if { $slack >= $hold_target } {
      continue
    }
    # The load pin nearest the end whose setup slack leaves room for a buffer
    set chosen ""
    foreach name $loads {
      # A hold cell's own input is left: its master grows instead of a second cell
      if { $name in $hold_refused || [string match eco_hold_* $name] } {
        continue
      }
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" } {
        continue
      }
      if { [get_property [get_pins $name] slack_max] >= $setup_target + 15.0 } {
        set chosen $name
        break
      }
    }
    if { $chosen eq "" } {
      puts [format "eco: hold at %s left for setup, %.2f ps" $end $slack]
      continue
    }
    set pin [get_pins $chosen]
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    lassign [$iterm getAvgXY] found x y
    set buffer eco_hold_r2_[llength $eco_cells]
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_masters 0]] 0] -load_pins [list $pin] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $buffer -net_name ${buffer}_net
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if { ![string match eco_hold_r2_* [$inst getName]] } {
      utl::error FLW 974 "eco: hold buffer at $chosen not found"
    }
    # The smallest master that meets both targets, at the pin and over the design
    set kept ""
    foreach master $hold_masters {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      set setup [get_property $pin slack_max]
      set hold [get_property $end_pin slack_min]
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if { $setup < $setup_target || $worst < min($worst_setup, $setup_target) } {
        break
      }
      set kept $master
      if { $hold >= $hold_target } {
        break
      }
    }
    if { $kept eq "" } {
      puts [format "eco: hold cell at %s taken out again, setup %.2f ps at the pin, worst %.2f ps" $chosen $setup $worst]
      eco2_undo_buffer $inst $iterm $old_net
      lappend hold_refused $chosen
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if { abs($worst - $worst_setup) > 0.01 } {
        utl::error FLW 977 "eco: worst setup $worst ps after taking out the hold cell at $chosen, $worst_setup ps before it"
      }
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$kept] 0]
    eco2_take_cell $inst
    set progress 1
    puts [format "eco: hold cell %s (%s) at %s for %s: hold %.2f -> %.2f ps, setup at the pin %.2f ps" \
      [$inst getName] $kept $chosen $end $slack [get_property $end_pin slack_min] [get_property $pin slack_max]]
  }
  if { !$progress } {
    break
  }
}
eco2_report "after hold"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0 -format end -digits 1

# 5. Legalise only the new and resized cells, and report how far each moved
puts "eco: [llength $eco_cells] cells added or resized, [llength $eco_nets] nets to route again"
if { [llength $eco_cells] > 0 } {
  set places {}
  foreach name $eco_cells {
    set inst [$block findInst $name]
    lappend places $name {*}[$inst getLocation]
  }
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
  foreach {name x0 y0} $places {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x1 y1
    set moved [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
    puts [format "eco: %s (%s) legalised %.1f um from where it was put" $name [[$inst getMaster] getName] $moved]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      }
    }
  }
}
eco2_report "after legalisation, changed nets still with their old parasitics"

if { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) } {
  utl::error FLW 975 "eco: dry run, stopped before routing"
}

# 6. Route the changed nets again, and the signal nets of the cells that abut
# a new or resized cell in its row: in this round's first run, a pin in such
# a neighbourhood, on a net that the round had not changed, stopped the
# router when it had to reach it late (DRT-1231, below)
set abutting {}
set margin [expr { $dbu / 2 }]
set boxes {}
foreach name $eco_cells {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr { [$box xMin] - $margin }] [$box yMin] [expr { [$box xMax] + $margin }] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [$inst getName] in $eco_cells || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if { [$box yMin] == $y0 && [$box xMax] > $x0 && [$box xMin] < $x1 } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getName] ni $eco_nets \
          && [$net getName] ni $abutting \
          && [lsearch -exact [lmap other [$net getITerms] { $other isInputSignal }] 1] >= 0 } {
          lappend abutting [$net getName]
        }
      }
      break
    }
  }
}
puts "eco: [llength $abutting] signal nets of abutting cells routed again as well"
foreach name $abutting {
  eco_reconnect_load [$block findNet $name]
}
foreach name [concat $eco_nets $abutting] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
set route_args [eco_route_args]
# The router can stop on a pin that it finds no access point for, on a net
# that the round did not touch (DRT-1231 on u_dispatch.g_stage[0].u_stage.
# skid_data[45]/SE, 36 minutes into this round's first run). That net's wires
# are dropped too and the route runs again, at most three times.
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
    utl::error FLW 978 "eco: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set name [string map {"\\" ""} $pin]
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 979 "eco: pin $name of the router's access point error not found"
    }
    set net [$iterm getNet]
    puts "eco: pin $name has no access point, routing [$net getName] again"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if { ![design_is_routed -verbose] } {
  eco_route_unrouted $block $route_args
  orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  if { ![design_is_routed -verbose] } {
    utl::error FLW 976 "eco: the design has unrouted nets after the second round's detailed route"
  }
}
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
