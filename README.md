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
sign-off passes (`SIGNOFF PASS rru_link: 28 passed`, commit 52647b1) on its
routed layout after the post-route repair, which added five hold and three
slew buffers (`runs/rru_link_eco.rst`). The top is routed with no router
violation and has a GDS with the partitions merged in, but its sign-off on
that layout fails on slack, slew, DRC, LVS, IR, port skew, equivalence, RTL
match and gate-level simulation (`runs/rru_top_signoff.rst`), and its
post-route repair stopped in detailed routing (see [Status](#status)).
Every open item is in `signoff/pending`.

## Targets and results

Figures from the flow are estimates, because the register-file macro has only
a typical view, which the constraints derate by 10%. Sign-off figures on the
partition come from `signoff run signoff/rru_link.toml --record` on its
repaired layout (`build/flow/rru_link/eco`, `make link-eco` at 52647b1 on the
routed layout of the flow of b26a908).

| Target | Limit | rru_link | rru_top | Run |
| --- | --- | --- | --- | --- |
| Testbench on RTL | 9 runs pass | pass | pass | sign-off `bench`: partition in the recorded run, top in `make ci` on 1e736ea |
| Link throughput (`bench_link_gbps`) | at least 140.0 | 140.8 | 140.8 | workload run, same |
| Mutants caught (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | partition: the recorded run; top: `make ci` on a clean clone of 1e736ea; survivors in `doc/verification.rst` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | same runs; coverage is part of `make ci` |
| Synthesized cells | 50,000 and 32,000 ceilings | 29,669 | 14,914 own | sign-off `size`; `runs/synthesis.rst` |
| Setup slack, slow corner (sign-off) | 0 | +6.5 ps | -138 ps (six scan inputs in func) | partition: the recorded run; top: sign-off of its routed layout before repair (third run of 1e736ea, partition of 52647b1), `runs/rru_top_signoff.rst` |
| Hold slack, fast corner (sign-off) | 0 | +0.15 ps, every mode | -9.3 ps in func; -310 ps in shift and capture (partition inputs) | same |
| Slew at every pin (sign-off) | 0.32 ns | pass | 15 pins up to 0.398 ns; 6 lockup latches over their load | same |
| Router violations, global route overflow | 0 | 0, 0 | 0 after 28 passes, 0 | `runs/runs.rst` |
| DRC, LVS (sign-off) | clean | pass, pass | DRC: 38,223 V6 spacing markers in the top's grid via stacks, 408 M5 bends; LVS: 8 shorts | same |
| Gate-level bench, equivalence, crossings (sign-off) | pass | pass, pass, pass | fail (tag file assertion before reset), fail (partition scan pins), pass once the scan hops were listed (`--only crossings`) | same |
| Static IR at 1.0 x (sign-off) | 0.5% and 1.9% | pass (72.75 mW) | 3.78% VDD, 3.99% VSS, inside `u_link0` | partition: the recorded run; top: as above |
| Static IR at 1.25 x and in shift, summed (own script) | 3% | | 2.78% and 1.62% (VDD), 2.81% and 1.67% (VSS); disagrees with sign-off, see Status | `make check-ir`, same stages |
| Hold buffers | under 8% of cell area | 3.49% (2,279) | 8.43% (3,907) | `scripts/checks/vt_hold.py` on the partition's repaired and the top's routed layout |
| SLVT cells | at most 25% | 5.1% | 6.1% | same |
| Partition outline, utilization | 2:1 at 52% | 174.96 x 87.48 um, 48.0% of the core on the final layout | 41.1% of the top's region | sign-off `placement`; `scripts/check_floorplan.py` on the final layouts |
| Channels between partitions | at most 10 um | | 8.208 um | `runs/rru_top_place.rst` |
| Scan shift, 16 chains | every chain | 16 of 16 on the repaired partition | 16 of 16 through all five levels, on the routed top | `make scan-sim-link`, `make scan-sim-top` (22 passed) |
| Flat timing across the hierarchy (own script) | 0 | | func SS setup -198.9 ps, hold -9.4 ps at FF | `make check-flat-timing`, same stages |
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
| `make project-checks` | the project's own layout scripts on the latest stage of both levels; `CHECK_STAGE=eco` with `CHECK_STAGE_RRU_TOP=6_final` in the environment takes the repaired partition and the routed top, as in this revision's runs |
| `make flow-final-pictures` | the layout pictures of both final layouts (`FINAL_TOP_ODB` picks the top's database) |

Every flow stage reruns only when the content of its inputs changes, and every
OpenROAD step runs on 8 threads (`FLOW_CORES`), so that a rerun repeats.

## RTL freeze

The RTL is frozen at commit b687ff1, the last change under `rtl/`. From here
an RTL change needs a reason from a report, a review or a failing test, named
in its commit message. The first candidate is listed in `doc/verification.rst`
(Known weaknesses): the port-use assertions fire in the top's gate-level runs
before the first reset reaches the partitions.

## Status

What is closed:

- Specification, interface, design review and verification guide (`doc/`),
  and the two Murphi models (`make model`).
- RTL of both levels at full size, with `ATOMIC_SLOTS` at 64
  (`runs/synthesis.rst`), frozen as above.
- The testbench passes on the RTL at both levels, with coverage and mutants
  above their bars, and on the partition's synthesized and final netlists.
- The partition: placed, clock tree, routed with no overflow and no router
  violation, repaired after routing by threshold-voltage swaps and a cell ECO
  (`runs/rru_link_eco.rst`), GDS, and LEF and Liberty views at three corners,
  each from a session of its own. **Its sign-off passes** (28 checks, setup
  +6.5 ps, hold +0.15 ps). Its 16 scan chains shift on the final netlist.
- The top's clock balance and chain order by clock arrival
  (`runs/rru_top_cts.rst`), and its wider region, which routes globally with
  no overflow and in detail with no router violation (`runs/rru_top_route.rst`).

What is open (each stands in `signoff/pending` where a check fails):

- The top's sign-off ran on its routed layout before repair
  (`build/flow/rru_top/results/6_final`, not recorded in `runs/signoff.csv`;
  `runs/rru_top_signoff.rst`). Its failures and their causes:
  - LVS: 8 shorts, where the top's buses cross the partitions' own M6 wires
    along their north edge, which the partition's LEF left out.
    `flow/abstract_lef.py` now keeps them; the top must be routed again on
    that LEF.
  - Slack: in shift and capture, up to 435 ps of hold on every partition
    input from the top's ports, because `scan_clk_l0` to `scan_clk_l3` clock
    no register of the top, so those budgets count from the ideal clock edge
    while the partitions' clock comes 400 ps later; the flow's SDC has no
    such budget, so no repair saw it. In func, 138 ps of setup on six scan
    inputs, which carry both the fabric's 455 ps budget and the shift paths'
    hold buffers, and up to 9.3 ps of hold on 60 endpoints.
  - Slew and load: nets driven by the partitions' outputs across the top's
    region (up to 0.398 ns) and six scan lockup latches' long hops.
  - IR: 3.78% (VDD) and 3.99% (VSS) inside `u_link0`, against 1.9%, in the
    top's M7 straps onto the partitions' pins. The project's own IR script
    reads the top at 1.82% at 1.0 x and passes the summed 3% limit; the two
    disagree on the partition's power (47.2 mW at 1.25 x in the script,
    72.75 mW at 1.0 x in sign-off), which is not explained yet, so the
    script's pass is not taken as closure.
  - Port skew (122 ps against 45 ps on the dispatch stage's port registers),
    equivalence (the partitions' scan_in pins, which the scan entry does not
    name), crossings (the scan hops into ring-clock chains, now listed in
    `signoff/rru_top.toml`, after which that check alone passes), and gate-level simulation (below).
  - DRC: the top's grid connects M2 to M7 and, over the SRAMs, M4 to M7
    with no `-cut_pitch` (`flow/rru_top/pdn.tcl`), which gives 38,223 V6
    spacing markers; 408 M5 bends in the top's region.
  - Hold buffers 8.43% of the top's cell area, over 8%.
- The top's post-route repair (`make top-eco`) swapped cells to -7.6 ps of
  setup and -7.7 ps of hold in its own reading, but its detailed route
  stopped on a pin without access point (DRT-1231); the retry that the
  repair script now makes has not run (`runs/rru_top_route.rst`).
- The top was placed and repaired on the partition's views of its first
  repair and is timed on those of its second; `make` rebuilds it on the
  current views.
- Flat timing across the hierarchy (`make check-flat-timing` with
  `CHECK_STAGE_RRU_TOP=6_final`) fails: -198.9 ps of setup at SS in func and
  -9.4 ps of hold at FF.
- The top's gate-level runs with the partitions as RTL fire the tag file's
  port-use assertion before the first reset (`doc/verification.rst`); the fix
  is an RTL change in the partition, after freeze, and needs its sign-off again.
- `make signoff` has not run end to end from a clean checkout.
