# Clock pins of named registers

source [file join [file dirname [info script]] signoff_session.tcl]
set block [ord::get_db_block]
set clock_name [expr { [info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk" }]
set radius [expr { [info exists ::env(LEAF_RADIUS)] ? $::env(LEAF_RADIUS) : 60.0 }]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

# Arrival halfway between the early and the late edge, as the port skew check counts it
proc middle { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

# Mean over the clock's register pins outside the partitions
set sum 0.0
set count 0
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  set arrival [middle $pin]
  if { [string is double -strict $arrival] } {
    set sum [expr { $sum + $arrival }]
    incr count
  }
}
if { $count == 0 } {
  error "no register clock pins of $clock_name"
}
set mean [expr { $sum / $count }]
puts [format "clock_pins: %s, %d register clock pins, mean arrival %.1f ps" $clock_name $count $mean]

# Collect the leaf buffers of the tree
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    lappend leaves $inst
  }
}

foreach register $::env(REGISTERS) {
  set pin [get_pins $register/CLK]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [centre [$iterm getInst]] x y
  set driver "none"
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      lassign [centre [$other getInst]] driver_x driver_y
      set driver [format "%s at %.1f um" [[$other getInst] getName] \
        [expr { abs($driver_x - $x) + abs($driver_y - $y) }]]
    }
  }
  set arrival [middle $pin]
  puts [format "clock_pins: %s at (%.1f, %.1f) on %s from %s" $register $x $y [$net getName] $driver]
  puts [format "clock_pins:   early %.1f late %.1f middle %.1f ps (%+.1f from the mean), slew %.1f ps" \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $arrival \
    [expr { $arrival - $mean }] [get_property $pin slew_max_rise]]

  # List the leaf buffers nearby and the mean arrival of their registers
  set nearby {}
  foreach leaf $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance > $radius } {
      continue
    }
    set sum 0.0
    set loads 0
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
      if { [$load getIoType] ne "INPUT" } {
        continue
      }
      set load_arrival [middle [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
      if { [string is double -strict $load_arrival] } {
        set sum [expr { $sum + $load_arrival }]
        incr loads
      }
    }
    if { $loads > 0 } {
      lappend nearby [list $distance [$leaf getName] $loads [expr { $sum / $loads }]]
    }
  }
  foreach entry [lsort -real -index 0 $nearby] {
    lassign $entry distance name loads leaf_mean
    puts [format "clock_pins:   %-32s %5.1f um away, %2d registers at %.1f ps (%+.1f from the mean)" \
      $name $distance $loads $leaf_mean [expr { $leaf_mean - $mean }]]
  }
}
