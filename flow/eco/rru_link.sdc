# Checks that the post-route repair of rru_link adds to the flow's constraints

# In shift and capture, sign-off budgets the ring inputs on scan_clk from the
# registers' mean clock arrival, while the ring flip-flops follow the clk pin
# through u_ring_clock_mux and are clocked later than that mean. The flow's SDC
# budgets these inputs on ring_clk alone, so its repairs never saw the test
# modes' hold check (5.3 ps short at FF on the repaired layout of b26a908).
# The repair adds the test modes' budget to the ring clock's.
set eco_scan [at_mean_arrival scan_clk]
set eco_ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$eco_scan -max 4000 -add_delay $eco_ring_inputs
set_input_delay {*}$eco_scan -min 0 -add_delay $eco_ring_inputs
