# Clock tree hook of the top, with the north strip on a root of its own.
#
# The strip north of the partitions holds a third of the top's register clock
# pins, among them the dispatch stages' port registers, in a band about 800 um
# long and 7.5 um high. Built as one tree with the central channel, its
# registers' arrivals spread over 120 ps (FF) and its port registers ended at
# the edge of the port skew limit. This hook moves the strip's sinks of the
# register clock net onto a BUFx12 root of their own, in the middle of the
# strip, behind NORTH_ROOT_DELAY BUFx4 delay buffers (NORTH_ROOT_SECTIONS roots
# along the strip; 0 leaves the strip on the top's own tree). With
# NORTH_SIDE_ROOT=1 the register sinks outside the central channel and the
# strip (the narrow channels and the south strip) move too: with
# NORTH_SIDE_AT=north onto the first north root, which they join through the
# narrow channels (left behind the clock multiplexer alone, they are far from
# its other loads and the tree builder copies the multiplexer for them);
# NORTH_SIDE_AT=mean or channel gives them a root of their own, whose wires
# crossed a partition in the tree probe. flow/north_balance.tcl sets the
# strip's delay after the tree. Tree probe record: the north strip on a root
# of its own.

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
# NORTH_ROOT_SECTIONS=0 leaves the strip on the top's own tree
set sections $::env(NORTH_ROOT_SECTIONS)
set width [expr { ([$core xMax] - [$core xMin]) / double(max($sections, 1)) }]

# Sort the register clock's north sinks into sections along the strip
set clock_net [$block findNet top_clk]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  if { $sections == 0 || [$box yMin] < $strip_bottom } {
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
  for { set stage 0 } { $stage < $::env(NORTH_ROOT_DELAY) } { incr stage } {
    set delay [odb::dbInst_create $block $delay_master clock_north_delay_${section}_$stage]
    $delay setLocation $x $root_y
    $delay setPlacementStatus PLACED
    # Name the net apart from its buffer, since a simulator refuses a netlist that uses one name for both
    set delay_net [odb::dbNet_create $block clock_north_delay_${section}_${stage}_net]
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
    [llength $iterms] $section $section [expr { $x / double($dbu) }] $::env(NORTH_ROOT_DELAY)]
}
# Mark the register clock's multiplexer not to be touched
if { [info exists ::env(NORTH_KEEP_MUX)] && $::env(NORTH_KEEP_MUX) } {
  [[$clock_net getFirstOutput] getInst] setDoNotTouch 1
  puts "north_roots: [[[$clock_net getFirstOutput] getInst] getName] marked not to be touched"
}

# Hang the sinks outside the central channel and the strip on one more root,
# so that the multiplexer drives only the channel and the roots
if { [info exists ::env(NORTH_SIDE_ROOT)] && $::env(NORTH_SIDE_ROOT) } {
  set channel_left 0
  set channel_right [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "rru_link" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] < [$core xMax] / 2 } {
      set channel_left [expr { max($channel_left, [$box xMax]) }]
    } else {
      set channel_right [expr { min($channel_right, [$box xMin]) }]
    }
  }
  set side {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$clock_net getITerms] {
    if { ![$iterm isInputSignal] || [string match clock_north_* [[$iterm getInst] getName]] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if { [$box xMin] >= $channel_left && [$box xMax] <= $channel_right } {
      continue
    }
    lappend side $iterm
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  if { [llength $side] > 0 && [info exists ::env(NORTH_SIDE_AT)] && $::env(NORTH_SIDE_AT) eq "north" } {
    # NORTH_SIDE_AT=north hangs them on the first north root, whose strip they
    # join through the narrow channels, as on the top's own tree
    set net [$block findNet clock_north_0]
    if { $net eq "NULL" } {
      utl::error FLW 951 "north_roots: NORTH_SIDE_AT=north needs a north root"
    }
    foreach iterm $side {
      $iterm disconnect
      $iterm connect $net
    }
    puts "north_roots: [llength $side] sinks outside the channel on clock_north_root_0"
  } elseif { [llength $side] > 0 } {
    set root [odb::dbInst_create $block $master clock_side_root]
    set side_x [expr { int($sum_x / [llength $side]) }]
    set side_y [expr { int($sum_y / [llength $side]) }]
    # NORTH_SIDE_AT=channel puts the root in the central channel at the sinks' mean height, so
    # that its wires reach the sinks through the channels and not over a partition
    if { [info exists ::env(NORTH_SIDE_AT)] && $::env(NORTH_SIDE_AT) eq "channel" } {
      set side_x [expr { ($channel_left + $channel_right) / 2 }]
    }
    $root setLocation $side_x $side_y
    puts [format "north_roots: clock_side_root at (%.1f, %.1f) um" \
      [expr { $side_x / double($dbu) }] [expr { $side_y / double($dbu) }]]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_side]
    $net setSigType CLOCK
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $net
    foreach iterm $side {
      $iterm disconnect
      $iterm connect $net
    }
    puts "north_roots: [llength $side] sinks outside the channel on clock_side_root"
  }
}
global_connect
detailed_placement
