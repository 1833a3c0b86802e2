# Bottrop-RRU top level (rru_top) with four rru_link partitions
kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

# 3% at 1.25 times full load is 2.4% at the workload, shared with the partition (0.5%)
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs count at their own view's power. The command can only add a fixed
# figure to that view, never replace it with 1.8 mW a macro.
[power]
corner = "SS"

# core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# register ring, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# five shift clocks, 100 MHz, staggered 2 ns apart
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# fabric request
[[timing.port]]
name = ["fab_req_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# memory-cube link requests and responses
[[timing.port]]
name = ["link*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# client responses
[[timing.port]]
name = ["cli*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# any other port at the core clock, held to the fabric's budget
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# tester pins in shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# accepted response rate of the slowest link in the sustained workload
[[goal]]
figure = "bench_link_gbps"
min = 140.0

# four partitions at their 52% outline (168.2 x 84.1 um), with the top's region,
# channels of at most 10 um and the port rows: 768.8 x 98.7 um
[[goal]]
figure = "die_area_um2"
max = 75900.0
