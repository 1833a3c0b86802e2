# Timing repair after detailed routing

# The repair first swaps cells between the kit's threshold-voltage flavours
# (R, L and SL), which share their footprint and pins, so every wire stays as
# routed and the extracted parasitics stay valid. What the swaps cannot mend,
# a few cells then do: a hold buffer ahead of each endpoint still short of
# hold, and a stronger driver on each net still near the slew limit. Only
# those cells are placed again, and only their nets are routed again, at most
# ECO_CELL_LIMIT cells. A first version that inserted hundreds of hold buffers
# and routed the changed nets again did not converge in three detailed routes
# of 40 minutes each.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_RESULTS)/6_final.odb
set block [ord::get_db_block]

# Read the extracted parasitics into each corner by name
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_ROUTED_RESULTS)/6_final.spef
}

# Read the constraints with the tree built, as the repair after the tree does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A level may add checks of sign-off modes that the flow's SDC does not time
set eco_sdc $::env(FLOW_SCRIPTS)/eco/$::env(DESIGN_NAME).sdc
if { [file exists $eco_sdc] } {
  puts "eco: reading $eco_sdc"
  source $eco_sdc
}

# Keep the constraints for the final report before the repair tightens the slew limit
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report setup at the slow corner and hold at the fast one
proc eco_report_slack { title } {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -violators
}
eco_report_slack "before repair"

# Targets, in ps: hold and setup slack, and the slew left below each pin's limit
set hold_target [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0 }]
set setup_target [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0 }]
set slew_fraction 0.95
set setup_keep 30.0

# Give a cell's master in the next faster or slower flavour, or nothing
proc eco_flavour { inst direction } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour] } {
    return ""
  }
  set order {R L SL}
  set next [expr { [lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1) }]
  if { $next < 0 || $next >= [llength $order] } {
    return ""
  }
  set name $base[lindex $order $next]
  if { [[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] < 2 } {
    return ""
  }
  return $name
}

# Take the cells that the repair may swap: logic on data paths, never a
# register, clock cell, tie, tap or filler
proc eco_swappable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    return 0
  }
  if { [regexp {^(SDF|DFF|DLL|DHL|ICG|TIE|TAP|FILL|DECAP)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

proc eco_swap { inst master } {
  set original [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
  puts [format "eco: %s %s -> %s, worst setup %.2f ps" [$inst getName] $original $master \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Collect the swappable cells driving the pins of a path, from its end backward.
# For hold, the launching scan flip-flop may be slowed as well.
proc eco_path_cells { path { registers 0 } } {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { $inst eq "NULL" || $inst in $cells } {
      continue
    }
    if { [eco_swappable $inst] || ($registers && [string match SDFH* [[$inst getMaster] getName]]) } {
      lappend cells $inst
    }
  }
  return $cells
}

proc eco_worst_slack { inst kind } {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin [expr { $kind eq "max" ? "slack_max" : "slack_min" }]]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Whether every load of a cell's outputs stays at or below a slew limit (ps).
# A slower cell on a long net can take its loads far over the limit, and a
# partition pin's hold time grows with its slew.
proc eco_slew_ok { inst limit } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if { [llength $pin] == 1 } {
        set slew [get_property $pin slew_max]
        if { $slew ne "" && $slew > $limit } {
          return 0
        }
      }
    }
  }
  return 1
}

set swaps [dict create setup 0 hold 0 slew 0]

# Repair setup: speed up the cells of each failing path, one a pass
for { set pass 0 } { $pass < 60 } { incr pass } {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target]
  if { [llength $paths] == 0 } {
    break
  }
  # Read every path's cells before the first swap, which invalidates the paths
  set candidates [lmap path $paths { eco_path_cells $path }]
  set progress 0
  foreach cells $candidates {
    foreach inst $cells {
      set faster [eco_flavour $inst faster]
      if { $faster ne "" } {
        eco_swap $inst $faster
        dict incr swaps setup
        set progress 1
        break
      }
    }
  }
  if { !$progress } {
    break
  }
}

# Repair hold: slow down the cells of each failing path that have setup slack to spare
for { set pass 0 } { $pass < 60 } { incr pass } {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $hold_target]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates [lmap path $paths { eco_path_cells $path 1 }]
  set progress 0
  foreach cells $candidates {
    foreach inst $cells {
      set slower [eco_flavour $inst slower]
      if { $slower eq "" || [eco_worst_slack $inst max] < $setup_keep } {
        continue
      }
      set original [[$inst getMaster] getName]
      set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      eco_swap $inst $slower
      if { [eco_worst_slack $inst max] < $setup_target || [sta::time_sta_ui [sta::worst_slack_cmd max]] < min($before, $setup_target)
           || ![eco_slew_ok $inst [expr { 320.0 * $slew_fraction }]] } {
        eco_swap $inst $original
        continue
      }
      dict incr swaps hold
      set progress 1
      break
    }
  }
  if { !$progress } {
    break
  }
}

# Repair slew: speed up the driver of each pin within 5% of its limit
set_max_transition [expr { 320.0 * $slew_fraction }] [current_design]
for { set pass 0 } { $pass < 3 } { incr pass } {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set drivers {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [$driver getInst] ni $drivers } {
      lappend drivers [$driver getInst]
    }
  }
  set progress 0
  foreach inst $drivers {
    set faster [eco_flavour $inst faster]
    if { $faster ne "" && [eco_swappable $inst] } {
      eco_swap $inst $faster
      dict incr swaps slew
      set progress 1
    }
  }
  if { !$progress } {
    break
  }
}
puts "eco: [dict get $swaps setup] cells swapped faster for setup, [dict get $swaps hold] slower for hold,\
  [dict get $swaps slew] faster for slew"
eco_report_slack "after the swaps"

# Cell ECO, on what the swaps leave
source $::env(FLOW_SCRIPTS)/eco_cells.tcl

eco_report_slack "after repair"
report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1

# Write the repaired layout for the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
