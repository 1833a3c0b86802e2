# Clock tree hook of the top, with the north strip on roots of its own

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# The north strip is everything above the partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rru_link" } {
    set strip_bottom [expr { max($strip_bottom, [[$inst getBBox] yMax]) }]
  }
}
set core [$block getCoreArea]
set sections $::env(PROBE_NORTH_SECTIONS)
set width [expr { ([$core xMax] - [$core xMin]) / double($sections) }]

# Sort the register clock's north sinks into sections along the strip
set clock_net [$block findNet top_clk]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  if { [$box yMin] < $strip_bottom } {
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  dict lappend groups [expr { min($sections - 1, int(($x - [$core xMin]) / $width)) }] $iterm
}

# Hang each section on a root buffer at the mean of its sinks
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root_y [expr { ($strip_bottom + [$core yMax]) / 2 }]
dict for {section iterms} $groups {
  set sum 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
  }
  set x [expr { int($sum / [llength $iterms]) }]
  set root [odb::dbInst_create $block $master clock_north_root_$section]
  $root setLocation $x $root_y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_north_$section]
  $net setSigType CLOCK
  set feed $clock_net

  # Delay the section by a chain of the tree's smallest buffer
  for { set stage 0 } { $stage < $::env(PROBE_NORTH_DELAY) } { incr stage } {
    set delay [odb::dbInst_create $block $delay_master clock_north_delay_${section}_$stage]
    $delay setLocation $x $root_y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clock_north_delay_${section}_$stage]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    set feed $delay_net
  }
  [$root findITerm A] connect $feed
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "north_roots: %d sinks of section %d on clock_north_root_%d at x %.1f um, %d delay buffers" \
    [llength $iterms] $section $section [expr { $x / double($dbu) }] $::env(PROBE_NORTH_DELAY)]
}
global_connect
detailed_placement
