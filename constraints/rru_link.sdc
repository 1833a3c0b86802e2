# rru_link timing constraints

source [file join [file dirname [info script]] rru_common.sdc]

# Core and ring clocks
if {$functional} {
  create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
  create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
}

# Scan clock
# The top drives its staggered scan clock into the clk port, so in test mode the partition sees it
# with no phase of its own. The ring flip-flops follow it through u_ring_clock_mux.
if {$test} {
  create_clock -name scan_clk -period 10000 -waveform {0 5000} -add [get_ports clk]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
hold_test_pins $rru_mode
if {$functional_only} {
  # The timer does not see that a low select blocks the test clock input of the AO22 mux, so clk
  # would also clock the ring flip-flops. Cut that arc, which test_mode low closes in the circuit.
  set_disable_timing -from B1 -to Y [get_cells u_ring_clock_mux.u_mux]
}

# Flow clock relations
if {$rru_mode eq "flow"} {
  # Functional and scan clocks never run together, because test_mode is static.
  set_clock_groups -logically_exclusive -group {clk ring_clk} -group {scan_clk}
  # Core and ring clocks have no phase relation. With test_mode free, clk also reaches the ring
  # flip-flops through u_ring_clock_mux, so every crossing is still timed within one core period.
  set_clock_groups -asynchronous -group {clk} -group {ring_clk}
}

derate_variation

# Port electrical environment
# Timing views are written without the driving cell, since the model would count it into every arc.
if {$rru_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

# Port budgets
# The partition's budgets follow the top's port budgets with 70 ps added for the top's pin buffer
# and its wire to the partition: 364 + 70 = 434 ps at the link ports and 409 + 70 = 479 ps at the
# client ports. The top drives alloc_ from dispatch registers in its own region and reads alloc_ready
# and done_ into its dispatch and slot logic, up to two partitions away. It gets 600 ps of the
# 882 ps cycle for that, and the partition keeps 282 ps for the pin to or from its port register.
# The ring gets 4 ns each way of its 10 ns period, like the top's ring pins.
set link_inputs [get_ports {link_rsp_valid link_rsp_data* link_req_ready}]
set link_outputs [get_ports {link_req_valid link_req_data* link_rsp_ready}]
set client_inputs [get_ports cli_rsp_ready]
set client_outputs [get_ports {cli_rsp_valid cli_rsp_data* cli_rsp_last cli_rsp_info*}]
set top_inputs [get_ports {alloc_valid alloc_data*}]
set top_outputs [get_ports {alloc_ready done_valid done_slot*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$functional} {
  set core [at_mean_arrival clk]
  budget_inputs $core 434 $link_inputs
  budget_outputs $core 434 $link_outputs
  budget_inputs $core 479 $client_inputs
  budget_outputs $core 479 $client_outputs
  budget_inputs $core 600 $top_inputs
  budget_outputs $core 600 $top_outputs

  set ring [at_mean_arrival ring_clk]
  budget_inputs $ring 4000 $ring_inputs
  budget_outputs $ring 4000 $ring_outputs
}

# Scan ports
# The chains end in lockup latches that open on the falling edge, so scan_out counts from that edge.
if {$functional_only} {
  budget_inputs $core 455 $scan_inputs
  budget_outputs [concat $core -clock_fall] 455 $scan_outputs
}
if {$test} {
  set scan [at_mean_arrival scan_clk]
  budget_inputs $scan 4000 $scan_inputs
  budget_outputs [concat $scan -clock_fall] 4000 $scan_outputs
}

# Tester pins in shift and capture
if {$rru_mode in {shift capture}} {
  budget_inputs $scan 4000 [concat $link_inputs $client_inputs $top_inputs $ring_inputs]
  budget_outputs $scan 4000 [concat $link_outputs $client_outputs $top_outputs $ring_outputs]
}

# The test modes budget the ring inputs on scan_clk from the registers' mean arrival, while the
# ring flip-flops follow the clk pin through u_ring_clock_mux and are clocked later than that mean.
# The flow adds that budget to the ring clock's, so that the repairs after the tree and after
# global route see the test modes' hold check. Left to the repair after routing, it took six hold
# buffers whose detailed route failed on the partition at the 52% outline.
if {$rru_mode eq "flow"} {
  set_input_delay {*}$scan -max 4000 -add_delay $ring_inputs
  set_input_delay {*}$scan -min 0 -add_delay $ring_inputs
}

bound_resets
bound_crossings $functional_only
