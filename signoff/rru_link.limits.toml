# Bottrop-RRU partition (rru_link), one copy per memory-cube link
kind = "block"
kit = "asap7"

# twice the planned 25,000 cells
cells = 50000

# 3% at 1.25 times full load is 2.4% at the workload, shared with the top (1.9%)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# shift and capture, 100 MHz
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# accepted response rate of the slowest link in the sustained workload
[[goal]]
figure = "bench_link_gbps"
min = 140.0

# 2:1 outline at which the final layout's cells, taps and macros fill 52% of the
# core (7,077 um2 over a 166.1 x 82.0 um core, 1.08 um margins)
[[goal]]
figure = "die_area_um2"
max = 14150.0
