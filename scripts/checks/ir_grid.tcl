# Static IR drop of one level's grid under given instance powers

# Read a cell flavour that the design never uses, so that the units are set
# while no instance has a Liberty view, and every current comes from the tables.
read_liberty $::env(IR_UNITS_LIB)
read_db $::env(IR_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(IR_LAYER_RC)] && $::env(IR_LAYER_RC) ne ""} {
  source $::env(IR_LAYER_RC)
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the die and the macro and partition outlines for the drop maps
set die [$block getDieArea]
puts [format "ir_grid: die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "ir_grid: block %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Count instances whose supply pins lack a net, then connect them in this session only,
# because the solver would otherwise drop their current without a word.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      break
    }
  }
}
puts "ir_grid: $unconnected instances with an unconnected supply pin"
if {$unconnected > 0} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Check that every feed point lies on a wire of its net on the top supply layer
proc on_net_wire {block net_name layer_name x y} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
        return 1
      }
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set key IR_SOURCES_$net_name
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    continue
  }
  set points [open $::env($key)]
  set missed 0
  set count 0
  while {[gets $points line] >= 0} {
    lassign [split $line ,] x y size voltage
    incr count
    if {![on_net_wire $block $net_name $::env(IR_SOURCE_LAYER) [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
      puts "ir_grid: feed point $x $y is not on a $::env(IR_SOURCE_LAYER) wire of $net_name"
      incr missed
    }
  }
  close $points
  puts "ir_grid: $net_name fed at $count points, $missed off the grid"
  if {$missed > 0} {
    error "ir_grid: $missed feed points of $net_name miss the grid"
  }
}

# Solve both rails for every scenario
foreach scenario $::env(IR_SCENARIOS) {
  lassign [split $scenario =] name path
  set table [open $path]
  set total 0.0
  set count 0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] inst_name power
    if {[$block findInst $inst_name] eq "NULL"} {
      error "ir_grid: no instance $inst_name in the database"
    }
    set_pdnsim_inst_power -inst $inst_name -power $power
    set total [expr {$total + $power}]
    incr count
  }
  close $table
  puts [format "ir_grid: scenario %s, %d instances, %.4f mW" $name $count [expr {$total * 1e3}]]
  foreach net_name {VDD VSS} {
    set options {}
    set key IR_SOURCES_$net_name
    if {[info exists ::env($key)] && $::env($key) ne ""} {
      lappend options -vsrc $::env($key)
    }
    puts "ir_grid: solving $name $net_name"
    analyze_power_grid -net $net_name {*}$options -voltage_file $::env(IR_VOLTAGE_DIR)/${name}_$net_name.csv
  }
}
