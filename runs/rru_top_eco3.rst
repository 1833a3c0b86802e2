rru_top third repair round: flavour changes on u_link0's clock chain
=====================================================================

The second round's layout (``build/flow/rru_top/eco2/results/6_final``,
``runs/rru_top_eco2.rst``) was repaired again by ``make -o top-eco2
top-eco3`` (``flow/eco_round3.tcl``, ``flow/eco3.mk``, commit 6828828), 8
threads, into ``build/flow/rru_top/eco3``. The stage ran in one go, in 8
minutes. Its recorded sign-off had missed setup by 1.5 ps on one endpoint and
hold at FF by 0.8 ps on one endpoint.

Diagnosis
---------

Both misses sit between the top and ``u_link0``, in opposite directions. Read
with sign-off's own inputs (its database, its extraction and the SDC in mode
func, one corner a session; an analysis script then outside the repository,
whose loader is now ``scripts/analysis/signoff_session.tcl``):

.. code-block:: text

   setup SS  u_link0 (launch, clock 478.8 ps) -> u_link0/done_slot[2] -> ... -> u_hazard.full_if_allocated/D   -1.48 ps
   hold  FF  cli0_rsp_ready (input delay at 346.7 ps) -> hold7645 (HB4) -> input129 -> u_link0/cli_rsp_ready  -0.84 ps
             (u_link0/clk at 294.3 ps, the view's hold 102.3 ps)
   setup SS  the same input into u_link0/cli_rsp_ready                                                          +20.19 ps

The setup path is launched by the partition, the hold path captured by it:
both gain when ``u_link0``'s clock arrives earlier. The top drives
``u_link0/clk`` through four balance buffers (BUFx4, LVT) and four wire
buffers that clock nothing else. Changing a balance buffer to the SLVT
flavour of the same cell keeps its footprint and pins, so the routed wires
and the extraction stand and only the GDS changes. Tried one after another
in that analysis, nearest the pin first:

.. code-block:: text

   change                          setup SS worst   hold FF cli_rsp_ready   setup SS cli_rsp_ready
   none                            -1.48            -0.84                   +20.19
   clock_balance_17400  L -> SL    +1.63            +1.61                   +13.67
   clock_balance_67405  L -> SL    +1.63            +2.51                   +10.33
   clock_balance_117410 L -> SL    +1.63            +3.59                    +6.81
   clock_balance_157414 L -> SL    +1.63            +7.30                    -1.62

After the first change the worst setup is another partition's path into the
same flag (+1.63 ps). In modes bist, shift and capture and at TT the same
analysis read no new miss; the shift and capture misses are the 524
partition inputs of the pending list's ``tool:`` rows, each 4 to 11 ps
better.

The round
---------

``flow/eco_round3.tcl`` finds each partition clock pin's chain of buffers that
drive that pin alone, the paths short of the targets (setup 1 ps, hold 4 ps)
that start or end at a partition, and the way each wants that partition's
clock. For each chain it tries the flavour changes one at a time, nearest
the pin first, and keeps the fewest that bring every miss to its target, or
the number that gains the worst miss most, provided that no corner's worst
setup or hold ends below its target or below its value before.

Its first trial run judged both corners in one session, as the first two
rounds did, and read the hold miss at ``u_link0/cli_rsp_ready`` as -4.05 ps
(sign-off: -0.84 ps); the mode alone (func, with the test controls held)
did not change that. The port budgets' reference register
(``at_mean_arrival``) is chosen over all loaded corners, so with two corners
it is another register than in sign-off's FF session. That run would have
changed all four buffers, which sign-off's inputs read as -1.62 ps of setup
at ``cli_rsp_ready``. It was stopped before its final report. The round
now measures each corner in a session of its own (``CORNERS=slow`` and
``CORNERS=fast``, ``ECO3_PHASE=measure``, tables ``eco3_slow.tsv`` and
``eco3_fast.tsv``) and decides and edits in a third session
(``ECO3_PHASE=apply``). Its reading then equals sign-off's:

.. code-block:: text

   eco: slow: 1 misses, worst setup and hold -1.4798162754359252 10.30270317623533
   eco: fast: 6 misses, worst setup and hold 152.60315294666637 -0.8409106777868224
   eco: u_link0 clk wants earlier, misses -4.84 ps past target
   eco: u_link0 clk step 1 (clock_balance_17400 to BUFx4_ASAP7_75t_SL): misses -2.39 ps past target, worst setup slow 1.63, fast 152.60 and hold slow 10.30, fast 0.84, allowed
   eco: u_link0 clk step 2 (clock_balance_67405 to BUFx4_ASAP7_75t_SL): misses -1.49 ps past target, worst setup slow 1.63, fast 152.60 and hold slow 10.30, fast 0.84, allowed
   eco: u_link0 clk step 3 (clock_balance_117410 to BUFx4_ASAP7_75t_SL): misses -0.41 ps past target, worst setup slow 1.63, fast 152.60 and hold slow 10.30, fast 0.84, allowed
   eco: u_link0 clk step 4 (clock_balance_157414 to BUFx4_ASAP7_75t_SL): misses 0.63 ps past target, worst setup slow -1.62, fast 152.60 and hold slow 10.30, fast 0.84, not allowed
   eco: u_link0 clk: 3 changes
   eco: u_link3 clk wants later, misses -3.16 ps past target
   eco: u_link3 clk step 1 (clock_balance_47403 to BUFx4_ASAP7_75t_R): misses 0.37 ps past target, worst setup slow -10.85, fast 148.33 and hold slow 10.30, fast -0.84, not allowed
   eco: u_link3 clk: 0 changes
   eco: 3 flavour changes

The five "misses" of ``u_link3`` and the SRAM are hold paths between 0.84
and 3.93 ps, under the 4 ps target but passing; making ``u_link3``'s clock
later broke setup, so nothing changed there. The flow's final report of the
result reads setup +1.3 ps at the slow corner and hold +0.8 ps at the fast
one (its own SDC, all clocks, both corners in one session).

Sign-off of the layout after the third round
--------------------------------------------

A first ``signoff run signoff/rru_top.toml -j 12 --record`` was stopped 10
minutes in, once its slack check had failed only on the pending list's four
setup and hold rows for func and bist, under which nothing failed any more.
Those rows were taken out (2c9cb57) and the run started again with ``-j 7``
beside the fourth round (``runs/rru_top_eco4.rst``), on the default layout
``build/flow/rru_top/eco3/results/6_final``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  crossings    11 of 11 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 456 s
   PASS  electrical   25 of 25 items passed, 457 s
   OPEN  slack        66 of 72 items passed, 462 s
   PASS  corners      17 of 17 items passed, 462 s
   PASS  power        4 of 4 items passed, 672 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  macros       11 of 11 items passed, 1003 s
   PASS  bench        13 of 13 items passed, 1034 s
   OPEN  clocks       22 of 26 items passed, 1382 s
   PASS  exceptions   3 of 3 items passed, 1382 s
   PASS  constrained  33 of 33 items passed, 1382 s
   PASS  sdc          39 of 39 items passed, 1388 s
   OPEN  ir           0 of 2 items passed, 1889 s
   PASS  routing      6 of 6 items passed, 2044 s
   PASS  gatesim      18 of 18 items passed, 2193 s
   PASS  coverage     3 of 3 items passed, 2227 s
   OPEN  equiv        5 of 6 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 4110 s
   OPEN  rtl          4 of 6 items passed, 4112 s
   PASS  mutants      2 of 2 items passed, 4592 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

   SIGNOFF OPEN rru_top (not signed off): 24 passed; open: equiv, rtl, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold now pass in func and bist at every corner:

.. code-block:: text

   setup/func/SS  pass 0.001629 ns, u_link3/done_slot[4] to u_hazard.full_if_allocated$_SDFF_PN0_/D
   hold/func/FF   pass 0.000836 ns, u_link3/alloc_ready to u_dispatch.g_stage[3].u_stage.out_data[120]$_DFFE_PP_/D
   hold/func/TT   pass 0.008461 ns
   hold/func/SS   pass 0.010303 ns

The slack check's six open items are the shift and capture hold rows of
the 524 partition inputs (``tool:``), now at -413.4 ps at SS (-428.9 ps
after the second round). The clock slew at TT on the three port registers
reads as after the second round (221.31 ps, 3 of 4,367 pins), and port
skew passes at every corner (45.05 ps at FF on
``u_dispatch.g_stage[0].u_stage.skid_data[6]``, against 45.45 ps). IR, equiv
and rtl read as before. The rtl check's register item names
``u_regs.g_sync[22].u_sync.first_stage``, whose D in the layout netlist is
the binary count's top bit that synthesis kept for the Gray count's too (see
the verification guide, Known weaknesses). The run wrote its 16 figures to
``runs/signoff.csv`` (setup +1.6 ps, hold in the shift row -413.4 ps, power
315.67 mW, wire 296,725 um).

Project checks on the final layouts
-----------------------------------

``make reset-sim check-vt-hold check-ir check-final-floorplan`` beside the
sign-off run, then ``make check-flat-timing`` (with sign-off's extraction of
both levels, whose reports list the same databases) and ``make
scan-sim-top``:

.. code-block:: text

   60 passed, 0 failed                      (reset simulation)
   pass  rru_top: SLVT 1434 of 19631 cells, 7.3% (limit 25%)
   pass  rru_top: hold buffers 1172 (...), 113.6 um2, 3.51% of cell area (limit under 8%)
   pass  VDD at 1.25 x workload: 2.780% summed over both levels (17.51 mV), limit 3.0%
   pass  VSS at 1.25 x workload: 2.810% summed over both levels (17.70 mV), limit 3.0%
   pass  VDD in staggered shift: 1.620% summed over both levels (worst phase u_link0), limit 3.0%
   pass  VSS in staggered shift: 1.670% summed over both levels (worst phase u_link0), limit 3.0%
   pass  rru_top: utilization 40.7% (cells 1958 um2) within 40% to 65%
   FAIL  func SS setup: flat worst -19.8 ps, total negative -2329.5 ps over 62732 endpoints
   info  func SS setup top-internal 7.5 ps (top) against the top's own sign-off 1.6 ps
   FAIL  func FF hold: flat worst -6.1 ps, total negative -28.8 ps over 62376 endpoints
   info  func FF hold top-internal 3.9 ps (top) against the top's own sign-off 0.8 ps
   pass  shift FF hold: flat worst 0.1 ps, total negative 0.0 ps over 62782 endpoints
   22 passed, 0 failed                      (scan shift through all five levels)

Flat timing between the levels: the hold miss fell from -8.3 ps to -6.1 ps
(the worst is now ``u_link3/alloc_ready`` into dispatch stage 3, at +0.8 ps
in sign-off; ``cli0_rsp_ready`` into ``u_link0`` reads -4.1 ps) and the
path from ``u_link0/done_slot[2]`` into the hazard unit went from -8.7 ps to
+7.4 ps. The worst setup miss is unchanged (-19.8 ps, ``cli1_rsp_ready``
into ``u_link1``), and the total grew from -1,776.2 ps to -2,329.5 ps, as
the paths from ``cli0_rsp_ready`` into ``u_link0`` lost what the earlier
clock gave the hold side. Bist reads as func.

Open after this round
---------------------

- Clock slew at the three port registers (sign-off ``clocks``): a tree
  built with those registers on leaves of their own (a new top build from
  CTS); the fourth round's repeaters did not serve
  (``runs/rru_top_eco4.rst``).
- Flat timing between the levels, above; the two-level sign-off passes.
- IR (limit row), and the ``tool:`` rows for equiv and rtl on the scan_in
  pins and for shift and capture hold on the partition inputs; rtl's
  register item on the synchroniser of the Gray count's top bit.

In the two worst crossing paths of the flat reports, the capturing
flip-flop inside the partition sees the clock at 613.3 ps at SS
(``u_link1/u_cli_rsp_port.out_data[9]``) and 443.8 ps at FF
(``u_link0/u_release.ready_seen``), where sign-off's mean of the top's port
registers is 626.7 ps and 370.3 ps: 13 ps before it at SS and 74 ps after
it at FF. Budgets that fit one corner then miss at the other. A likely
cause, not measured, is that the partitions' clock branches run through the
long wires of the wire buffers (``clock_balance_157414``, with the wire
behind it, took 61.8 ps at FF in the second round's flat report), whose delay scales less between corners than the top tree's buffers
do.
