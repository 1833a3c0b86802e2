# Timing repair after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set block [ord::get_db_block]

# Hang each detached macro's clock pins on a buffer of their own, fed from the
# nearest leaf of the tree, so that the macro is clocked about when the
# flip-flops around it are. Loading a tree net with the macro pins directly
# slowed every branch below it by some 400 ps.
set leaf_nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] clknet_leaf_*]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }

  # Collect the macro's detached clock pins
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $iterm clock_net]
    if { $property eq "NULL" || [$iterm getNet] ne "NULL" } {
      continue
    }
    set root [$property getValue]
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
    lappend pins $iterm
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set pin_x [expr { $sum_x / [llength $pins] }]
  set pin_y [expr { $sum_y / [llength $pins] }]

  # Find the nearest leaf of the pins' own tree
  set best_net NULL
  set best_distance 1e18
  foreach name [lsearch -all -inline -regexp $leaf_nets "^clknet_leaf_\\d+_[string map {. \\.} $root]\$"] {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best_net $net
    }
  }
  if { $best_net eq "NULL" } {
    utl::error FLW 931 "cts_repair: no leaf buffer of $root for [$inst getName]"
  }

  # Add the buffer at the pins' x, just outside the macro's edge nearest them,
  # for detailed placement to legalize. At the pins themselves it stood in the
  # short rows of the pin channel between a pair's macros, whose supply rails
  # are the grid's weakest: on the partition's third build its VSS rail there
  # read the level's worst static drop, 3.15 mV (0.501% against 0.5%), at
  # macro_clock_buffer_1.
  set macro_box [$inst getBBox]
  set halo [expr { [$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] yMax] }]
  if { $pin_y - [$macro_box yMin] > [$macro_box yMax] - $pin_y } {
    set pin_y [expr { [$macro_box yMax] + $halo }]
  } else {
    set pin_y [expr { [$macro_box yMin] - $halo - [$buffer_master getHeight] }]
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$buffers]
  set net [odb::dbNet_create $block macro_clock_$buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts_repair: [$inst getName] clocked by [$buffer getName] from [$best_net getName]"
  incr buffers
}

# Read the constraints with the tree built, so that port budgets follow it. The
# wires are estimated first: the constraints take the register nearest the mean
# clock arrival as the ports' reference when they are read, and the written SDC
# keeps that pin through routing. Read before the wires, the reference was
# chosen on cell delays alone and came 20 to 33 ps (top) and 88 to 151 ps
# (partition) before the mean (run record of the tree probe, "Why the probe
# needed more hold buffers").
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts_repair: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne "" } {
  # Hold is repaired with the kit's delay cells as well, which the platform's
  # dont-use list bars with the other weak cells: HB4xp67 gives about twice
  # BUFx2's delay for its area, where the top's hold buffers were 8.43% of
  # its cell area. Setup is repaired first without them.
  repair_timing_helper -setup
  set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

# Connect the tree and repair buffers to the supply
global_connect
estimate_parasitics -placement
set ::env(SUMMARY_STAGE) 4_cts
source $::env(FLOW_SCRIPTS)/report_place.tcl

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_cts_repair.sdc
