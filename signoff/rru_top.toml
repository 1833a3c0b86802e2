# Bottrop-RRU top level, as implemented
# The bumps' feed points are written by the top's grid step, which warns when this copy is stale.
include = ["signoff/rru_top.limits.toml", "signoff/rru_top_bumps.toml"]
design = "designs/rru_top.json"

# The top and its four partitions are large, so every tool gets twice its usual time.
patience = 2

# The five scan clocks come from one tester timing generator, 2 ns apart.
related_clocks = [["scan_clk_top", "scan_clk_l0", "scan_clk_l1", "scan_clk_l2", "scan_clk_l3"]]

# The layout to judge: the final one after the post-route repair stage.
# -D layout=build/flow/rru_top/results/3_place runs the logic checks on the placed top.
[vars]
layout = "build/flow/rru_top/eco/results/6_final"

[files]
synth = "build/flow/rru_top/results/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Modes, each from the one SDC with its case analysis
[[mode]]
name = "func"
sdc = ["constraints/rru_top.sdc"]
vars = { RRU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rru_top.sdc"]
vars = { RRU_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/rru_top.sdc"]
vars = { RRU_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/rru_top.sdc"]
vars = { RRU_MODE = "bist" }

# Partition, hardened by its own flow
[[macro]]
name = "rru_link"
lef = "build/flow/rru_link/views/rru_link.lef"
gds = "build/flow/rru_link/eco/results/6_final.gds"
lib = { slow = "build/flow/rru_link/views/rru_link_slow.lib", typical = "build/flow/rru_link/views/rru_link_typical.lib", fast = "build/flow/rru_link/views/rru_link_fast.lib" }

# Register file macro, with the project's model
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rru_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout, and scan_en low gives the functional netlist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain of the top ends in a DLLx1 lockup latch ahead of scan_out, open while the top's scan clock is low, so that scan_out holds each bit across that clock's rising edge for the tester's strobe"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*sync.first_stage*"]
reason = "every signal between the core and ring clocks enters an rru_sync, the count in Gray code"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_link*.rst_n", "u_link*.ring_rst_n"]
modes = ["func", "bist"]
reason = "each partition takes the raw resets into its own rru_reset_sync, whose structure its own run proves"

[[crossing]]
scheme = "other"
from = ["scan_in*", "u_link*.scan_out*"]
to = ["u_link*.scan_in*"]
modes = ["func", "bist"]
reason = "scan hops into a partition chain whose first flip-flop is on the ring clock: in func and bist scan_en is low, so that flip-flop takes its functional input and the hop carries no data; the partition's scan simulation checks that each scan_in pin reaches one SI pin and nothing else"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset enters the top's own domains through an rru_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are scan flip-flops on the scan clocks, and the tester changes the resets only between patterns"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
