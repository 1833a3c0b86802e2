# Bottrop-RRU

Bottrop-RRU is the split-response reorder unit of a network processor's
memory-cube interface. A memory cube answers the requests on each of its four
links out of order, and this unit returns the answers of each link to its
client in request order. It is built in ASAP7 for 1.1 GHz (909 ps) at the
slow corner, as four hardened `rru_link` partitions under an `rru_top` that
holds the request queue, the atomic hazard match and the dispatch, with 34
register-file macros, staggered-clock scan, clock gating and memory BIST.

![rru_top routed, with the four partitions as blocks and the request buses over them](runs/rru_top_final.png)

**The partition `rru_link` is signed off; the top is not.** `make signoff`
has run end to end on a clean clone of c78c615 (`runs/rru_top_clean.rst`,
`runs/rru_link_clean.rst`), with each stage taken from its stamp or run
there: `SIGNOFF PASS rru_link: 28 passed` and `SIGNOFF OPEN rru_top (not
signed off): 24 passed; open: equiv, rtl, ir, slack, clocks`, where every
failing item stands in `signoff/pending`. On that rebuild the top meets
setup (+3.3 ps) and hold (+1.9 ps) in the functional and BIST modes at every
corner, and DRC, LVS, routing, electrical, gate-level simulation, mutants
and coverage pass; both scan simulations pass and the project's IR, Vt and
hold-buffer checks pass. What stays open: the clock slew limit at three
port registers of the dispatch stages (230 ps at TT against 60 ps), and on
this rebuild the port skew limit at one of them (48.8 ps against 45.45 ps),
which want the top's clock tree built again; the IR limit row, where the
locked limit misstates the statement of work; the rtl check's register item
on the synchroniser of the Gray count's merged top bit; three items where
the sign-off command cannot serve the design (`tool:` rows), each with the
project's own check that stands in; and the project's flat timing across
the levels, which misses setup by 13.0 ps and hold by 4.2 ps on paths
between them (see [Status](#status)). The main build's layout after its
third repair round (`runs/rru_top_eco3.rst`) gave the same verdict.

**The flow at HEAD differs from the one that made those layouts.** From
ee9bd59 the tree stage of both levels estimates the wires before it reads
the constraints, whose port reference had been chosen on cell delays alone
(20 to 33 ps before the mean clock arrival at the top, 88 to 151 ps at the
partition). From c766ea7 the top's tree puts the strip north of the
partitions on a clock root of its own (`flow/north_roots.tcl`,
`flow/north_balance.tcl`): that tree stage, run on the clean clone's
placement, routed globally with no overflow, setup +2.5 ps, hold +4.5 ps
and 911 hold buffers, with every port register within 12 ps of the mean
clock arrival (`runs/rru_top_tree_probe.rst`). So
`make signoff` at HEAD rebuilds both levels from the partition's tree
stage. In the main build that rebuild has taken the partition through its
final report (setup -3.9 ps and hold -0.4 ps before its repair round, against
-8.8 ps and -1.2 ps on the old flow; `runs/runs.rst`); its repair round was
running when the working session ended, and neither level has been signed
off on the new flow.

## Targets and results

Figures from the flow are estimates, because the register-file macro has only
a typical view, which the constraints derate by 10%. Sign-off figures on the
partition come from `signoff run signoff/rru_link.toml --record` on its
repaired layout (`build/flow/rru_link/eco`, `make link-eco` at 52647b1 on the
routed layout of the flow of b26a908); `make signoff` on a clean clone of
c78c615 gave the same figures. The top's figures come from that `make
signoff` run (the flow before ee9bd59), unless the row names another run.

| Target | Limit | rru_link | rru_top | Run |
| --- | --- | --- | --- | --- |
| Testbench on RTL | 9 runs pass | pass | pass | sign-off `bench` in `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`); the same in the main build's recorded runs |
| Link throughput (`bench_link_gbps`) | at least 140.0 | 140.8 | 140.8 | workload run, same |
| Mutants caught (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | same, and `make ci` on a clean clone of 7a461bd; survivors in `doc/verification.rst` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | same runs; coverage is part of `make ci` |
| Synthesized cells | 50,000 and 32,000 ceilings | 29,669 | 14,914 own | sign-off `size`; `runs/synthesis.rst` |
| Setup slack, slow corner (sign-off) | 0 | +6.5 ps | +3.3 ps (main build after its third round +1.6 ps; -74.6 ps before any repair) | `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`); main build: `runs/rru_top_eco3.rst` |
| Hold slack, fast corner (sign-off) | 0 | +0.15 ps, every mode | +1.9 ps in func and bist (main build +0.8 ps); in shift and capture the 524 partition inputs from the ports at every corner (-420.1 ps at SS), counted from the ideal clock edge (`tool:` rows) | same |
| Slew, load, fanout (sign-off `electrical`) | Liberty and SDC | pass | pass | same |
| Clock slew and port skew (sign-off `clocks`) | 60 ps at TT, 45 ps | pass | clock slew 230.2 ps at TT on the three moved port registers; port skew 48.8 ps at FF at one of them (the main build passed port skew at 45.05 ps, with 221 ps of slew) | same |
| Router violations, global route overflow | 0 | 0, 0 | 0 after the second round, 0; the third round routes nothing | `runs/rru_top_clean.rst` |
| DRC, LVS (sign-off) | clean | pass, pass | pass (on the deck's sampled windows), pass | `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`) |
| Gate-level bench, equivalence, crossings (sign-off) | pass | pass, pass, pass | pass (18 of 18), fail only on the partitions' scan_in pins (a `tool:` row), pass | `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`) |
| Static IR at 1.0 x (sign-off) | 0.5% and 1.9% | pass (72.75 mW) | 3.78% VDD, 3.99% VSS, inside `u_link0`, with each SRAM at its view's power plus 1.8 mW (the locked limit misstates the statement of work, see Status) | `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`) |
| Static IR at 1.25 x and in shift, summed (own script) | 3% |  | 2.78% and 1.62% (VDD), 2.81% and 1.67% (VSS), with 1.8 mW an SRAM as the statement of work takes it; stands in for sign-off's ir (see Status) | `make check-ir` in `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`); the same on the main build |
| Hold buffers | under 8% of cell area | 3.50% (2,284) | 3.48% (1,158, the repair rounds' cells included) | `make check-vt-hold` in `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`) |
| SLVT cells | at most 25% | 5.1% | 7.2% | same |
| Partition outline, utilization | 2:1 at 52% | 174.96 x 87.48 um, 48.0% of the core on the final layout | 40.6% of the top's region | sign-off `placement`; `scripts/check_floorplan.py` in `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`) |
| Channels between partitions | at most 10 um |  | 8.208 um | same |
| Scan shift, 16 chains | every chain | 16 of 16 on the repaired partition | 16 of 16 through all five levels | `make scan-sim-link`, `make scan-sim-top` in `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`) |
| Flat timing across the hierarchy (own script) | 0 | partition-internal paths equal its own figures | func and bist SS setup -13.0 ps between the levels (-632.3 ps in all; `cli2_rsp_ready` into `u_link2`'s response port registers) and +8.5 ps inside the top; FF hold -4.2 ps between the levels (-10.2 ps in all; `cli0_rsp_ready` into `u_link0`) and +1.9 ps inside the top; shift and capture hold +10.1 ps at SS and +0.1 ps at FF (main build: -19.8 ps and -6.1 ps between the levels) | `make check-flat-timing` in `make signoff` on a clean clone of c78c615 (`runs/rru_top_clean.rst`), sign-off's extraction |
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
- `.ci/run` passes on a clean clone of c78c615 with an empty HOME ("ci:
  every check passed", 2 hours 40 minutes with `CI_JOBS=3 CI_FLOW_CORES=4`
  beside the clean clone's sign-offs and the tree probe), as it did on
  64455d4. The later commits change the tree stage's scripts (which CI does
  not run), the probe, records and this file; on a fresh clone of 3ac01eb
  `make ci-static` passed with an empty HOME (60 reset checks) and `make -n
  ci` reads the makefiles without error.
- The top after three repair rounds after routing (`runs/rru_top_eco.rst`,
  `runs/rru_top_eco2.rst`, `runs/rru_top_eco3.rst`): routed with no router
  violation; sign-off's setup and hold pass in func and bist at every
  corner (+1.6 ps and +0.8 ps), and electrical, port skew, routing, LVS, DRC
  and gatesim pass. The third round (`make -o top-eco2 top-eco3`, one go,
  8 minutes) changed only the flavour of three buffers that clock `u_link0`
  alone, judging each corner in a session of its own as sign-off does.
- `make signoff` ran end to end on a clean clone of c78c615 (4 hours 18
  minutes of its own, beside a tree probe and CI; `runs/rru_top_clean.rst`):
  the stages before the top's second repair round came from their stamps,
  written by `make` on the same clone in the working session before; the
  second and third repair rounds, both sign-offs, both scan simulations and
  every project script ran in it. The second round started a minute earlier
  in a separate `make top-eco2` on the clone, with both runs taking the
  top's repair stages through a file lock. Its results are the ones in the
  table above; the run's exit status was 2, for the top's open sign-off
  items and the flat timing check.

What is open (each stands in `signoff/pending`):

- The top's final layout misses the clock slew limit at the three port
  registers whose first-round clock buffers the second round took out: on
  the clean clone's rebuild 230.2 ps at TT against 60 ps, and port skew
  48.8 ps at FF against 45.45 ps at one of them (`skid_data[6]` of dispatch
  stage 0); on the main build (`build/flow/rru_top/eco3`) 221 ps, with port
  skew passing at 45.05 ps. Both builds' first rounds moved the same three
  registers and their second rounds took them back, with the same cell
  names. A fourth round put clock repeaters at them (`runs/rru_top_eco4.rst`): their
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
  their own. Its first runs made two copies of the clock multiplexer, or
  overflowed global route with a second root's wire over `u_link2`, and
  needed more hold buffers. The copies come from the tree builder's cloning
  of a gater whose loads stand far apart, and stop with the scattered sinks
  on the north root; the extra hold buffers came from the ports' reference,
  chosen before the wires were estimated (fixed in the flow at ee9bd59).
  With the north root brought to the core's arrival after the tree, the
  probe routed globally with no overflow, setup +2.5 ps and hold +4.5 ps,
  911 hold buffers (2.9%), a register clock spread of 52.1 ps at FF and
  66.9 ps at SS (the top's own tree at the same thread count: 105.2 and
  133.5 ps), and every port register within 12 ps of the mean. That tree
  is the top's tree in the flow from c766ea7; it has not been routed in
  detail.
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
  sign-off does: on the clean clone's rebuild, func and bist setup -13.0 ps
  at SS (from `cli2_rsp_ready` into `u_link2`'s response port registers,
  -632.3 ps in all) and FF hold -4.2 ps (from `cli0_rsp_ready` into
  `u_link0`, -10.2 ps in all) between the levels, where sign-off passes
  with +3.3 ps and +1.9 ps; on the main build -19.8 ps and -6.1 ps (from
  `u_link3/alloc_ready` into dispatch stage 3). On the `cli*_rsp_ready`
  ports flat timing misses setup and hold at once, so a delay on the top's
  side cannot mend both; the partitions' paths from that input want to be
  shorter. In the main build's two worst paths the partition's capturing
  flip-flop sees the clock 13 ps before the mean of the top's port
  registers at SS and 74 ps after it at FF (`runs/rru_top_eco3.rst`); a
  likely cause, not measured, is that the partitions' clock branches run
  through long wires whose delay scales less between corners than the top
  tree's buffers do.
- The second repair round's stage ran whole under `make` only on the clean
  clone; in the main build it was finished by hand (above).
- In the main build, the top's stages before its repair rounds have no
  current stamps, and from ee9bd59 both levels' tree stages changed, so
  `make signoff` at HEAD rebuilds the partition from its tree stage and the
  top from its synthesis. That rebuild has started in the main build at
  the flow of ee9bd59 (the partition through its final report) and has not
  been signed off; the top's repair rounds were tuned on the old tree
  and must be judged on the new one.
