# Clock leaf buffers of the partition, between its tree and the repair

# The tree builder can leave the last buffer of a gated branch beside its
# clock gate while the flip-flops of its cluster sit 15 to 30 um away. On the
# partition at its die goal, one BUFx12 of a tag file group stayed at 78,44 um
# and drove 23 flip-flops at 93 to 109 um by 60 to 65 um, whose clock pins read
# 74.2 ps of slew at TT on the routed layout against the 60 ps limit; holding
# sink clusters to 25 um across did not move it. A stronger buffer does not
# shorten that wire. This step moves each clock buffer that drives sinks only
# (no other clock buffer), whose estimated worst sink slew is over
# CLOCK_LEAF_SLEW (ps) and that stands more than CLOCK_LEAF_MOVE (um) from the
# centroid of its sinks, to that centroid. The repair after the tree then
# legalises it and times the tree as moved. It rewrites the tree step's
# database in place.

source $::env(FLOW_SCRIPTS)/tree_session.tcl

set leaf_slew_limit [expr { [info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 45.0 }]
set leaf_move_min [expr { [info exists ::env(CLOCK_LEAF_MOVE)] ? $::env(CLOCK_LEAF_MOVE) : 8.0 }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set moves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  set worst 0.0
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [regexp {^BUF} [[$load getMaster] getName]] } {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] valid x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr loads
    set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 1 } {
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  if { !$leaf || $loads == 0 } {
    continue
  }
  set centre_x [expr { $sum_x / $loads }]
  set centre_y [expr { $sum_y / $loads }]
  lassign [$driver getAvgXY] valid driver_x driver_y
  set distance [expr { (abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu) }]
  puts [format "clock_leaves: %s, %d sinks, buffer %.1f um from their centre, estimated slew %.1f ps" \
    [$net getName] $loads $distance $worst]
  if { $worst > $leaf_slew_limit && $distance > $leaf_move_min } {
    lappend moves [list [$driver getInst] $centre_x $centre_y $net $worst $distance]
  }
}

foreach entry $moves {
  lassign $entry inst centre_x centre_y net worst distance
  set master [$inst getMaster]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr { int($centre_x - [$master getWidth] / 2) }] [expr { int($centre_y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  puts [format "clock_leaves: moved %s (%s) %.1f um from %.2f %.2f to the centre of its sinks, estimated slew %.1f ps" \
    [$inst getName] [$net getName] $distance [expr { $old_x / double($dbu) }] [expr { $old_y / double($dbu) }] $worst]
}
puts "clock_leaves: [llength $moves] clock buffers moved"

# The moved buffers' input and output nets, estimated again
if { [llength $moves] > 0 } {
  estimate_parasitics -placement
  foreach entry $moves {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
        continue
      }
      set worst 0.0
      foreach load [$net getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if { $slew ne "" && $slew > $worst } {
          set worst $slew
        }
      }
      puts [format "clock_leaves: %s after the moves: estimated worst load slew %.1f ps" [$net getName] $worst]
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
