# Bottrop-RRU

Bottrop-RRU is the split-response reorder unit of a network processor's
memory-cube interface. A memory cube answers the requests on each of its four
links out of order, and this unit returns the answers of each link to its
client in request order. It is built in ASAP7 for 1.1 GHz (909 ps) at the
slow corner, as four hardened `rru_link` partitions under an `rru_top` that
holds the request queue, the atomic hazard match and the dispatch, with 34
register-file macros, staggered-clock scan, clock gating and memory BIST.

![rru_top routed, with the four partitions as blocks and the request buses over them](runs/rru_top_final.png)

**The partition `rru_link` is signed off; the top is not.** The partition's
sign-off passes (`SIGNOFF PASS rru_link: 28 passed`, last run on the tree of
fc94f03 with the testbench's assertion hold-off, same figures as its record)
on its routed layout after the post-route repair (`runs/rru_link_eco.rst`).
The top's fifth run (flow of 459c3a3, `runs/rru_top_route2.rst`) was repaired
after routing in three rounds (`runs/rru_top_eco.rst`, `runs/rru_top_eco2.rst`,
`runs/rru_top_eco3.rst`). The recorded sign-off of the third round's layout
(commit 6828828) reads `SIGNOFF OPEN rru_top (not signed off): 24 passed;
open: equiv, rtl, ir, slack, clocks`: nothing fails outside the pending
list. Setup (+1.6 ps) and hold (+0.8 ps) pass in the functional and BIST
modes at every corner, and DRC, LVS, routing, electrical, port skew,
gate-level simulation, mutants and coverage pass. What stays open: the clock
slew limit at three port registers of the dispatch stages (221 ps at TT
against 60 ps), which wants the top's clock tree built again; the IR limit
row, where the locked limit misstates the statement of work; the rtl
check's register item on the synchroniser of the Gray count's merged top
bit; and three items where the sign-off command cannot serve the design
(`tool:` rows), each with the project's own check that stands in (see
[Status](#status)). A fourth round that tried clock repeaters at those
registers was rejected (`runs/rru_top_eco4.rst`). A probe of the top's tree
with the north strip on a root of its own halved the register clock spread
before routing, but is not yet in the flow (`runs/rru_top_tree_probe.rst`).
The project's flat timing across the levels still misses setup by 19.8 ps
and hold by 6.1 ps on paths between them. `make signoff` has not yet run end
to end from a clean checkout: on a fresh clone the partition passes sign-off
and the top has been rebuilt through its route stage and first repair
round (`runs/rru_top_clean.rst`). Every open item is in `signoff/pending`.

## Targets and results

Figures from the flow are estimates, because the register-file macro has only
a typical view, which the constraints derate by 10%. Sign-off figures on the
partition come from `signoff run signoff/rru_link.toml --record` on its
repaired layout (`build/flow/rru_link/eco`, `make link-eco` at 52647b1 on the
routed layout of the flow of b26a908).

| Target | Limit | rru_link | rru_top | Run |
| --- | --- | --- | --- | --- |
| Testbench on RTL | 9 runs pass | pass | pass | sign-off `bench`: partition in its recorded run, top in its recorded run on the third round's layout (`runs/rru_top_eco3.rst`) |
| Link throughput (`bench_link_gbps`) | at least 140.0 | 140.8 | 140.8 | workload run, same |
| Mutants caught (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | partition: its recorded run; top: its recorded run on the third round's layout, and `make ci` on a clean clone of 7a461bd; survivors in `doc/verification.rst` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | same runs; coverage is part of `make ci` |
| Synthesized cells | 50,000 and 32,000 ceilings | 29,669 | 14,914 own | sign-off `size`; `runs/synthesis.rst` |
| Setup slack, slow corner (sign-off) | 0 | +6.5 ps | +1.6 ps (-1.5 ps after the second repair round, -8.8 ps after the first, -74.6 ps before any) | partition: its recorded run; top: the recorded sign-off of the layout after the third repair round (`runs/rru_top_eco3.rst`, `make -o top-eco2 top-eco3` of 6828828) |
| Hold slack, fast corner (sign-off) | 0 | +0.15 ps, every mode | +0.8 ps in func and bist (-0.8 ps after the second round); in shift and capture the 524 partition inputs from the ports at every corner, counted from the ideal clock edge (`tool:` rows) | same |
| Slew, load, fanout (sign-off `electrical`) | Liberty and SDC | pass | pass | same |
| Clock slew and port skew (sign-off `clocks`) | 60 ps at TT, 45 ps | pass | port skew passes; clock slew 221 ps at TT on the three moved port registers | same |
| Router violations, global route overflow | 0 | 0, 0 | 0 after the second round's violation-net step, 0; the third round routes nothing | `runs/rru_top_eco2.rst`, `runs/rru_top_eco3.rst` |
| DRC, LVS (sign-off) | clean | pass, pass | pass (on the deck's sampled windows), pass | the recorded sign-off after the third round (`runs/rru_top_eco3.rst`) |
| Gate-level bench, equivalence, crossings (sign-off) | pass | pass, pass, pass | pass (18 of 18), fail only on the partitions' scan_in pins (a `tool:` row), pass | the recorded sign-off after the third round (`runs/rru_top_eco3.rst`) |
| Static IR at 1.0 x (sign-off) | 0.5% and 1.9% | pass (72.75 mW) | 3.78% VDD, 3.99% VSS, inside `u_link0`, with each SRAM at its view's power plus 1.8 mW (the locked limit misstates the statement of work, see Status) | partition: its recorded run; top: the recorded sign-off after the third round (`runs/rru_top_eco3.rst`) |
| Static IR at 1.25 x and in shift, summed (own script) | 3% |  | 2.78% and 1.62% (VDD), 2.81% and 1.67% (VSS), with 1.8 mW an SRAM as the statement of work takes it; stands in for sign-off's ir (see Status) | `make check-ir` on the final layouts of both levels (the top's third round) |
| Hold buffers | under 8% of cell area | 3.50% (2,284, the repair's 5 included) | 3.51% (1,172, the repair rounds' cells included) | `scripts/checks/vt_hold.py` of c1f8199 on the final layouts of both levels (the top's third round) |
| SLVT cells | at most 25% | 5.1% | 7.3% | same |
| Partition outline, utilization | 2:1 at 52% | 174.96 x 87.48 um, 48.0% of the core on the final layout | 40.7% of the top's region | sign-off `placement`; `scripts/check_floorplan.py` on the final layouts |
| Channels between partitions | at most 10 um | | 8.208 um | `runs/rru_top_place.rst` |
| Scan shift, 16 chains | every chain | 16 of 16 on the repaired partition | 16 of 16 through all five levels, on the top after its third round | `make scan-sim-link`, `make scan-sim-top` (22 passed) |
| Flat timing across the hierarchy (own script) | 0 | partition-internal paths equal its own figures | func SS setup -19.8 ps between the levels (-2,329.5 ps in all) and +7.5 ps inside the top; FF hold -6.1 ps between the levels (-28.8 ps in all) and +3.9 ps inside the top; shift and capture hold +9.6 ps at SS and +0.1 ps at FF | `make check-flat-timing` on the final layouts of both levels (the top's third round), script of c1f8199, sign-off's extraction |
| Four-state reset simulation | no unknown control output | pass | pass | `make reset-sim` (60 passed) |
| Protocol models | no error or deadlock | both pass | | `make model` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, package `rru_pkg` first |
| `tb/` | self-checking top-level testbench, macro model with fault injection |
| `model/` | Python reference model and its tests, Murphi protocol models |
| `tests/cases/` | request streams written by the reference model (`make vectors`) |
| `tests/units/` | unit testbenches of the RTL units |
| `constraints/` | SDC of both levels, every mode selected by `RRU_MODE` |
| `flow/` | ORFS settings by stage, floorplan generator, macro, pin, grid, clock balance, scan and ECO scripts |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, Vt and hold buffers, IR, flat timing) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review and verification guide |
| `runs/` | run records, report excerpts and layout pictures; `runs/signoff.csv` holds the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools installed beside it: OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout
and Python 3 with pytest. `make model` also needs Debian's `rumur`.

## Use

The test command is `make ci`, which `.ci/run` calls after installing pytest.

| Command | What it does |
| --- | --- |
| `make ci` | lock, file lists, model and unit tests, reset simulation, bench with coverage and mutants at both levels, the partition through placement with its floorplan and scan checks, the top's synthesis, and the early sign-off of both levels |
| `make signoff` | both levels to their repaired final layouts, the sign-off command on each, the scan simulations and the project's scripts (outside CI, several hours) |
| `make bench` | the top-level testbench on the RTL |
| `make units` | the unit testbenches |
| `make model` | the Murphi protocol models (outside CI, about 8 minutes) |
| `make link-place`, `make link-final`, `make link-eco` | the partition through placement, to GDS, or repaired after routing |
| `make link-abstract` | the partition's LEF and Liberty views, one corner a session, from its repaired layout |
| `make top-place`, `make top-final`, `make top-eco` | the same for the top, on the partition's views |
| `make top-eco2`, `make top-eco3` | the top's second and third post-route repair rounds; the third gives the final layout (`make -o top-eco2 top-eco3` runs it alone) |
| `make top-eco4` | a fourth round, tried and rejected (`runs/rru_top_eco4.rst`); `make signoff` does not run it |
| `make project-checks` | the project's own layout scripts on the latest stage of both levels (the repaired layouts in this revision's runs); `CHECK_STAGE_RRU_TOP=6_final` in the environment takes the top's routed layout before its repair |
| `make clock-pins` | the clock arrival and slew of the registers in the top's clock slew item, and of the leaf buffers around them, from sign-off's own timing session (`ANALYSIS_CORNER=SS`, `TT` or `FF`, default `FF`) |
| `make top-probe-north`, `make top-probe-hold`, `make top-probe-north-grt` | a tree probe of the top from its placement, with the north strip's registers on a root of their own (`PROBE_NORTH_SECTIONS`, `PROBE_NORTH_DELAY`, `PROBE_SIDE_ROOT`, `PROBE_SIDE_AT`, `PROBE_NORTH_BALANCE`, `PROBE_WIRED`, each run in `build/flow/rru_top/PROBE_NAME`), its arrival spread, its hold misses before repair grouped by start and end, then its repair and global route (`runs/rru_top_tree_probe.rst`); not part of `make signoff` |
| `make flow-final-pictures` | the layout pictures of both final layouts (`FINAL_TOP_ODB` picks the top's database) |

Every flow stage reruns only when the content of its inputs changes, and every
OpenROAD step runs on 8 threads (`FLOW_CORES`), so that a rerun repeats.

## RTL freeze

The RTL is frozen at commit b687ff1, the last change under `rtl/`. From here
an RTL change needs a reason from a report, a review or a failing test, named
in its commit message. The port-use assertions that fired in the top's
gate-level runs before the first reset reached the partitions are now held off
by the testbench until that reset has acted, with the RTL unchanged
(`doc/verification.rst`, Known weaknesses).

## Status

What is closed:

- Specification, interface, design review and verification guide (`doc/`),
  and the two Murphi models (`make model`).
- RTL of both levels at full size, with `ATOMIC_SLOTS` at 64
  (`runs/synthesis.rst`), frozen as above.
- The testbench passes on the RTL at both levels, with coverage and mutants
  above their bars, on the partition's synthesized and final netlists, and
  on the top's synthesized and fifth routed netlists. It holds the design's
  assertions off until the first reset has acted (`doc/verification.rst`).
- The partition: placed, clock tree, routed with no overflow and no router
  violation, repaired after routing by threshold-voltage swaps and a cell ECO
  (`runs/rru_link_eco.rst`), GDS, and LEF and Liberty views at three corners,
  each from a session of its own. **Its sign-off passes** (28 checks, setup
  +6.5 ps, hold +0.15 ps). Its 16 scan chains shift on the final netlist.
- The top's fifth run (`runs/rru_top_route2.rst`, flow of 459c3a3): its
  tree and resistance-aware global route meet setup (+1.4 ps) and hold
  (+4.1 ps) in the flow's reading, with 3.30% of hold buffers; its routed
  layout passes sign-off's electrical, DRC (on the deck's sampled windows),
  grid, crossings, power, bench and coverage checks
  (`runs/rru_top_signoff2.rst`) and gatesim, and its 16 chains shift through
  all five levels.
- `.ci/run` passes on a clean clone of 64455d4 with an empty HOME ("ci: every
  check passed", 126 minutes with `CI_JOBS=3 CI_FLOW_CORES=4` beside the
  project checks and a rebuild of the partition). On a clean clone of
  81507ee, which adds the analysis and probe makefiles, it passed the static
  checks, the flow checks and the top's function checks (design, bench,
  coverage, mutants); the partition's mutants check was still running when
  the working session ended, so that run gave no verdict. Later commits
  change records and this file.
- The top after three repair rounds after routing (`runs/rru_top_eco.rst`,
  `runs/rru_top_eco2.rst`, `runs/rru_top_eco3.rst`): routed with no router
  violation; sign-off's setup and hold pass in func and bist at every
  corner (+1.6 ps and +0.8 ps), and electrical, port skew, routing, LVS, DRC
  and gatesim pass. The third round (`make -o top-eco2 top-eco3`, one go,
  8 minutes) changed only the flavour of three buffers that clock `u_link0`
  alone, judging each corner in a session of its own as sign-off does.

What is open (each stands in `signoff/pending`):

- The top's final layout (`build/flow/rru_top/eco3`) misses the clock slew
  limit at the three port registers whose first-round clock buffers the
  second round took out (221 ps at TT against 60 ps); port skew passes,
  with those registers at its late end (45.05 ps at FF against 45.45 ps).
  A fourth round put clock repeaters at them (`runs/rru_top_eco4.rst`): their
  slew met the limit, but they came later, and routing a twelve-load clock
  net again whole broke hold on 40 endpoints (-19.6 ps) and port skew, so
  it was rejected.
- The second round's stage (`make top-eco2`) ran its repair in one session
  of 877617e's scripts with the access-point retry and abutting-net routing
  of 28aa0c0, and its violation-net step (`flow/eco_reroute.tcl`) was run by
  hand with the stage's own command, since the step was written while the
  round ran; the stage's stamp was then written for those inputs.
- The fifth run was not rebuilt by `make` end to end: its detailed route ran
  through `make top-orfs` with its iterations capped after the first stubborn
  pass, which needed 48 GB (a swap file was added by hand to let it finish),
  and the VDD stacks of the strip west of `u_link0` were mended in the routed
  database; the flow's grid script now makes them (`runs/rru_top_route2.rst`).
  The route stage's stamp was not written.
- Port skew and the clock slew at the port registers come from the tree:
  the clock net repair put wire buffers on a few long leaf nets of the
  dispatch stages. The tree itself is unchanged; repairs after routing can
  meet one limit or the other at those three registers, not both. Read in
  sign-off's own FF session (`make clock-pins`), each of the three hangs on
  the far end of a wire-buffered trunk net, and the leaves near it clock
  their registers 37 to 126 ps after the mean, so no nearby leaf is early
  enough for the port skew limit. A tree probe (`make top-probe-north`,
  `runs/rru_top_tree_probe.rst`) gave the north strip's registers a root of
  their own behind two delay buffers: before routing, the register clock
  spread (5% to 95%) fell from 90.6 to 49.5 ps at FF and from 102.4 to
  66.2 ps at SS, with every port register within 21 ps of the mean. The
  flow's repair after that tree then missed hold by 382 ps at SS on a scan
  hop into a lockup latch, next to two copies of the top's clock
  multiplexer that the probe's tree step made. A second root for the 54
  sinks outside the central channel kept the copies out (spread 49.5 ps at
  FF and 62.5 ps at SS), but its repair needed 1,464 hold buffers against
  the top tree's 960 and its global route overflowed on M6 and M7, so the
  probe is not in the flow.
- Three items where the sign-off command cannot serve the design or a locked
  limit misstates the statement of work, each with the project's check that
  stands in (tried again with signoff 1.6d: the same):
  - Shift and capture hold on the 524 partition inputs fed from the top's
    ports (`tool:`): `scan_clk_l0` to `l3` clock no register of the top, and
    the command's port reference leaves hardened blocks out, so the budget
    counts from the ideal clock edge. Flat timing counts those clocks'
    budgets from the partition's own flip-flops and reads those modes' hold
    at +9.6 ps at SS and +0.1 ps at FF on the final layouts. On the second
    round's layout the same 524 endpoints
    miss at FF too, endpoint for endpoint, so those rows are `tool:` rows
    as well.
  - The partitions' scan_in pins in `equiv` and `rtl` (`tool:`): `[[inserted]]`
    takes only ports, and the plan's chain order rewires those pins. `make
    scan-sim-top` shifts every chain through them.
  - IR (limit): the statement of work takes 1.8 mW per SRAM macro; the locked
    `power.macro_mw` adds 1.8 mW to each SRAM view's own power (62.9 mW for a
    partition's eight SRAMs). The project's IR script, with 1.8 mW an SRAM,
    stands in (`doc/verification.rst`).
- `rtl`'s register item fails on `u_regs.g_sync[22].u_sync.first_stage`,
  which synchronises the Gray count's top bit: in the layout netlist it
  reads the binary count's top bit that synthesis kept for both (listed
  under `[[retimed]]`; equal in every reachable state, not proved here). The
  check's points list also leaves `u_ring_node.held_byte[0]` and
  `held_byte[2]` undecided.
- Flat timing reads the paths between the levels worse than the two-level
  sign-off does: on the final layouts, func setup -19.8 ps (from the
  `cli1_rsp_ready` port into `u_link1`'s response port registers) and FF
  hold -6.1 ps (from `u_link3/alloc_ready` into dispatch stage 3) between
  the levels, where sign-off passes with +1.6 ps and +0.8 ps. On the
  `cli*_rsp_ready` ports flat timing misses setup and hold at once, so a
  delay on the top's side cannot mend both; the partitions' paths from
  that input want to be shorter. In the two worst paths the partition's
  capturing flip-flop sees the clock 13 ps before the mean of the top's
  port registers at SS and 74 ps after it at FF (`runs/rru_top_eco3.rst`);
  a likely cause, not measured, is that the partitions' clock branches run
  through long wires whose delay scales less between corners than the top
  tree's buffers do.
- `make signoff` has not run end to end from a clean checkout, and
  `make top-eco2` has not run its whole stage in one go. On a fresh clone
  (of 773631b, then 1cd3185, whose files differ only in records and the
  README):
  - `make link-abstract` rebuilt the partition in 110 minutes, with the same
    floorplan, placement, tree, routed and repaired databases, netlist and
    LEF byte for byte, and a GDS, SPEF and Liberty views that differ only
    in dates and in the order of one pin's timing groups
    (`runs/rru_link_clean.rst`). `signoff run signoff/rru_link.toml` there
    passes (`SIGNOFF PASS rru_link: 28 passed`, 76 minutes with `-j 6`,
    the main build's figures).
  - `make top-eco3` rebuilt the top from its synthesis through its route
    stage in one go, with no cap and no swap: the detailed route ended with
    no violation after 20 passes, in 2 hours 32 minutes at 40.9 GB
    (`runs/rru_top_clean.rst`). That layout is its own, not the main
    build's (setup -60.5 ps and hold -24.3 ps before repair, against
    -74.6 ps and -31.1 ps), so the repair rounds, tuned on the main
    build's, must be judged on it again.
  - The first repair round (`make top-eco`) then ran its whole stage in
    one go for the first time: setup -0.5 ps and hold -16.5 ps in the
    stage's final report (main build's first round: -8.8 ps and -14.4 ps).
    The second round was running when the working session ended. Every
    stage up to the first round has its stamp in the clone, so `make` takes
    up from the second round.
  - In the main build, the top's stages before its repair rounds have no
    current stamps, so `make` there would build the top again from its
    floorplan.
