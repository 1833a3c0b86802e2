# Bottrop-RRU

Bottrop-RRU is the split-response reorder unit of a network processor's
memory-cube interface. A memory cube answers the requests on each of its
four links out of order, and this unit returns each link's answers to its
client in request order. It is built in ASAP7 for 1.1 GHz (909 ps) at the
slow corner, as four hardened `rru_link` partitions under an `rru_top` that
holds the request queue, the atomic hazard match and the dispatch, with 34
register-file macros, staggered-clock scan, clock gating and memory BIST.

![rru_top routed at the first pass's outline (c78c615), the four partitions as blocks](runs/rru_top_final.png)

**The block is not signed off.** The design at HEAD (commits after the review of the first full pass)
has the partition at its die goal, routed and repaired, and the top at its
die goal through global route. The partition's sign-off at HEAD (`SIGNOFF FAIL rru_link (not signed off): 27 passed; failed: clocks, record`, both now pending rows) passes every item but two: the clock slew limit at 22 of its 6,238 clock pins (74.2 ps at TT against 60 ps, on one tag file group's gated tree) and the record of its figures, which waits for a pass. The top has not been routed
in detail at HEAD, so it has no sign-off there. The last signed-off attempt
of the top is `make signoff` on a clean clone of c78c615, at the first
pass's outline: `SIGNOFF OPEN rru_top (not signed off): 24 passed; open:
equiv, rtl, ir, slack, clocks` (`runs/first_pass.rst`). Every open item
stands in `signoff/pending`.

## Targets and results

Figures from the flow rest on the register file's typical-only view with
the constraints' 10% derate, so they are estimates. Each row names its run;
"HEAD" rows come from the main build at the commits named in `runs/runs.rst`
(the partition's second build at 206bfa7, the top through global route at
78850d0), and "c78c615" rows from the clean clone's `make signoff` at the
first pass's outline.

| Target | Limit | rru_link | rru_top | Run |
| --- | --- | --- | --- | --- |
| Testbench on RTL | 10 runs pass | pass | pass | `signoff run --only lock,design,bench,coverage,mutants` at both levels (78850d0 code), partition sign-off at HEAD |
| Link throughput (`link_gbps`) | at least 140.0 | 140.8 | 140.8 | workload run, same |
| Atomic rate | `ATOMIC_SLOTS` / (10 + R) within 1% | 0.2909 a cycle at R = 100.67 | same | `+test=atomic_rate`, same |
| Mutants caught (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same |
| Line and branch coverage | 90% | 335/335, 169/169 | 430/430, 222/222 | same |
| Synthesized cells | 50,000 and 32,000 ceilings | 29,372 | 11,975 own (129,463 in all) | flow synthesis at HEAD (`runs/synthesis.rst`) |
| Die area | 14,150 and 75,900 um2 | 14,102 um2 (167.94 x 83.97 um) | 74,427 um2 (757.296 x 98.28 um) at HEAD; 81,214 um2 at c78c615 | sign-off `goals` (partition, HEAD); floorplan at HEAD (top) |
| Utilization, aspect | 52% within a point, 2:1 | 51.6%, 2.000 | region 37.8% at placement, under the check's 40% (40.6% on the c78c615 final layout) | `make check-final-floorplan` rule on the partition's final layout, HEAD |
| Setup, hold (sign-off) | 0 | +12.3 ps, +2.05 ps, every mode and corner | +3.3 ps, +1.9 ps at c78c615; at HEAD +2.1 ps, +4.4 ps at global route (flow) | partition sign-off at HEAD; `runs/rru_top_outline.rst` |
| Clock slew at TT, port skew (sign-off `clocks`) | 60 ps, 45.45 ps | 74.2 ps at 22 of 6,238 pins (pending); port skew passes | 230.2 ps and 48.8 ps at c78c615 (pending); not routed at HEAD | same |
| Slew, load, fanout (sign-off `electrical`) | Liberty and SDC | pass | pass at c78c615 | same |
| DRC, LVS (sign-off) | clean | pass, pass | pass at c78c615 | same |
| Static IR (sign-off `ir`) | 0.5% and 1.9% at 1.0 x | pass | not run on the current lock (pending) | same |
| Static IR at 1.25 x and in shift, summed (own script) | 3% per rail | 2.78% and 1.62% VDD, 2.81% and 1.67% VSS at c78c615 | | `runs/ir_results.rst` |
| Hold buffers, SLVT | under 8%, at most 25% | 3.13%, 4.1% | 3.23%, 7.1% at global route | `scripts/checks/vt_hold.py` at HEAD |
| Scan shift, 16 chains | every chain | 16 of 16 on the final netlist (19 checks passed) | 16 of 16 through five levels, 1,768 and 1,764 shift cycles (after the tree) | `make scan-sim-top` at HEAD (`runs/rru_top_outline.rst`) |
| Flat timing between the levels | 0 | | -13.0 ps setup, -4.2 ps hold at c78c615 (pending); cross-level clock swing down from 87 ps to 7 to 22 ps at HEAD (estimate after the tree) | `runs/rru_top_outline.rst` |
| Four-state reset simulation | no unknown control output | pass | pass | `make reset-sim` at HEAD (60 passed) |


## Status

Closed at HEAD:

- The last RTL changes (32 atomic slots, the Gray counter), with the
  specification, the reference model, the bench's `atomic_rate` run and the
  two former mutant survivors caught (`doc/verification.rst`).
- The partition at its die goal, with its clock pin at the middle of its
  north edge, routed with no violation and repaired by four flavour swaps
  (`runs/rru_link_outline.rst`). Its sign-off passes all items but `clocks` and `record`; its scan chains shift on the final netlist.
- The scan order with the top's segments after `u_link3`, its constraints
  and its shift simulation through all five levels on HEAD's netlists.
- One repair stage after routing for each level (`make link-eco`, `make
  top-eco`); the repair rounds two to four and the tree probe left the flow.
- `make handoff` and the integration notes (`doc/integration.rst`), tested
  on the c78c615 layouts.
- CI trimmed to what the statement of work asks (1 h 53 min at 3 cores
  beside other runs on a clone of 0436851; `.ci/run` passed on a clean clone of 78850d0 with an empty HOME in 1 h 31 min at `CI_JOBS=3 CI_FLOW_CORES=3`, beside the partition's sign-off and the top's flow).

Open (each row of `signoff/pending` gives its figure):

- The top at HEAD has not been routed in detail, repaired or signed off, so
  the rows from the c78c615 layout stand: clock slew at three port registers
  (230.2 ps at TT), the die area (81,214 um2 there), the `tool:` rows for
  shift and capture hold on the 524 partition inputs, equiv and rtl on the
  scan_in pins (which the new scan order should close), rtl's register item
  (which the Gray counter change should close), and IR on the new lock.
- Flat timing between the levels (-13.0 ps setup, -4.2 ps hold at c78c615).
- The top's region reads 37.8% at placement at HEAD, under the floorplan
  check's 40% bound (40.6% on the c78c615 final layout); the check judges
  the final layout in `make signoff`.
- The partition's clock slew at 22 clock pins of one tag file group (74.2 ps at TT against 60 ps), which the next build must fix in its tree, and the record of its figures, which waits for its sign-off to pass.
- The repair stage's retry after the router's pin access error (DRT-1231)
  did not converge on the first partition build; the stage now fails on
  any violation that its route leaves.
- CI takes about two hours at 3 cores against the 20 minutes aimed at: the
  bench's ten runs take about 410 s a level, and stopping the flow at global
  placement needs its own legality and supply checks.
- Release 1.0 is not made: it needs one clean `make signoff` with both levels
  signed off.

## Use

The test command is `make ci`, which `.ci/run` calls.

| Command | What it does |
| --- | --- |
| `make ci` | CI: the lock and file lists, bench with coverage and mutants at both levels, the partition through placement with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make signoff` | both levels from RTL to their repaired final layouts, the sign-off command on each, the scan simulations, the project's scripts and the hand-off views (outside CI, several hours) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC of both levels in `build/handoff/`, checked against the RTL's ports |
| `make bench`, `make units`, `make model-tests` | the top-level testbench, the unit testbenches, the reference model's tests |
| `make model` | the Murphi protocol models (outside CI, about 8 minutes) |
| `make link-place`, `make link-eco`, `make link-abstract` | the partition through placement, through its repair after routing, and its LEF and Liberty views (one corner a session) |
| `make top-place`, `make top-cts`, `make top-eco` | the same stages of the top, on the partition's views |
| `make project-checks` | the project's own scripts on the final layouts: reset simulation, Vt and hold buffers, IR at 1.25 x load and in shift, flat timing, floorplan |
| `make scan-sim-link`, `make scan-sim-top` | the scan shift simulation through every chain of a level's final netlist |
| `make clock-insertion` | a level's register clock arrival at SS and FF, each corner in a session of its own (`INSERTION_LEVEL`, `INSERTION_ODB`) |

Every flow stage reruns only when the content of its inputs changes, and
every OpenROAD step runs on 8 threads (`FLOW_CORES`), so that a rerun
repeats. `build/` may be a link to a folder elsewhere.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the tools installed beside it: OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout
and Python 3 with pytest. The IR script draws its drop maps with matplotlib
when it is installed. `make model` also needs Debian's `rumur`.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, package `rru_pkg` first |
| `tb/` | self-checking top-level testbench, macro model with fault injection |
| `model/` | Python reference model and its tests, Murphi protocol models |
| `tests/` | request streams written by the reference model, unit testbenches |
| `constraints/` | SDC of both levels, every mode selected by `RRU_MODE` |
| `flow/` | ORFS settings by stage, floorplan generator, macro, pin, grid, clock balance, scan, ECO and hand-off scripts |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, Vt and hold buffers, IR, flat timing, views) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, verification guide, integration notes |
| `runs/` | run records, report excerpts and layout pictures (`runs/runs.rst` lists the runs) |

The RTL was frozen at b687ff1. After the review of the first full pass it
changed twice, each commit naming that review: `ATOMIC_SLOTS` from 64 to 32
(6d326d3) and the Gray counter without its binary copy (1165548).
