# Regions of the top's floorplan for the tree probe: the strips above and below the
# partitions, and the rest. Sourced by the probe's reading scripts.
set block [ord::get_db_block]
set strip_bottom 0
set strip_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rru_link" } {
    set strip_bottom [expr { max($strip_bottom, [[$inst getBBox] yMax]) }]
    set strip_top [expr { min($strip_top, [[$inst getBBox] yMin]) }]
  }
}

# The region of an instance (odb)
proc region { inst } {
  set box [$inst getBBox]
  if { [$box yMin] >= $::strip_bottom } {
    return north
  }
  if { [$box yMax] <= $::strip_top } {
    return south
  }
  return core
}
