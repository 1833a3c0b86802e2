Partition at the die goal
=========================

The partition was built twice from its synthesis at the outline of the
locked die goal: 303 rows of 0.27 um with 1.08 um margins, a 167.94 x
83.97 um die (14,102 um2 against 14,150 um2), with its clock pin at the middle
of the north edge and the RTL after the review of the first full pass (the
Gray counter without its binary copy). Every stage ran in the main build with
``make link-abstract`` on 8 threads. The first build ran on the flow of
0bc3f1f to af4e800, which did not change the partition's stages; its stages
after placement were taken from their stamps when placement, run again for a
change to the stitch script that only the top's path uses, gave the same
database. The second build ran on the flow of 206bfa7.

First build
-----------

.. code-block:: text

   rru_link at 3_place    slow setup wns  72.7 ps  fast hold wns -11.2 ps  utilization 49.2%
   rru_link at 4_cts      slow setup wns  41.3 ps  fast hold wns   5.8 ps  1709 hold buffers
   rru_link at 5_1_grt    slow setup wns  20.6 ps  fast hold wns   6.0 ps  1929 hold buffers
   [INFO DRT-0199]   Number of violations = 3.   (stubborn tiles; 0 in the final report)
   rru_link at 6_final    slow setup wns   9.0 ps  fast hold wns   0.4 ps

Global route ran its extra iterations and ended with no overflow, so the
density of 52% left the macro channel and the buses through the eight
macros routable. The floorplan check holds the final layout's utilization
to 51% to 53% (``--final``): this layout reads 51.8% (4,776 um2 of cells).
The same check on the clean clone's final layout of c78c615, at the old
outline, fails as it must:

.. code-block:: text

   FAIL  rru_link: utilization 48.0% (cells 4825 um2) within 51.0% to 53.0%

Clock insertion
---------------

``make clock-insertion`` reads the mean arrival at the partition's 6,098
register clock pins from an ideal edge on its clock pin, each corner in a
session of its own.

.. list-table::
   :header-rows: 1

   * - Layout
     - SS mean
     - FF mean
     - FF / SS
   * - clean clone of c78c615, west pin, final with extraction
     - 263.3 ps
     - 161.0 ps
     - 0.61
   * - this build, north pin, after the tree (placement estimate)
     - 273.0 ps
     - 172.2 ps
     - 0.63

The two rows come from different stages and parasitics, so they compare
only roughly, but the pin's move did not shorten the partition's own
insertion: its tree still starts at a root near the middle of the
registers, which the north pin reaches over about 50 um of wire. What the
move changes is the top's route to each pin.

Repair after routing
--------------------

The repair stage (``flow/eco.tcl``) read the routed layout with its
extraction and the test modes' ring input check:

.. code-block:: text

   eco: before repair
   worst slack max 9.00
   worst slack min -7.36
   _41888_/C                             320.00  346.82  -26.82 (VIOLATED)
   eco: 0 cells swapped faster for setup, 14 slower for hold, 1 faster for slew
   eco: slew buffer eco_slew_67446 for 33 loads of place4711/Y, worst setup 9.00 ps
   eco: 7 cells added or resized, 14 nets to route again
   [ERROR DRT-1231] Pin u_alloc_port.entry_data\[2\]\[132\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_response.framed_data\[34\]$_DFF_P_/SE does not have access point
   eco: pin ... has no access point, routing _01503_ again
   [INFO DRT-0199]   Number of violations = 225.   (64th iteration)
   worst slack max 9.00
   worst slack min 2.14

The repair met timing (setup +9.0 ps, hold +2.1 ps) but its detailed route
did not: the router stopped on two pins far from every new cell (DRT-1231),
the stage's retry dropped those nets' wires and routed again, and the router
then ran its 64 iterations down to 225 violations, 219 of them metal spacing
between the gated clock nets of the tag file and the rails on M1 and M2. The
stage's retry had not run on a design before. The stage did not fail on
them, which is a fault of the stage: a repair that leaves router violations
must stop.

The hold misses that the repair needs cells for are the six ring inputs
that the test modes budget on the scan clock; the flow's constraints time
them on the ring clock alone, so no repair before routing sees them. Moving
that check into the flow's constraints would let the tree's and the global
route's repairs fix them, and leave the stage only the threshold-voltage
swaps, which route nothing.

The first build's sign-off
--------------------------

The partition's sign-off on the first build's routed layout before its
repair (``-D layout=build/flow/rru_link/results/6_final``) ended in
``SIGNOFF FAIL rru_link (not signed off): 24 passed; failed: slack, clocks,
electrical, exceptions, record``:

.. code-block:: text

   fail slew/func/TT: 14 pins over; worst _41888_/C 0.3292 ns (at most 0.32)
   fail hold/shift/FF: -0.006972 ns (at least 0), ring_in_data[4] to u_regs.u_node.capture_data[4]$_DFF_P_/D
   fail slew/func/TT: 83.386 ps (at most 60), u_tags.g_group[2].g_entry[5].slot[3]$_DFFE_PP_/CLK; 26 of 6238 pins over

The clock pins over the limit hung on a tag file group's buffer with 23
loads, 47 um from the furthest. The ``exceptions`` item came from an edit to
the partition's constraints while the run was reading them: the modes read
two versions, and the item counted their reset and crossing bounds twice. The
same check on the c78c615 layout with the edited constraints passed with 15
exceptions. DRC, LVS, routing, IR, gate-level simulation, bench, coverage and
mutants passed, and ``goals`` passed with the die at 14,102 um2.

Second build
------------

Three changes went into the second build, each at the cause found above:

- The flow's constraints carry the test modes' hold budget of the ring
  inputs, so that the repairs after the tree and after global route fix
  them (46d8c4d).
- The partition's electrical repairs keep a 15% slew margin (46d8c4d).
- The partition's tree holds its sink clusters to 25 um across
  (206bfa7).

.. code-block:: text

   rru_link at 4_cts      slow setup wns  52.5 ps  fast hold wns   5.8 ps  1773 hold buffers
   rru_link at 5_1_grt    slow setup wns  15.1 ps  fast hold wns   6.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   rru_link at 6_final    slow setup wns  12.3 ps  fast hold wns   0.2 ps
   eco: before repair     worst slack max 12.29  worst slack min 0.24
   eco: 0 cells swapped faster for setup, 4 slower for hold, 0 faster for slew
   eco: no cell ECO needed
   eco: after repair      worst slack max 12.29  worst slack min 2.05

The repair needed no cell and routed nothing. The final layout's
utilization is 51.6% (4,747 um2 of cells). Its register clock arrival reads
251.1 ps at SS and 150.6 ps at FF (0.60), with extraction.

.. image:: rru_link_outline.png
   :alt: rru_link at its die goal, routed and repaired (second build)

Third build
-----------

The second build's sign-off missed the clock slew limit at the flip-flops of
tag file group 2 (below). Its cause was the place of three leaf buffers,
which the tree builder had left beside the group's clock gate. The third
build (01151bd) moves each leaf buffer whose estimated worst sink slew is
over 45 ps and which stands over 8 um from the centre of its sinks to that
centre, between the tree and its repair (``flow/clock_leaves.tcl``). With
placement parasitics after the tree, the estimate read 73.5 and 56.0 ps on
the two nets whose routed slew had been 77.4 and 60.1 ps at SS, so it tracks
the routed figure within about 4 ps. Of the 433 leaf nets, three qualified:

.. code-block:: text

   clock_leaves: moved clkbuf_4_2__f_u_tags.g_group\[2\].group_clk  41.3 um from 75.33 47.79, estimated slew 52.2 ps
   clock_leaves: moved clkbuf_4_15__f_u_tags.g_group\[2\].group_clk 43.6 um from 77.87 43.74, estimated slew 73.5 ps
   clock_leaves: moved clkbuf_4_14__f_u_tags.g_group\[2\].group_clk 36.2 um from 78.19 45.09, estimated slew 56.0 ps
   clock_leaves: clknet_4_2__leaf_u_tags.g_group\[2\].group_clk after the moves: estimated worst load slew 19.0 ps
   clock_leaves: clknet_4_15__leaf_u_tags.g_group\[2\].group_clk after the moves: estimated worst load slew 27.1 ps
   clock_leaves: clknet_4_14__leaf_u_tags.g_group\[2\].group_clk after the moves: estimated worst load slew 39.0 ps
   clock_leaves: clknet_3_7_0_u_tags.g_group\[2\].group_clk after the moves: estimated worst load slew 28.7 ps

The rest of the partition's stages ran again from the tree on the same
placement (``make link-abstract``, 8 threads):

.. code-block:: text

   rru_link at 4_cts      slow setup wns  52.6 ps  fast hold wns   5.8 ps  1765 hold buffers
   rru_link at 5_1_grt    slow setup wns  15.8 ps  fast hold wns   5.7 ps  1992 hold buffers
   [INFO DRT-0199]   Number of violations = 0.   (44 minutes, 13.8 GB)
   rru_link at 6_final    slow setup wns  30.7 ps  fast hold wns   1.2 ps
   eco: before repair     worst slack max 30.75  worst slack min 1.19
   eco: 0 cells swapped faster for setup, 3 slower for hold, 0 faster for slew
   eco: no cell ECO needed
   eco: after repair      worst slack max 30.75  worst slack min 2.93

The final layout reads 51.6% (4,745 um2 of cells), with 1,992 hold buffers
(3.11% of cell area) and SLVT at 4.1% of cells (``scripts/checks/vt_hold.py``
and the floorplan check with ``--final``). ``make clock-insertion`` reads
the register clock arrival at 250.2 ps SS and 149.9 ps FF (5% to 95%: 236.9
to 260.4 ps and 142.3 to 158.1 ps), with extraction. The views written from
it differ from the second build's in the M6 obstructions along the north
edge (11 rectangles) and in the clock latency by 0.35 ps at SS.

A first try made the same move in the repair after routing instead, on the
second build's routed layout: the moved buffers landed on the routes of
about 40 nets each, the incremental detailed route left 217 metal spacing
violations on M1 and M2 after two iterations, and then stopped on DRT-1231
at a flip-flop's SI pin that the move did not touch. That try was dropped
for the step before routing.

The third build's sign-off (``signoff run signoff/rru_link.toml -j 6
--record`` with signoff 1.6d, 60 minutes, with the two partition rows of
``signoff/pending`` taken out) ended in ``SIGNOFF FAIL rru_link (not signed
off): 27 passed; failed: ir``. ``clocks`` passed all 26 items, clock slew
included, as did slack (setup +21.1 ps, hold +2.93 ps at sign-off), electrical,
DRC, LVS, equiv, rtl, gate-level simulation, bench, coverage, mutants and
goals. The static drop missed by a hair:

.. code-block:: text

   fail drop/VSS: 0.50063 % (at most 0.5), 3.15 mV at macro_clock_buffer_1 (75.762, 53.46)
   Average IR drop  : 7.47e-05 V     Total power : 5.73e-02 W

The five worst VSS taps all lie in one short row of the pin channel
between the first macro pair, at y = 53.46 um, around the BUFx12 that
clocks the macro's two clock pins (25 fF each) and a leaf buffer of the
tree (2.31 mV); the next worst channel, by the fifth macro's clock buffer,
reads 2.38 mV. The tree's repair had put each macro's clock buffer at the
macro's clock pins, in the channel. The fourth build puts it at the pins'
x just outside the macro's nearer edge, in the full rows above or below the
macro row (``flow/cts_repair.tcl``), and reruns the partition from the tree.

Fourth build
------------

The fourth build (``make link-abstract`` after the change to
``flow/cts_repair.tcl``) ran again from the floorplan, since the floorplan
and placement stages now list the constraints as inputs; its placement
gave the same three leaf buffer moves as the third. The
macros' clock buffers now stand in the row above each macro's halo, at
y = 57.24 um:

.. code-block:: text

   rru_link at 4_cts      slow setup wns  52.6 ps  fast hold wns   6.0 ps  1841 hold buffers
   rru_link at 5_1_grt    slow setup wns  16.1 ps  fast hold wns   6.0 ps  2038 hold buffers
   [INFO DRT-0199]   Number of violations = 0.
   rru_link at 6_final    slow setup wns   3.7 ps  fast hold wns   1.3 ps
   eco: before repair     worst slack max 3.70  worst slack min 1.31
   eco: 0 cells swapped faster for setup, 1 slower for hold, 0 faster for slew
   eco: no cell ECO needed
   eco: after repair      worst slack max 3.70  worst slack min 2.19

Setup came out 27 ps below the third build's. The worst path runs between
two flip-flops of the release unit, ``u_release.read_address[1]`` to
``u_release.read_stage_side[7]``, through four placement buffers (one
BUFx3 takes 194.6 ps) and eight logic cells, with its capture clock 39 ps
earlier than its launch clock (240.7 against 279.7 ps); it touches no
macro. Why this build's placement and tree gave that path less slack than
the third build's was not traced. The final
layout reads 51.6% (4,749 um2 of cells), 2,038 hold buffers (3.17%), SLVT
4.1%, and register clock arrival 249.8 ps SS and 149.4 ps FF (``make
clock-insertion``). The scan shift simulation on its final netlist
(``make scan-sim-link``) passed all 19 checks, 16 chains of 388 to 389
flip-flops.

The fourth build's sign-off (``signoff run signoff/rru_link.toml -j 12
--record`` with signoff 1.6d, 38 minutes, after the first try of it had
failed only on the stale ``rru_link:ir`` row of ``signoff/pending``):

.. code-block:: text

   SIGNOFF PASS rru_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS   0.003698 ns, u_release.read_address[1]$_SDFFE_PN0P_/QN to u_release.read_stage_side[7]$_SDFF_PN0_/D
   hold/func/FF    0.002188 ns, u_cli_rsp_port.skid_data[109]$_DFF_P_/QN to u_release.g_buffer[2].stored[126]$_DFF_P_/SI
   slew/func/TT    35.673 ps (at most 60), 0 of 6238 pins over
   port_skew/func/SS/clk  0.031282 ns (at most 0.04545), 0 of 577 port registers over
   drop/VDD        0.28984 % (at most 0.5), 1.83 mV at u_payload.u_pair3_high.u_macro
   drop/VSS        0.28984 % (at most 0.5), 1.83 mV at u_payload.u_pair3_low.u_macro
   power 57.26 mW, die 14,101.9 um2, 29,364 synthesized cells

With the macro clock buffers out of the pin channels the worst drop fell
from 0.50063% to 0.28984% and moved onto the macros themselves. The run's
figures are in ``runs/signoff.csv``. This is the partition whose views the
next top build must be closed on.

What stays open
---------------

- The repair stage's retry after DRT-1231 did not converge on the first
  build. It has not run since: the second to fourth builds needed no cell.
  The stage fails on any violation that its route leaves (b91c125).
- The fourth build's margins are thin: setup +3.7 ps and hold +2.19 ps at
  sign-off. Flat timing across the levels has read hold inside a partition
  4 to 6 ps worse than the partition alone, and it has not been run on this
  build.

The second build's sign-off
---------------------------

- The partition's sign-off on the second build (``signoff run
  signoff/rru_link.toml -j 6`` with signoff 1.6d, at 78850d0) ended in
  ``SIGNOFF FAIL rru_link (not signed off): 27 passed; failed: clocks,
  record``, with setup +12.3 ps and hold +2.05 ps in every mode and corner,
  and electrical, DRC, LVS, IR (57.3 mW), equiv, rtl, gate-level
  simulation, bench, coverage, mutants and goals passing. It misses the clock slew
  limit at 22 clock pins (74.2 ps at TT against 60 ps). They belong to one
  tag file group, whose leaf buffers the tree left at the group's gate while
  their flip-flops sit 15 to 30 um away:

  .. code-block:: text

     clknet_4_15__leaf_u_tags.g_group\[2\].group_clk  drv BUFx12 at 78,44  sinks 23  x 93..109 y 60..65
     clknet_4_13__leaf_u_tags.g_group\[2\].group_clk  drv BUFx12 at 80,61  sinks 16  x 95..107 y 63..65

  Holding the sink clusters to 25 um did not move them. The next build
  places each leaf buffer at the middle of its sinks after the tree.
