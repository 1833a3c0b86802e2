rru_top second repair round after detailed routing
==================================================

The first round's repaired layout (``build/flow/rru_top/eco/results/6_final``,
``runs/rru_top_eco.rst``) was repaired again by ``make -o top-eco top-eco2``
(``flow/eco_round2.tcl``, ``flow/eco2.mk``), 8 threads, into
``build/flow/rru_top/eco2``. Its recorded sign-off had missed setup by 8.8 ps
on 4 endpoints, hold at FF by 14.4 ps on 24 endpoints, port skew by 67 ps on
3 registers, and slew on 12 pins, all but setup made or left by the first
round's own estimates.

Repair
------

The round reads the first round's layout with the flow's extraction of it,
which the first round's final report had read as sign-off did (setup -8.8 ps,
hold -14.4 ps). A net that an edit changes keeps its old parasitics until it
is routed: estimating the changed nets on top of the extraction stopped the
resizer (``EST-0104``). So the round only makes edits whose effect the
extraction already shows, or that stay short.

- Slew. The twelve slew buffers of the first round whose own input was over
  the limit were taken out, which gives back nets that met the limit in the
  sign-off before the first round (``runs/rru_top_signoff2.rst``). Each of
  these buffers sat 129 to 211 um from its driver, where the first round had
  meant it halfway: six at the far end of nets from ``u_link1``'s scan and
  ring outputs, six at the far end of the wire buffers' nets along the top
  strip.
- Port registers. The first round had moved each of the three late port
  registers to the input net of a wire buffer far upstream and then delayed
  it with clock buffers at its pin, judged without the new wire. With that
  wire extracted, the extraction reads the arrival at each delay buffer's
  input, beside the register's pin. The round took out the first round's
  clock buffers, nearest the register first, until that arrival was within
  40 ps of the mean. Other registers nearby were no help: the dispatch
  stages' leaf nets reach 64 to 147 ps after the mean within 40 um of
  those registers.
- Setup. On each path still short, the one change among its cells that gains
  the endpoint most: the faster flavour or the next drive, as long as the
  cell's own hold slack stays at 4 ps.
- Hold. A cell ahead of the load pin nearest each path's end that has 17 ps
  of setup slack to spare: the smallest of BUFx2, HB1, HB2, HB3 and HB4 that
  brings the path to 4 ps at FF while the pin and the whole design keep
  setup. A hold cell's own input is never taken, and a rejected cell is taken
  out by hand: in a dry run, a buffer ahead of another hold cell took the
  design 1,219 ps short of setup, and ``remove_buffers`` did not give that
  back.

.. code-block:: text

   eco: before the second round
   worst slack max -8.79
   worst slack min -14.42
   eco: port register u_dispatch.g_stage[2].u_stage.out_data[110]$_DFFE_PP_/CLK: clock buffers eco_clock_08612 taken out, now on net7387, 692.7 -> 648.7 ps expected (mean 626.8)
   eco: port register u_dispatch.g_stage[3].u_stage.skid_data[80]$_DFF_P_/CLK: clock buffers eco_clock_28615, eco_clock_18614 taken out, now on net7392, 738.6 -> 655.7 ps expected (mean 626.8)
   eco: port register u_dispatch.g_stage[0].u_stage.skid_data[6]$_DFF_P_/CLK: clock buffers eco_clock_48618, eco_clock_38617 taken out, now on net7390, 731.9 -> 650.2 ps expected (mean 626.8)
   eco: after the slew buffers and port registers, which keep their old parasitics
   worst slack max -46.03
   worst slack min -39.39
   eco: place7080 BUFx5_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL for setup at u_hazard.full_if_allocated$_SDFF_PN0_/D, -8.79 -> -0.88 ps
   eco: after setup
   worst slack max 2.31
   eco: after hold
   worst slack max 2.31
   worst slack min -2.14
   u_dispatch.g_stage[3].u_stage.out_data[80]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  488.1  486.0   -2.1 (VIOLATED)
   u_link0/cli_rsp_ready (rru_link)      404.9  403.2   -1.7 (VIOLATED)
   eco: 95 cells added or resized, 208 nets to route again

The earlier port registers broke the flow's setup on one scan input
(``skid_data[80]/SI``, -46 ps at 909 ps, a path that only the flow's SDC times
at the functional period) and hold on the registers that they launch into
(-39 ps). Eleven cells changed for setup, and 84 hold cells went in (72
BUFx2, one HB1, eight HB2, three HB4). Two hold misses stay in the flow's
reading: ``out_data[80]`` of stage 3, where a larger cell broke setup at every
pin of the path, and ``u_link0/cli_rsp_ready`` as before. The 95 cells were
legalised at most 2.8 um from where they were put.

Detailed routing
----------------

The first run of the round stopped 36 minutes into the detailed route, in its
third pass, on a pin next to the new cells on a net that the round had not
changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatch.g_stage\[0\].u_stage.skid_data\[45\]$_DFF_P_/SE does not have access point

The script now also routes the signal nets of the cells that abut a new or
resized cell in its row (268 nets), and drops the wires of a net named in
such an error and routes again, at most three times.

Run again with both, the detailed route ended after its 64 passes (2 h 15
min on 8 threads, peak 20.3 GB) with 161 violations, all on two nets, ``net8479`` and ``net8473``: 147 shorts, most
on M6 over ``u_link0`` (with its obstructions and with VDD and VSS), ten cut
spacing and four cut shorts. Both nets run from wire buffers under
``u_link1`` to ``u_link0``'s scan inputs on its west edge (``scan_in[3]`` and
``scan_in[6]``, about 330 um away); they were two of the nets that the
round had given back by taking out a slew buffer. Before the first round,
the router had taken them round ``u_link0`` along the bottom strip; routed
again whole, they crossed it. The first round had split each one in the
channel east of ``u_link0``, and that layout routed clean.

``flow/eco_reroute.tcl`` now runs after the round in the same stage and
takes the nets of the round's last violations. The two nets are split
again by BUFx6f cells where the first round's slew buffers sat and once more
halfway along the bottom strip (``flow/eco2/rru_top.tcl``), so that no
buffer's input wire is longer than about 90 um; any other net would get new
guides and be routed again.

.. code-block:: text

   eco: net net8473 split by eco_split_08777 (BUFx6f_ASAP7_75t_L) at 182.3 34.2
   eco: net net8473 split by eco_split_18778 (BUFx6f_ASAP7_75t_L) at 244.0 4.2
   eco: net net8479 split by eco_split_28779 (BUFx6f_ASAP7_75t_L) at 182.3 33.9
   eco: net net8479 split by eco_split_38780 (BUFx6f_ASAP7_75t_L) at 244.0 4.5
   eco: eco_split_08777 legalised 0.2 um from where it was put

The detailed route reran its first two passes over the whole top again
(18 and 21 minutes on 8 threads) and went from 224 violations after its
first pass to 159, 159, 2 and 0 after its fifth, in 47 minutes, peak 19.0
GB.

This step was written while the round ran, and the round had been started
with the stage's earlier recipe. The step was then run by hand with the
stage's own command, followed by the stage's final report and GDS, and the
stage's stamp was written for the committed inputs of 28aa0c0 and after
(scripts, data file and recipe). A first try of the step gave both nets new
guides only (10 guides each, on M1 to M3) and was stopped in its first pass
in favour of the split.

The flow's final report of the layout reads setup -1.5 ps at the slow
corner and hold +0.8 ps at the fast one (+9.6 ps at the slow one).

Sign-off timing before the violation-net step
---------------------------------------------

While the step ran, ``signoff run signoff/rru_top.toml --only
slack,clocks,electrical -D layout=<copy of the round's 6_final>`` read the
round's layout before the split: setup -1.7 ps on one endpoint, hold at FF
-1.1 ps on ``u_link0/cli_rsp_ready``, electrical passing, and port skew
passing, with the clock slew limit (60 ps at TT) broken at the three port
registers (221 ps at ``skid_data[80]``): with the first round's clock
buffers out, they hang at the end of the tree's long leaf nets behind the
wire buffers. A clock buffer at each register sharpens the slew but makes
it late again (each BUFx4 there added 56 ps in the round's reading), so at
those three registers the repair can meet one of the two limits and not
both; the tree's clock net repair on those leaf nets is the cause.

The shift and capture hold misses at FF were compared endpoint for endpoint
with SS and TT in sign-off's timing tables (``sta.tsv`` of each corner): the
same 524 partition inputs at every corner, which makes the FF rows of the
pending list ``tool:`` rows like those of SS and TT. The same comparison on
the recorded run below gives the same result.

Sign-off of the layout after the second round
---------------------------------------------

``signoff run signoff/rru_top.toml -j 12 --record`` on the layout
(default ``layout``, ``build/flow/rru_top/eco2/results/6_final``), with the
pending list as it stood when the run started (the figures in its slack
rows and the wording of its rtl row were brought to this run afterwards),
with the top's scan simulation and the project's checks beside it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   25 of 25 items passed, 206 s
   OPEN  slack        62 of 72 items passed, 209 s
   PASS  corners      17 of 17 items passed, 210 s
   PASS  crossings    11 of 11 items passed, 476 s
   PASS  power        4 of 4 items passed, 716 s
   PASS  macros       11 of 11 items passed, 726 s
   PASS  lvs          7 of 7 items passed, 799 s
   PASS  coverage     3 of 3 items passed, 967 s
   PASS  exceptions   3 of 3 items passed, 1074 s
   OPEN  clocks       22 of 26 items passed, 1074 s
   PASS  constrained  33 of 33 items passed, 1076 s
   PASS  sdc          39 of 39 items passed, 1088 s
   PASS  bench        13 of 13 items passed, 1268 s
   OPEN  ir           0 of 2 items passed, 1268 s
   PASS  gatesim      18 of 18 items passed, 1422 s
   PASS  routing      6 of 6 items passed, 1561 s
   OPEN  equiv        5 of 6 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2517 s
   OPEN  rtl          4 of 6 items passed, 2719 s
   PASS  mutants      2 of 2 items passed, 3186 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   SIGNOFF OPEN rru_top (not signed off): 24 passed; open: equiv, rtl, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Nothing fails outside the pending list. Against the first round's recorded
run: setup -1.5 ps on one endpoint (was -8.8 ps on four), hold at FF -0.8
ps on ``u_link0/cli_rsp_ready`` alone (was -14.4 ps on 24), electrical
passes (12 pins over the slew limit before), routing, LVS and DRC (on the
deck's sampled windows) pass, port skew passes (112 ps before), and the
clock slew at TT is 221 ps on the three port registers (passing before).
Shift and capture hold at every corner miss on the same 524 partition
inputs, endpoint for endpoint. IR, equiv and rtl read as before. Mutants
caught 28 of 30 and 20 of 20, as before. The run wrote its 16 figures to
``runs/signoff.csv`` (setup -1.5 ps, power 315.67 mW, wire 296,725 um, cell
area 3,238.9 um2).

Open after this round
---------------------

- ``u_link0/done_slot[2]`` into the hazard unit's full flag, -1.5 ps: the
  round read +2.3 ps before routing, judged with the changed nets' old
  parasitics.
- ``u_link0/cli_rsp_ready`` hold at FF, -0.8 ps: a hold cell at the pin took
  setup to -6.3 ps in the round's reading.
- Clock slew at the three port registers. The two limits at those
  registers want a tree without the clock net repair's wire buffers on the
  dispatch stages' leaf nets.
- The first run of the round stopped on ``DRT-1231``, and the violation-net
  step was written, and run by hand with the stage's command, while the
  round ran. ``make top-eco2`` has not run the whole stage in one go.


Project checks on the final layouts
-----------------------------------

``make project-checks CHECK_STAGE=eco`` (the partition's repaired layout and
this one) and ``make scan-sim-top``, partly beside the sign-off run above.
Flat timing took sign-off's extraction of both levels, whose reports list
the same databases:

.. code-block:: text

   60 passed, 0 failed                      (reset simulation)
   pass  rru_top: SLVT 1431 of 19631 cells, 7.3% (limit 25%)
   pass  rru_top: hold buffers 1172 (...), 113.6 um2, 3.51% of cell area (limit under 8%)
   pass  VDD at 1.25 x workload: 2.780% summed over both levels (17.51 mV), limit 3.0%
   pass  VSS at 1.25 x workload: 2.810% summed over both levels (17.70 mV), limit 3.0%
   pass  VDD in staggered shift: 1.620% summed over both levels (worst phase u_link0), limit 3.0%
   pass  VSS in staggered shift: 1.670% summed over both levels (worst phase u_link0), limit 3.0%
   FAIL  func SS setup: flat worst -19.8 ps, total negative -1776.2 ps over 62732 endpoints
   info  func SS setup top-internal 7.5 ps (top) against the top's own sign-off -1.5 ps
   FAIL  func FF hold: flat worst -8.3 ps, total negative -44.6 ps over 62376 endpoints
   info  func FF hold top-internal 3.9 ps (top) against the top's own sign-off -0.8 ps
   pass  shift FF hold: flat worst 0.1 ps, total negative 0.0 ps over 62782 endpoints
   pass  rru_top: utilization 40.7% (cells 1958 um2) within 40% to 65%
   22 passed, 0 failed                      (scan shift through all five levels)

Flat timing between the levels improved from -24.3 ps of setup and -16.8
ps of hold after the first round, and still fails; bist reads as func.
