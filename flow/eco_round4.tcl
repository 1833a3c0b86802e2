# Fourth post-route repair round, on the third round's layout (flow/eco4.mk):
# clock repeaters for the port registers whose clock pin is over the slew
# limit

# The second round took the first round's clock buffers off three port
# registers of the dispatch stages. Those registers now hang on the far end of
# long clock nets behind the tree's wire buffers, 55 to 216 um of wire from
# the net's driver, and their clock slew at TT read 108 to 221 ps in sign-off
# against 60 ps. Port skew passed, with the three at the late end (up to
# 45.05 ps at FF against 45.45 ps). A buffer at the register's pin makes it
# later still (56 ps in the second round's reading). This round takes each
# such register off its net and drives it by a chain of repeaters from the
# net's driver instead: the chain's first buffer sits a segment from the
# driver, the others a segment apart along the way to the register, so that
# no wire of the chain is longer than ECO_REPEATER_SPACING. A long wire's
# delay grows with the square of its length, so the register should see the
# clock earlier as well as sharper. The round:
# - picks the register clock pins of the clock ECO_REPEATER_CLOCK whose slew
#   at the slow corner is over ECO_REPEATER_SLEW_SLOW, which sign-off's TT
#   limit does not give directly: the flow loads only the slow and fast
#   corners;
# - puts the repeaters in and legalises only them;
# - reads the slew and clock latency of each register, and the mean latency
#   of the clock's registers, before the change;
# - routes the changed nets globally and in detail, with a retry after an
#   access point error (DRT-1231), then fills. The stage's final report
#   extracts the result.
# The design is read in mode func (ECO_MODE names another), as sign-off reads
# it. ECO_DRY_RUN=1 stops before the detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_RESULTS)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach eco_corner {slow fast} {
  read_spef -corner $eco_corner $::env(ECO_ROUTED_RESULTS)/6_final.spef
}
file copy -force $::env(ECO_ROUTED_RESULTS)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set ::env(RRU_MODE) [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
puts "eco: judging in mode $::env(RRU_MODE)"
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
source $::env(FLOW_SCRIPTS)/eco_unrouted.tcl

set clock_name [expr { [info exists ::env(ECO_REPEATER_CLOCK)] ? $::env(ECO_REPEATER_CLOCK) : "clk" }]
set slew_limit [expr { [info exists ::env(ECO_REPEATER_SLEW_SLOW)] ? $::env(ECO_REPEATER_SLEW_SLOW) : 70.0 }]
set spacing [expr { [info exists ::env(ECO_REPEATER_SPACING)] ? $::env(ECO_REPEATER_SPACING) : 90.0 }]
set repeater_master [expr { [info exists ::env(ECO_REPEATER_MASTER)] ? $::env(ECO_REPEATER_MASTER) : "BUFx12f_ASAP7_75t_SL" }]

proc eco4_report { title } {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Slew at a pin at the slow corner, in ps: the larger of rise and fall
proc eco4_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

proc eco4_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]]
}

# Each register clock pin of the clock over the limit at the slow corner
set chosen {}
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  if { $clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    continue
  }
  lappend slews [list [eco4_slew $pin] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 9] {
  lassign $entry slew name
  puts [format "eco: clock slew at slow %.1f ps at %s" $slew $name]
}
foreach entry $slews {
  lassign $entry slew name
  if { $slew > $slew_limit } {
    lappend chosen $name
  }
}
puts "eco: [llength $chosen] register clock pins of $clock_name over $slew_limit ps at the slow corner"

# The mean clock latency of the clock's register pins, and the chosen pins'
# latency and slew, at the slow corner
proc eco4_clock_report { title } {
  set latencies [eco_clock_latencies $::clock_name]
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  puts [format "eco: %s: %d register clock pins of %s, mean latency at slow %.1f ps" \
    $title [llength $values] $::clock_name $mean]
  foreach name $::chosen {
    set pin [get_pins $name]
    set latency [eco_pin_latency $pin $::clock_name]
    puts [format "eco: %s: %s latency %.1f ps (%+.1f from the mean), slew %.1f ps" $title $name \
      $latency [expr { $latency - $mean }] [eco4_slew $pin]]
  }
}

eco4_report "third round's layout"
eco4_clock_report "extracted, before"

remove_fillers
if { [info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# The repeaters
set master [[ord::get_db] findMaster $repeater_master]
if { $master eq "NULL" } {
  utl::error FLW 995 "eco: no master $repeater_master"
}
set eco_cells {}
set eco_nets {}
set count 0
foreach name $chosen {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver $other
    }
  }
  if { $driver eq "NULL" } {
    utl::error FLW 996 "eco: clock net [$net getName] of $name has no driver"
  }
  lassign [eco4_xy $driver] x0 y0
  lassign [eco4_xy $iterm] x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set repeaters [expr { max(1, int(ceil($length / $spacing)) - 1) }]
  puts [format "eco: %s on %s, %.1f um from its driver %s: %d repeaters" $name [$net getName] $length \
    [[$driver getInst] getName] $repeaters]
  $iterm disconnect
  lappend eco_nets [$net getName]
  set feed $net
  for { set i 1 } { $i <= $repeaters } { incr i } {
    set fraction [expr { $i / double($repeaters + 1) }]
    set x [expr { $x0 + ($x1 - $x0) * $fraction }]
    set y [expr { $y0 + ($y1 - $y0) * $fraction }]
    set cell_name eco_repeater_$count
    set out_name eco_repeater_${count}_net
    incr count
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set out [odb::dbNet_create $block $out_name]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    lappend eco_cells $cell_name
    lappend eco_nets $out_name
    puts [format "eco:   %s at %.1f %.1f" $cell_name $x $y]
    set feed $out
  }
  $iterm connect $feed
}
global_connect

# Legalise only the repeaters
if { [llength $eco_cells] > 0 } {
  set places {}
  foreach name $eco_cells {
    lappend places $name {*}[[$block findInst $name] getLocation]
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
    lassign [[$block findInst $name] getLocation] x1 y1
    puts [format "eco: %s legalised %.1f um from where it was put" $name \
      [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]]
  }
}

foreach name $eco_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco4_congestion.rpt

# The changed nets are judged only once extracted, by the stage's final
# report: in a dry run, the global route's estimates for every net read the
# two registers' latency 58 ps below the extraction before any change.
if { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) } {
  utl::error FLW 997 "eco: dry run, stopped before routing"
}

set route_args [eco_route_args]
# The router can stop on a pin that it finds no access point for, on a net
# that the round did not touch (DRT-1231 in the second round). That net's
# wires are dropped too and the route runs again, at most three times.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco4_route_drc.rpt -verbose 1 {*}$route_args
  } message]
  set log "[utl::teeStringEnd]\n$message"
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { $attempt >= 3 || [llength $pins] == 0 } {
    utl::error FLW 998 "eco: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm [string map {"\\" ""} $pin]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      utl::error FLW 999 "eco: pin $pin of the router's access point error not found"
    }
    set net [$iterm getNet]
    puts "eco: pin $pin has no access point, routing [$net getName] again"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
if { ![design_is_routed -verbose] } {
  eco_route_unrouted $block $route_args
  orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  if { ![design_is_routed -verbose] } {
    utl::error FLW 989 "eco: the design has unrouted nets after the fourth round's detailed route"
  }
}
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
