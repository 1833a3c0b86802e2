# Pin sides of both levels

source $::env(FLOORPLAN_DATA)
set sides {north top south bottom west left east right}

# Span of an edge, from the floorplan or from a placed instance
proc edge_span { span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { $span eq "all" } {
    return "*"
  }
  if { $span eq "south_two_thirds" } {
    lassign $::floorplan(blockage) x1 y1 x2 y2
    return "0-$y1"
  }
  if { $span eq "middle" } {
    lassign $::floorplan(die) x1 y1 x2 y2
    set half [expr { $::floorplan(middle_span) / 2.0 }]
    return "[expr { ($x1 + $x2) / 2.0 - $half }]-[expr { ($x1 + $x2) / 2.0 + $half }]"
  }
  if { $span eq "region" } {
    lassign $::floorplan(region) x1 y1 x2 y2
    return "$x1-$x2"
  }
  set inst [$block findInst $span]
  if { $inst eq "NULL" } {
    utl::error FLW 901 "pins: no instance $span for a pin span"
  }
  set box [$inst getBBox]
  return "[expr { [$box xMin] / double($dbu) }]-[expr { [$box xMax] / double($dbu) }]"
}

# Constrain each group to its edge, and keep every bus together and in bit order
foreach group $::floorplan(pins) {
  set edge [dict get $sides [dict get $group edge]]
  set interval [edge_span [dict get $group span]]
  set names {}
  foreach pattern [dict get $group ports] {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 902 "pins: no port matches [dict get $group ports]"
  }
  puts "pins: [llength $names] ports on $edge:$interval"
  set_io_pin_constraint -region $edge:$interval -pin_names $names

  set buses [dict create]
  foreach name $names {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      dict lappend buses $base [list $bit $name]
    }
  }
  dict for {base bits} $buses {
    set ordered [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    set_io_pin_constraint -group -order -pin_names $ordered
  }
}
