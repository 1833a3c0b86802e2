# Unrouted nets and router violations of the ECO

# A clock buffer that the port register moves insert and take out again can
# leave the net ahead of the register with no global route guides, so the
# detailed route passes it by (eco_clock_4_net8617 on the fifth top). The
# incremental global route passes it by too, as a clock or a signal net, so
# after a try with one of its loads reconnected it gets guides over the
# global routing cells around its pins, and the detailed route runs again.
proc eco_unrouted_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend nets $net
    }
  }
  return $nets
}

# The detailed route's arguments from the flow's settings
proc eco_route_args {} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

# Reconnect one load of a net, so that an incremental global route takes the
# net as changed
proc eco_reconnect_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
      return
    }
  }
  utl::error FLW 968 "eco: net [$net getName] has no load to reconnect"
}

# The grid line at or below a coordinate, and the one above it
proc eco_grid_below { lines value } {
  set found [lindex $lines 0]
  foreach line $lines {
    if { $line <= $value } {
      set found $line
    }
  }
  return $found
}

proc eco_grid_above { lines value } {
  foreach line $lines {
    if { $line > $value } {
      return $line
    }
  }
  return [lindex $lines end]
}

proc eco_route_unrouted { block route_args } {
  set nets [eco_unrouted_nets $block]
  if { [llength $nets] == 0 } {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    $net setSigType SIGNAL
    eco_reconnect_load $net
    puts "eco: net [$net getName] unrouted after the detailed route, routing it again"
  }
  global_route -end_incremental

  # Guide a net that the global route still passes by over the global
  # routing cells around its pins, on M1 and M2
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  foreach net $nets {
    if { [llength [$net getGuides]] > 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set box [odb::new_Rect [eco_grid_below $grid_x [tcl::mathfunc::min {*}$xs]] \
      [eco_grid_below $grid_y [tcl::mathfunc::min {*}$ys]] [eco_grid_above $grid_x [tcl::mathfunc::max {*}$xs]] \
      [eco_grid_above $grid_y [tcl::mathfunc::max {*}$ys]]]
    set metal1 [$tech findLayer M1]
    set metal2 [$tech findLayer M2]
    [odb::dbGuide_create $net $metal1 $metal2 $box 0] setIsConnectedToTerm 1
    odb::dbGuide_create $net $metal2 $metal1 $box 0
    puts "eco: net [$net getName] guided over [$box xMin] [$box yMin] [$box xMax] [$box yMax] on M1 and M2"
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 {*}$route_args
}

# Signal nets of the router's last violations, read from its report
proc eco_violation_nets { report } {
  if { ![file exists $report] } {
    utl::error FLW 964 "eco: the detailed route's violation report $report is missing"
  }
  set nets {}
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> net] && $net ni {VDD VSS} } {
          lappend nets $net
        }
      }
    }
  }
  close $stream
  return [lsort -unique $nets]
}
