# Route again the nets of a repair round's last routing violations

# Runs after flow/eco_round2.tcl in the same stage. Where the round's
# detailed route ended with violations, it reads the round's routed database
# and takes each net of those violations: a net that the level's data file
# (flow/eco2/LEVEL.tcl) names is split by buffers at the places given there;
# any other gets new global route guides (a load reconnected under an
# incremental global route, as a signal net for that route, which passes
# clock nets by). Their wires are dropped and the detailed route runs again;
# then it fills and writes the layout for the final report as the round
# does. Without violations it changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_clock.tcl
source $::env(FLOW_SCRIPTS)/eco_unrouted.tcl

set report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set nets [eco_violation_nets $report]
if { [llength $nets] == 0 } {
  puts "eco: no routing violations in $report, nothing to route again"
  exit 0
}
read_db $::env(RESULTS_DIR)/6_eco_routed.odb
set block [ord::get_db_block]
if { [info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)] } {
  source $::env(FASTROUTE_TCL)
}
remove_fillers
global_route -start_incremental

# Nets that the level's data file splits with buffers (flow/eco2/LEVEL.tcl)
set eco_split_nets {}
set split_file $::env(FLOW_SCRIPTS)/eco2/$::env(DESIGN_NAME).tcl
if { [file exists $split_file] } {
  puts "eco: reading $split_file"
  source $split_file
}
set dbu [$block getDbUnitsPerMicron]
set split_cells {}
set kinds [dict create]
foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 981 "eco: net $name of the violation report is not in the design"
  }
  if { [dict exists $eco_split_nets $name] } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      utl::error FLW 983 "eco: net $name to split has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    foreach place [dict get $eco_split_nets $name] {
      lassign $place x y
      set buffer eco_split_[llength $split_cells]
      insert_buffer -buffer_cell [lindex [get_lib_cells */$eco_split_master] 0] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      if { ![string match eco_split_* [$inst getName]] } {
        utl::error FLW 984 "eco: split buffer for $name not found"
      }
      lappend split_cells [$inst getName]
      puts "eco: net $name split by [$inst getName] ($eco_split_master) at $x $y"
      set pin [get_pins [$inst getName]/A]
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  dict set kinds $name [$net getSigType]
  $net setSigType SIGNAL
  eco_reconnect_load $net
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: net $name ([dict get $kinds $name]) of the route's last violations routed again"
}

# Legalise only the split buffers
if { [llength $split_cells] > 0 } {
  set places {}
  foreach name $split_cells {
    lappend places $name {*}[[$block findInst $name] getLocation]
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if { [$inst getName] ni $split_cells && [$inst isPlaced] } {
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_reroute_congestion.rpt
foreach name $nets {
  set net [$block findNet $name]
  if { ![dict exists $kinds $name] } {
    continue
  }
  $net setSigType [dict get $kinds $name]
  set layers {}
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "eco: net $name has [llength [$net getGuides]] guides, by layer: $layers"
}
foreach name $split_cells {
  set net [[[$block findInst $name] findITerm Y] getNet]
  puts "eco: net [$net getName] of $name has [llength [$net getGuides]] guides"
}
set route_args [eco_route_args]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_reroute_drc.rpt -verbose 1 {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
if { ![design_is_routed -verbose] } {
  eco_route_unrouted $block $route_args
  orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  if { ![design_is_routed -verbose] } {
    utl::error FLW 982 "eco: the design has unrouted nets after routing the violation nets again"
  }
}
if { [info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne "" } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
