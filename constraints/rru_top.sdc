# rru_top timing constraints

source [file join [file dirname [info script]] rru_common.sdc]

# Core and ring clocks
if {$functional} {
  create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
  create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
}

# Scan clocks
# Each level shifts on its own clock, 2 ns after the one before it, so that the tester supply
# never carries all shift current at once. The chains run through u_link0 to u_link3 and end in the top.
if {$test} {
  create_clock -name scan_clk_top -period 10000 -waveform {0 5000} [get_ports scan_clk_top]
  for {set link 0} {$link < 4} {incr link} {
    set phase [expr {2000 * ($link + 1)}]
    set sources [get_ports scan_clk_l$link]

    # In test mode each partition's u_ring_clock_mux moves its ring flip-flops onto its clk pin,
    # and its ring_clk pin reaches only the deselected mux input. The partition's views are
    # functional and still time the ring, and the chains that start on ring flip-flops, from
    # ring_clk. So in shift and capture that pin is a second source of the partition's own scan
    # clock. The clock then starts at the pin without the top's tree to the clk pin, which the
    # 4 ns ring and scan budgets cover.
    if {$rru_mode in {shift capture}} {
      set sources [concat $sources [get_pins u_link$link/ring_clk]]
    }
    create_clock -name scan_clk_l$link -period 10000 -waveform [list $phase [expr {$phase + 5000}]] $sources
  }
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
hold_test_pins $rru_mode

# Flow clock relations
if {$rru_mode eq "flow"} {
  # Functional and scan clocks meet only in the clock muxes, whose select test_mode is static.
  set_clock_groups -logically_exclusive -group {clk ring_clk} \
    -group {scan_clk_top scan_clk_l0 scan_clk_l1 scan_clk_l2 scan_clk_l3}
  # Core and ring clocks have no phase relation. With test_mode free, scan_clk_top also reaches
  # both the core and the ring flip-flops, so the crossings between them are still timed.
  set_clock_groups -asynchronous -group {clk} -group {ring_clk}
}

derate_variation

# Port electrical environment
# Timing views are written without the driving cell, since the model would count it into every arc.
if {$rru_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

# Slew limit of every pin, the partitions' too. The cells' Liberty gives 320 ps, but the
# partitions' timing views give their pins no limit, so without this the flow left the top's
# nets into them unbuffered: the routed top read 481 ps at u_link0/scan_in[2], 430 um from its
# input buffer, and the view's hold time there grew to 125 ps.
set_max_transition 320 [current_design]

# Port budgets
set fabric_inputs [get_ports {fab_req_valid fab_req_data*}]
set fabric_outputs [get_ports fab_req_ready]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
for {set link 0} {$link < 4} {incr link} {
  set link_inputs($link) [get_ports "link${link}_rsp_valid link${link}_rsp_data* link${link}_req_ready"]
  set link_outputs($link) [get_ports "link${link}_req_valid link${link}_req_data* link${link}_rsp_ready"]
  set client_inputs($link) [get_ports cli${link}_rsp_ready]
  set client_outputs($link) [get_ports "cli${link}_rsp_valid cli${link}_rsp_data* cli${link}_rsp_last cli${link}_rsp_info*"]
}

if {$functional} {
  set core [at_mean_arrival clk]
  budget_inputs $core 455 $fabric_inputs
  budget_outputs $core 455 $fabric_outputs
  for {set link 0} {$link < 4} {incr link} {
    budget_inputs $core 364 $link_inputs($link)
    budget_outputs $core 364 $link_outputs($link)
    budget_inputs $core 409 $client_inputs($link)
    budget_outputs $core 409 $client_outputs($link)
  }

  set ring [at_mean_arrival ring_clk]
  budget_inputs $ring 4000 $ring_inputs
  budget_outputs $ring 4000 $ring_outputs
}

# Scan ports
# scan_out leaves the top's lockup latches, which open on the falling edge, so it counts from that edge.
if {$functional_only} {
  budget_inputs $core 455 $scan_inputs
  budget_outputs [concat $core -clock_fall] 455 $scan_outputs
}
# In test each port takes the phase of the level that registers it. scan_in is first taken by u_link0
# at 2 ns, and scan_out is launched by the top's lockup latches. The tester keeps its 4 ns of the period
# on each, after the rising edge of scan_clk_l0 and before the falling edge of scan_clk_top.
if {$test} {
  set scan_top [at_mean_arrival scan_clk_top]
  set scan_first [at_mean_arrival scan_clk_l0]
  set scan_last [at_mean_arrival scan_clk_l3]
  budget_inputs $scan_first 4000 $scan_inputs
  budget_outputs [concat $scan_top -clock_fall] 4000 $scan_outputs
}

# Scan hops into the partitions
# A partition's scan_in pins reach only the SI pins of its first scan flip-flops, which take
# them only while scan_en is high, so on the core clock these hops carry no data. Cut them from
# clk to clk, so that they are timed on the staggered scan clocks alone. The scan shift
# simulation checks on the partition's netlist that each scan_in pin drives one SI pin and
# nothing else, and passes every chain through these pins. Chains that start on a ring flip-flop are captured on
# ring_clk in the partition's views, and keep the one-period bound of the other crossings. u_link0 takes
# the scan_in ports directly, so their paths on clk are cut here too, and in test the scan clocks time them.
if {$functional} {
  set_false_path -from [get_clocks clk] -through [get_pins u_link*/scan_in*] -to [get_clocks clk]
}

# Scan hop out of the last partition
# u_link3's scan_out pins reach only the SI pins of the top's first chain flip-flops, which the
# scan shift simulation checks on the top's netlist, so on the core clock these hops carry no data
# either. The partition launches them from lockup latches at the falling edge, and the flow's
# constraints, with scan_en free, would otherwise give the 250 um hop into the top's region half
# a core period. In test the scan clocks time them.
if {$functional} {
  set_false_path -from [get_clocks clk] -through [get_pins u_link*/scan_out*] -to [get_clocks clk]
}

# Tester pins in shift and capture
# Each port is timed on the scan clock of the level that registers it: the top's own for the
# fabric port and the ring input, the partition's for its link and client ports, and u_link3's
# for the ring output.
if {$rru_mode in {shift capture}} {
  budget_inputs $scan_top 4000 [concat $fabric_inputs $ring_inputs]
  budget_outputs $scan_top 4000 $fabric_outputs
  budget_outputs $scan_last 4000 $ring_outputs

  # The tester holds ring_clk here. It reaches only the partitions' ring_clk pins, which are
  # scan clock sources in these modes, and the deselected input of u_clock_mux_ring, so it starts
  # no path. It gets the tester pins' budget so that every input is constrained.
  budget_inputs $scan_top 4000 [get_ports ring_clk]
  for {set link 0} {$link < 4} {incr link} {
    set scan [at_mean_arrival scan_clk_l$link]
    budget_inputs $scan 4000 [concat $link_inputs($link) $client_inputs($link)]
    budget_outputs $scan 4000 [concat $link_outputs($link) $client_outputs($link)]
  }
}

bound_resets
bound_crossings $functional_only
