# Via stacks of the top's grid under narrow M7 overlaps, replaced after pdngen

# Where a rail meets an M7 strap over less than 0.3 um (the core's first strap,
# which pdngen narrows to 0.16 um at the west edge, and a strap that only
# grazes a queue SRAM's supply bar), pdngen stacks a two-cut V4 array whose M5
# enclosure ends on the M5 pad's own edges. The deck reads each such M5 shape
# as a bend (M5.AUX.3, 408 markers on the first routed top). These stacks are
# taken out and a stack of single default vias put in their place, whose
# enclosures nest on every layer. Taking them out alone left the rail stubs
# west of u_link0 without VDD (PSM-0069 in the second routed top's final
# report), since the narrow strap is their only one.
set trim_block [ord::get_db_block]
set trim_dbu [$trim_block getDbUnitsPerMicron]
set trim_width [expr { round(0.3 * $trim_dbu) }]
set trim_margin [expr { round(0.05 * $trim_dbu) }]
set trim_count 0
set trim_shapes 0
set trim_added 0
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
    # Take out every part of a stack that lies within a narrow top via's footprint,
    # and note where the stack stood and its lowest cut layer
    set trim_doomed {}
    set trim_stacks {}
    foreach trim_top $trim_tops {
      set x0 [expr { [$trim_top xMin] - $trim_margin }]
      set x1 [expr { [$trim_top xMax] + $trim_margin }]
      set y0 [expr { [$trim_top yMin] - $trim_margin }]
      set y1 [expr { [$trim_top yMax] + $trim_margin }]
      set trim_lowest 6_7
      foreach trim_part $trim_parts {
        if { [$trim_part xMin] >= $x0 && [$trim_part xMax] <= $x1 && [$trim_part yMin] >= $y0 && [$trim_part yMax] <= $y1 } {
          dict set trim_doomed $trim_part 1
          if { [$trim_part isVia] } {
            set trim_via [$trim_part getBlockVia]
            set trim_name [expr { $trim_via eq "NULL" ? [[$trim_part getTechVia] getName] : [$trim_via getName] }]
            regexp {^[vV][iI][aA](23|34|45|5_6|6_7)} $trim_name -> trim_cut
            if { [lsearch {23 34 45 5_6 6_7} $trim_cut] < [lsearch {23 34 45 5_6 6_7} $trim_lowest] } {
              set trim_lowest $trim_cut
            }
          }
        }
      }
      lappend trim_stacks [list [expr { ([$trim_top xMin] + [$trim_top xMax]) / 2 }] \
        [expr { ([$trim_top yMin] + [$trim_top yMax]) / 2 }] $trim_lowest]
      incr trim_count
    }
    foreach trim_part [dict keys $trim_doomed] {
      odb::dbSBox_destroy $trim_part
      incr trim_shapes
    }

    # A single default via on each cut layer from the lowest up to V6, at the stack's centre
    set trim_tech [[ord::get_db] getTech]
    foreach trim_stack $trim_stacks {
      lassign $trim_stack x y trim_lowest
      set trim_names [lrange {VIA23 VIA34 VIA45 VIA56 VIA67} [lsearch {23 34 45 5_6 6_7} $trim_lowest] end]
      foreach trim_name $trim_names {
        odb::dbSBox_create $trim_swire [$trim_tech findVia $trim_name] $x $y STRIPE
        incr trim_added
      }
    }
  }
}
puts "pdn_trim: $trim_count via stacks under narrow M7 overlaps taken out ($trim_shapes shapes), $trim_added single vias put in"
