# Via stacks of the top's grid under narrow M7 overlaps, taken out after pdngen

# Where a rail meets an M7 strap over less than 0.3 um (the core's first strap,
# which pdngen narrows to 0.16 um at the west edge, and a strap that only
# grazes a queue SRAM's supply bar), pdngen stacks a two-cut V4 array whose M5
# enclosure ends on the M5 pad's own edges. The deck reads each such M5 shape
# as a bend (M5.AUX.3, 408 markers on the first routed top). These stacks are
# taken out down to the rail; each rail and bar keeps its stacks under the
# full-width straps, and the narrow strap stays fed from M8.
set trim_block [ord::get_db_block]
set trim_dbu [$trim_block getDbUnitsPerMicron]
set trim_width [expr { round(0.3 * $trim_dbu) }]
set trim_margin [expr { round(0.05 * $trim_dbu) }]
set trim_count 0
set trim_shapes 0
foreach trim_net_name {VDD VSS} {
  set trim_net [$trim_block findNet $trim_net_name]
  foreach trim_swire [$trim_net getSWires] {
    # The narrow top vias of the stacks, and every shape that a stack is made of
    set trim_tops {}
    set trim_parts {}
    foreach trim_box [$trim_swire getWires] {
      if { [$trim_box isVia] } {
        set trim_via [$trim_box getBlockVia]
        set trim_name [expr { $trim_via eq "NULL" ? [[$trim_box getTechVia] getName] : [$trim_via getName] }]
        if { [regexp {^[vV][iI][aA](23|34|45|5_6|6_7)} $trim_name -> trim_cut] } {
          lappend trim_parts $trim_box
          if { $trim_cut eq "6_7" && [$trim_box xMax] - [$trim_box xMin] < $trim_width } {
            lappend trim_tops $trim_box
          }
        }
      } elseif { [[$trim_box getTechLayer] getName] in {M3 M4 M5 M6} } {
        lappend trim_parts $trim_box
      }
    }
    # Take out every part of a stack that lies within a narrow top via's footprint
    set trim_doomed {}
    foreach trim_top $trim_tops {
      set x0 [expr { [$trim_top xMin] - $trim_margin }]
      set x1 [expr { [$trim_top xMax] + $trim_margin }]
      set y0 [expr { [$trim_top yMin] - $trim_margin }]
      set y1 [expr { [$trim_top yMax] + $trim_margin }]
      foreach trim_part $trim_parts {
        if { [$trim_part xMin] >= $x0 && [$trim_part xMax] <= $x1 && [$trim_part yMin] >= $y0 && [$trim_part yMax] <= $y1 } {
          dict set trim_doomed $trim_part 1
        }
      }
      incr trim_count
    }
    foreach trim_part [dict keys $trim_doomed] {
      odb::dbSBox_destroy $trim_part
      incr trim_shapes
    }
  }
}
puts "pdn_trim: $trim_count via stacks under narrow M7 overlaps taken out ($trim_shapes shapes)"
