# Third post-route repair round, on the second round's layout (flow/eco3.mk):
# flavour changes on the buffers that clock one partition alone

# The second round left two misses. Both are on paths between the top and the
# partition u_link0, in opposite directions: setup on a path that the
# partition launches (u_link0/done_slot[2] into the hazard unit's full flag)
# and hold on a path that it captures (the port cli0_rsp_ready into
# u_link0/cli_rsp_ready). A hold cell at that pin broke its setup in the
# second round. Both misses gain when the partition's clock arrives earlier.
# The top drives each partition's clock pin through a chain of balance
# buffers that clock nothing else. Another flavour of the same cell has the
# same footprint and pins, so the routed wires stay and the extracted
# parasitics still hold; only the GDS changes.
#
# The round runs in three sessions. With both corners loaded in one session,
# the port budgets' reference register (at_mean_arrival) is chosen over both
# corners, and the hold miss at u_link0/cli_rsp_ready read -4.05 ps where
# sign-off, one corner a session, reads -0.84 ps (a trial run of this round).
# So each corner is judged in a session of its own, as sign-off does:
# - ECO3_PHASE=measure, once for each corner (CORNERS holds one): finds each
#   partition clock pin's chain of buffers that drive that pin alone, and the
#   paths short of the setup or hold target that start or end at a
#   partition, and the way that the partition's clock must move to mend each
#   (earlier for setup on a path that it launches and hold on one that it
#   captures, later for the other two). Then, for every chain and both
#   ways, it changes the chain's buffers one at a time, nearest the pin
#   first, to the next faster (or slower) flavour, and writes the design's
#   worst setup and hold and the slack of each miss after each change
#   (eco3_CORNER.tsv);
# - ECO3_PHASE=apply: reads both tables. For a partition clock whose misses
#   (in any corner) all want the same way, it takes the fewest changes that
#   bring every miss to its target, or else the number that gains the worst
#   miss most, provided that in no corner the design's worst setup or worst
#   hold falls below its target or below its value before the round. It
#   makes those changes in the database and moves no cell and routes no net.
# The design is judged in one mode (func unless ECO_MODE names another), read
# as sign-off reads it: the SDC with RRU_MODE set holds the test controls by
# case analysis.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set phase $::env(ECO3_PHASE)
set hold_target [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4.0 }]
set setup_target [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 1.0 }]

# The next flavour of a master, faster (earlier) or slower (later), or nothing
proc eco3_next_flavour { master way } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] } {
    return ""
  }
  set next [dict get [expr { $way eq "earlier" ? {R L L SL SL {}} : {SL L L R R {}} }] $flavour]
  if { $next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL" } {
    return ""
  }
  return $stem$next
}

# The buffers that drive a pin and nothing else, nearest the pin first
proc eco3_clock_chain { iterm } {
  set chain {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      break
    }
    set driver NULL
    set loads 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      } elseif { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $driver eq "NULL" || $loads != 1 } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] } {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# The changes of a chain for one way: the buffers that have a next flavour,
# each with the master it takes, in chain order. Both phases call this on the
# same database, so that they name the same steps.
proc eco3_steps { chain way } {
  set steps {}
  foreach inst $chain {
    set master [eco3_next_flavour [[$inst getMaster] getName] $way]
    if { $master ne "" } {
      lappend steps [list [$inst getName] [[$inst getMaster] getName] $master]
    }
  }
  return $steps
}

if { $phase eq "measure" } {
  if { [llength $::env(CORNERS)] != 1 } {
    utl::error FLW 990 "eco: the measure phase wants one corner in CORNERS, not '$::env(CORNERS)'"
  }
  # read_liberty.tcl unsets its own variable corner
  set eco_corner $::env(CORNERS)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_ROUTED_RESULTS)/6_final.odb
  set block [ord::get_db_block]
  read_spef -corner $eco_corner $::env(ECO_ROUTED_RESULTS)/6_final.spef
  set ::env(RRU_MODE) [expr { [info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func" }]
  puts "eco: judging corner $eco_corner in mode $::env(RRU_MODE)"
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set eco_sdc $::env(FLOW_SCRIPTS)/eco/$::env(DESIGN_NAME).sdc
  if { [file exists $eco_sdc] } {
    puts "eco: reading $eco_sdc"
    source $eco_sdc
  }
  report_worst_slack -max
  report_worst_slack -min

  proc eco3_worst { kind } {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  }

  # The partition instance of a timing path's pin, or nothing
  proc eco3_partition_of { pin } {
    if { [get_property $pin is_port] } {
      return ""
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
      return ""
    }
    return [$inst getName]
  }

  set out [open $::env(RESULTS_DIR)/eco3_$eco_corner.tsv w]
  puts $out [join [list base $eco_corner [eco3_worst max] [eco3_worst min]] \t]

  # Each partition clock pin's chain, by partition and clock
  set chains [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL" } {
        continue
      }
      set chain [eco3_clock_chain $iterm]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach clock [get_property $pin clocks] {
        set key "[$inst getName] [get_name $clock]"
        puts "eco: $key chain: [lmap c $chain { $c getName }]"
        dict set chains $key $chain
      }
    }
  }

  # The misses at partitions, each with the way that it wants the clock
  set misses {}
  foreach {kind target} [list max $setup_target min $hold_target] {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target] {
      set endpoint [get_full_name [get_property $path endpoint]]
      foreach {name launched clock} [list \
        [eco3_partition_of [get_property $path startpoint]] 1 [get_property $path startpoint_clock] \
        [eco3_partition_of [get_property $path endpoint]] 0 [get_property $path endpoint_clock]] {
        if { $name eq "" || $clock eq "" || $clock eq "NULL" } {
          continue
        }
        set key "$name [get_name $clock]"
        set way [expr { ($kind eq "max") == $launched ? "earlier" : "later" }]
        puts [format "eco: %s %s miss %.2f ps at %s wants the %s clock %s" $eco_corner \
          [expr { $kind eq "max" ? "setup" : "hold" }] [get_property $path slack] $endpoint $key $way]
        lappend misses [list $key $way $kind $endpoint]
        puts $out [join [list miss $key $way $kind $endpoint [get_property $path slack]] \t]
      }
    }
  }

  proc eco3_miss_slacks { misses } {
    return [lmap miss $misses {
      lassign $miss key way kind endpoint
      format %.4f [get_property [get_pins $endpoint] [expr { $kind eq "max" ? "slack_max" : "slack_min" }]]
    }]
  }

  # Every chain, both ways, one change at a time, undone at the end
  dict for {key chain} $chains {
    foreach way {earlier later} {
      set done {}
      set step 0
      foreach change [eco3_steps $chain $way] {
        lassign $change name original master
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        lappend done [list $name $original]
        incr step
        puts $out [join [list step $key $way $step $name $master [eco3_worst max] [eco3_worst min] \
          {*}[eco3_miss_slacks $misses]] \t]
      }
      foreach undo [lreverse $done] {
        lassign $undo name original
        replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
      }
    }
  }
  close $out
  puts "eco: wrote $::env(RESULTS_DIR)/eco3_$eco_corner.tsv"
  exit
}

if { $phase ne "apply" } {
  utl::error FLW 991 "eco: ECO3_PHASE is '$phase', not measure or apply"
}

# The apply phase: both corners' tables, then the changes in the database
read_db $::env(ECO_ROUTED_RESULTS)/6_final.odb
set block [ord::get_db_block]
# The constraints do not change: the stage keeps the second round's SDC.
file copy -force $::env(ECO_ROUTED_RESULTS)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set corners {slow fast}
set base [dict create]
set missing [dict create]
set steps [dict create]
set step_change [dict create]
foreach corner $corners {
  set file $::env(RESULTS_DIR)/eco3_$corner.tsv
  if { ![file exists $file] } {
    utl::error FLW 992 "eco: no table $file from the measure phase"
  }
  set f [open $file]
  set misses {}
  while { [gets $f line] >= 0 } {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      base {
        dict set base $corner [lrange $fields 2 3]
      }
      miss {
        lappend misses [lrange $fields 1 4]
      }
      step {
        lassign $fields - key way step name master setup hold
        dict set step_change $key $way $step [list $name $master]
        dict set steps $key $way $step $corner [list $setup $hold [lrange $fields 8 end]]
      }
      default {
        utl::error FLW 993 "eco: unread line in $file: $line"
      }
    }
  }
  close $f
  dict set missing $corner $misses
  puts "eco: $corner: [llength $misses] misses, worst setup and hold [dict get $base $corner]"
}

# The worst margin of one partition clock's misses after a number of steps
# (0 for none), each miss in its own corner against its own target
proc eco3_score { key way step } {
  set worst 1e9
  foreach corner $::corners {
    set index 0
    foreach miss [dict get $::missing $corner] {
      lassign $miss miss_key miss_way kind endpoint
      if { $miss_key eq $key } {
        if { $step == 0 } {
          set slack [lindex [dict get $::original_slack $corner] $index]
        } else {
          set slack [lindex [dict get $::steps $key $way $step $corner] 2 $index]
        }
        set margin [expr { $slack - ($kind eq "max" ? $::setup_target : $::hold_target) }]
        set worst [expr { min($worst, $margin) }]
      }
      incr index
    }
  }
  return $worst
}

# Each miss's slack before any change, from the table's miss lines
set original_slack [dict create]
foreach corner $corners {
  set file $::env(RESULTS_DIR)/eco3_$corner.tsv
  set f [open $file]
  set slacks {}
  while { [gets $f line] >= 0 } {
    set fields [split $line \t]
    if { [lindex $fields 0] eq "miss" } {
      lappend slacks [lindex $fields 5]
    }
  }
  close $f
  dict set original_slack $corner $slacks
}

set keys [lsort -unique [concat {*}[lmap corner $corners {
  lmap miss [dict get $missing $corner] { lindex $miss 0 }
}]]]
set changes 0
foreach key $keys {
  set ways [lsort -unique [concat {*}[lmap corner $corners {
    lmap miss [dict get $missing $corner] {
      if { [lindex $miss 0] ne $key } continue
      lindex $miss 1
    }
  }]]]
  if { [llength $ways] != 1 } {
    puts "eco: $key: its misses want that clock both earlier and later, left as it is"
    continue
  }
  set way [lindex $ways 0]
  if { ![dict exists $steps $key $way] } {
    puts "eco: $key: no buffer of its own chain has a flavour that makes it $way"
    continue
  }
  set best 0
  set best_score [eco3_score $key $way 0]
  puts [format "eco: %s wants %s, misses %.2f ps past target" $key $way $best_score]
  foreach step [lsort -integer [dict keys [dict get $steps $key $way]]] {
    set valid 1
    foreach corner $corners {
      lassign [dict get $base $corner] setup_before hold_before
      lassign [dict get $steps $key $way $step $corner] setup hold
      if { $setup < min($setup_before, $setup_target) - 0.01 || $hold < min($hold_before, $hold_target) - 0.01 } {
        set valid 0
      }
    }
    set score [eco3_score $key $way $step]
    lassign [dict get $step_change $key $way $step] name master
    puts [format "eco: %s step %d (%s to %s): misses %.2f ps past target, worst setup %s and hold %s, %s" \
      $key $step $name $master $score \
      [join [lmap c $corners { format "%s %.2f" $c [lindex [dict get $steps $key $way $step $c] 0] }] ", "] \
      [join [lmap c $corners { format "%s %.2f" $c [lindex [dict get $steps $key $way $step $c] 1] }] ", "] \
      [expr { $valid ? "allowed" : "not allowed" }]]
    if { $valid && $score > $best_score + 0.1 } {
      set best $step
      set best_score $score
    }
    if { $valid && $score >= 0 } {
      break
    }
  }
  puts "eco: $key: $best changes"
  for { set step 1 } { $step <= $best } { incr step } {
    lassign [dict get $step_change $key $way $step] name master
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    if { ![$inst swapMaster [[ord::get_db] findMaster $master]] } {
      utl::error FLW 994 "eco: $name could not take $master"
    }
    puts "eco: $name $original -> $master"
    incr changes
  }
}
puts "eco: $changes flavour changes"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
