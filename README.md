# Bottrop-RRU

Bottrop-RRU is the split-response reorder unit of a network processor's
memory-cube interface. A memory cube answers the requests on each of its
four links out of order, and this unit returns each link's answers to its
client in request order. It is built in ASAP7 for 1.1 GHz (909 ps) at the
slow corner, as four hardened `rru_link` partitions under an `rru_top` that
holds the request queue, the atomic hazard match and the dispatch, with 34
register-file macros, staggered-clock scan, clock gating and memory BIST.

![rru_top routed at its die goal (01151bd, before its repair), the four partitions as blocks](runs/rru_top_outline.png)

**The block is not signed off.** The partition is signed off at its die goal: `signoff run signoff/rru_link.toml` on its fourth build (8197ae3) gave `SIGNOFF PASS rru_link: 28 passed` (`runs/rru_link_outline.rst`). The top is not. At its die goal it was
routed at 01151bd, its tree balanced on the second partition build's views
and the stages after routing on the third's, and its
sign-off with `--only` (every check but drc, bench, coverage, mutants and
gatesim) on the routed layout before its repair read `SIGNOFF FAIL rru_top
(not signed off): 12 passed; failed: rtl, crossings, macros, routing,
slack, electrical; open: ir, clocks, goals` (`runs/rru_top_outline.rst`).
Its nets into the far partitions were left unbuffered, up to 2.53 ns of
slew at the partition pins, since the partitions' views give their pins no
slew limit; the top's constraints now hold every pin to 320 ps (c6e407c),
and the top must be built again from its placement on the final partition's
views. Every open item stands in `signoff/pending` or in the list below.

## Targets and results

Figures from the flow rest on the register file's typical-only view with
the constraints' 10% derate, so they are estimates. Each row names its run
(`runs/runs.rst` lists them with their commits).

| Target | Limit | rru_link | rru_top | Run |
| --- | --- | --- | --- | --- |
| Testbench on RTL | 10 runs pass | pass | pass | partition sign-off (8197ae3); top: `signoff run --only lock,design,bench,coverage,mutants` (78850d0 code, RTL unchanged since) |
| Link throughput (`link_gbps`) | at least 140.0 | 140.8 | 140.8 | workload run, same |
| Atomic rate | `ATOMIC_SLOTS` / (10 + R) within 1% | 0.2909 a cycle at R = 100.67 | same | `+test=atomic_rate`, same |
| Mutants caught (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same |
| Line and branch coverage | 90% | 335/335, 169/169 | 430/430, 222/222 | same |
| Synthesized cells | 50,000 and 32,000 ceilings | 29,364 | 11,969 own | sign-off `size` (partition at 8197ae3, top at 01151bd) |
| Die area | 14,150 and 75,900 um2 | 14,102 um2 (167.94 x 83.97 um) | 74,427 um2 (757.296 x 98.28 um) | sign-off `goals` |
| Utilization, aspect | 52% within a point, 2:1 | 51.6%, 2.000 | region not yet judged on a final layout | floorplan check with `--final` on the partition's final layout |
| Setup, hold (sign-off) | 0 | +3.7 ps, +2.19 ps, every mode and corner | -1.13 ns setup, -395.2 ps shift hold on the routed top before repair (01151bd) | partition sign-off (8197ae3); top `--only` run |
| Clock slew at TT, port skew (sign-off `clocks`) | 60 ps, 45.45 ps | 35.7 ps worst, 0 of 6,238 pins over; port skew 31.3 ps | clock slew passes; port skew 120.8 ps at SS at the 16 scan lockup latches (pending) | same |
| Slew, load, fanout (sign-off `electrical`) | Liberty and SDC | pass | 136 pins over 320 ps at SS (up to 2.53 ns at partition pins) | same |
| DRC, LVS (sign-off) | clean | pass, pass | LVS pass; drc not run; 2 router spacing violations | same |
| Static IR (sign-off `ir`) | 0.5% and 1.9% at 1.0 x | 0.290% on each rail | not judged (stale bump file then; pending) | same |
| Static IR at 1.25 x and in shift, summed (own script) | 3% per rail | 2.78% and 1.62% VDD, 2.81% and 1.67% VSS at c78c615 | | `runs/ir_results.rst` |
| Hold buffers, SLVT | under 8%, at most 25% | 3.17%, 4.1% | 3.6% of cell area at global route of the next build | `scripts/checks/vt_hold.py`; flow report |
| Scan shift, 16 chains | every chain | 16 of 16 on the final netlist (19 checks passed) | 16 of 16 through five levels, 1,768 and 1,764 shift cycles (78850d0, after the tree) | `make scan-sim-link`, `make scan-sim-top` |
| Flat timing between the levels | 0 | | -13.0 ps setup, -4.2 ps hold at c78c615 (pending); not run on a routed top at HEAD | `runs/rru_top_outline.rst` |
| Four-state reset simulation | no unknown control output | pass | pass | `make reset-sim` (60 passed) |

## Status

Closed at HEAD:

- The last RTL changes (32 atomic slots, the Gray counter), with the
  specification, the reference model, the bench's `atomic_rate` run and the
  two former mutant survivors caught (`doc/verification.rst`).
- The partition's clock slew: the step after its tree moves each far leaf
  buffer to the centre of its sinks (01151bd), and `clocks` passes.
- The partition at its die goal, signed off: its fourth build (8197ae3)
  keeps each macro's clock buffer out of the pin channels, whose rails had
  read 0.50063% of static drop against 0.5% on the third; `SIGNOFF PASS
  rru_link: 28 passed`, with its figures in `runs/signoff.csv`.
- The scan order with the top's segments after `u_link3`: on the routed top
  `equiv` and `rtl` pass with every partition `scan_in` pin wired as in the
  RTL, so their `tool:` and pending rows are gone.
- One repair stage after routing for each level (`make link-eco`, `make
  top-eco`).
- `make handoff` and the integration notes (`doc/integration.rst`), tested
  on the c78c615 layouts.
- CI: `.ci/run` on a clean checkout with an empty HOME, alone on this
  machine after the landing of 5d5ff98, passed in 53 minutes (3,200 s) at
  `CI_JOBS=3 CI_FLOW_CORES=3`.

Open (each row of `signoff/pending` gives its figure):

- The partition's margins are thin (setup +3.7 ps, hold +2.19 ps at
  sign-off), and flat timing has not been run on it.
- The top at HEAD: built again from its placement with every pin held to
  320 ps, it reached global route (setup +2.9 ps, hold +2.5 ps, 945 hold
  buffers) and was stopped for the partition's fourth build; it has no
  routed layout on the final partition's views. On the routed top of
  01151bd: port skew at the 16 scan lockup latches (120.8 ps at SS), shift
  and capture hold on 527 to 556 endpoints (the `tool:` rows), func hold
  -12.5 ps at FF in the hazard unit, and IR not yet judged on the current
  lock.
- Flat timing between the levels (-13.0 ps setup, -4.2 ps hold at c78c615);
  not run on a routed top at HEAD.
- The top's region utilization (37.8% at placement at 78850d0, under the
  floorplan check's 40% bound) is not judged on a final layout.
- The repair stage's cell ECO on the routed top left 989 router
  violations after its first iteration; its retry after DRT-1231 did not
  converge on the first partition build. The stage fails on any violation
  that its route leaves.
- CI takes 53 minutes against the 20 aimed at: the bench's ten runs take
  about 410 s a level, and stopping the flow at global placement needs its
  own legality and supply checks.
- Release 1.0 is not made: it needs one clean `make signoff` with both
  levels signed off.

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
