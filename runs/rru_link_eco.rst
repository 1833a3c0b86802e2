rru_link repair after detailed routing
======================================

First attempt: buffers and a new route
--------------------------------------

The routed partition (``6_final.odb`` and ``6_final.spef`` of the flow of
commit 21273da, the run in the route record) was repaired by
``flow/eco.tcl`` through the ECO stage, with ``FLOW_BUILD`` pointed at a copy
of that run's results so that the partition itself was not rebuilt:

.. code-block:: text

   make link-eco FLOW_BUILD=<copy of build/flow> FLOW_CORES=4 -o link-final

The run did not finish. It was stopped in its third detailed routing, after
74 minutes of wall time, so no repaired database, GDS or SPEF was written.
The run used the first version of ``flow/eco.tcl``. The committed version
folds its three slack reports into one procedure (the report after the repair
then also lists the worst endpoint of each corner), and its count line names
the changed nets as well as the wires destroyed. The commands that change the
layout are the same. The committed script was run once more up to detailed
routing, and gave the same slack and counts, with 213 nets changed.

Repair
~~~~~~

The script reads the extracted parasitics into each corner and the
constraints with the tree built. Before the repair it read the same two
misses as sign-off:

.. code-block:: text

   worst slack max -5.24
   worst slack min -1.98
   u_release.read_address[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1125.13 1130.37   -5.24 (VIOLATED)
   u_payload.u_pair3_low.u_macro/wdata_in[40] (fakeregfile_128x64)  202.24  200.26   -1.98 (VIOLATED)

Setup repair swapped the threshold voltage of one cell (``RSZ-0051 Resized 1
instances: 0 up, 0 up match, 0 down, 1 VT``) in 12 seconds. Hold repair, with
the flow's margin of 6 ps, found 106 endpoints under the margin and inserted
92 hold buffers (``RSZ-0032``) in 9 seconds. The script's own count against
the database before the repair was 106 cells added, 1 resized, none moved or
removed. The 14 added cells beyond the hold buffers were not identified.
Detailed placement moved only those 107 cells, by 0.8 um at most, with every
other cell locked.

With global route parasitics on the changed nets, the repaired layout read:

.. code-block:: text

   worst slack max 7.21
   worst slack min 6.00
   tns max 0.00

None of the changed nets still had wires when the script came to destroy
them (``eco: wires of 0 nets destroyed``). Plain ``odb`` connections keep a
net's wire, so the repair inside incremental global routing had removed them. Detailed routing then reran pin access and every pass over the whole
partition.

Detailed routing
~~~~~~~~~~~~~~~~

Each call of ``detailed_route`` on four threads spent about 5 minutes in pin
access (5.4 and 4.7) and 17 to 18 minutes in each full pass, however small the
change:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pass 0
     - Pass 1
     - End
   * - 1
     - 353 violations, 16.9 min
     - stopped near 20%
     - ``DRT-1231`` on ``u_tags.g_group[0].g_entry[1].status[0]$_DFFE_PP_/SE`` (net5522)
   * - 2
     - 719 violations, 16.7 min
     - 601 violations, 18.0 min
     - ``DRT-1231`` at the start of pass 2 on ``u_link_rsp_port.entry_data[0][38]$_DFFE_PP_/SI`` (net6128)
   * - 3
     - stopped in pin access
     -
     - run stopped

Both pins belong to flip-flops that the repair did not touch. After each
``DRT-1231`` the script destroyed the wires of that pin's net and routed
again, as planned. The violations after the first passes are mostly metal
spacing on M1 and M2 (162 and 307 after pass 1 of the second attempt), and
they fell slowly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed partition
     - After repair, global route parasitics
     - After repair, extracted
   * - Setup WNS, slow corner
     - -5.24 ps
     - +7.21 ps
     - not reached
   * - Hold WNS, fast corner
     - -1.98 ps
     - +6.00 ps
     - not reached
   * - Cells added, resized
     -
     - 106, 1
     -
   * - Detailed routing violations
     - 0
     - not routed
     - 601 after the last finished pass

Not checked
~~~~~~~~~~~

The run ended before the final report, so the extracted slack after the
repair, the final database, the SPEF, the GDS and the make rules after the
script (the final report and GDS of ORFS in the ECO folder) are unchecked,
and sign-off was not run on a repaired layout. The committed script's steps
from detailed routing on were not run. ``top-eco`` was not run, because
the top has no routed database. Before the next run, the cause of the M1 and
M2 spacing violations around the new cells should be found, because every
further ``DRT-1231`` costs a whole routing of about 40 minutes on four
threads.

Second attempt: threshold-voltage swaps only
--------------------------------------------

``flow/eco.tcl`` now only swaps cells between the R, L and SL flavours of the
kit, which share footprint and pins, so no wire moves and the extracted
parasitics stay valid. Setup takes the cells of each failing path at the slow
corner one flavour faster. Hold takes a cell of each failing path one flavour
slower (the launching scan flip-flop too), where the cell keeps 30 ps of setup
slack and the worst setup slack does not fall. Slew takes the driver of each
pin within 5% of its limit one flavour faster. The stage then runs ORFS's
final report and GDS in ``build/flow/rru_link/eco``.

It ran on the partition routed with the denser M5 grid (``make link-eco``,
about 10 minutes with the final report and GDS):

.. code-block:: text

   eco: before repair
   worst slack max -8.78
   worst slack min -1.16
   eco: 4 cells swapped faster for setup, 19 slower for hold, 3 faster for slew
   eco: after repair
   worst slack max 7.19
   worst slack min 2.02

The final report of the repaired layout, with its own extraction, read:

.. code-block:: text

   slow  setup wns      7.2 ps  tns        0.0 ps  hold wns     15.4 ps
   fast  setup wns    173.5 ps  tns        0.0 ps  hold wns      2.0 ps

The hold swaps were 19 flip-flops (17 of them Gray-count bits), slowed from L to R.
The three slew swaps (``place5180``, ``place5011`` and ``place5201``, BUFx10
from L to SL) took the worst slew from 347 to 344 ps in the flow's own
extraction, which is not enough: those nets are long, and only a buffer in the
net would bring them under the limit. Sign-off on the repaired layout is in
the table of runs.

One run of the script read a worst setup slack of -773.81 ps after the
repair with the same swaps, and the next run, with one more check after each
hold swap, read +7.19 ps. The cause was not found. The final report and
sign-off time the written database in a fresh session, so their figures
stand, but the script's own report after the repair is not trusted alone.

Second repair: cell ECO on the same routed layout
------------------------------------------------

Sign-off of the first repair failed on two things that no threshold-voltage
swap can mend: hold of the ring inputs in shift and capture (-5.3 ps, five
``u_regs.u_node.capture_data`` flip-flops) and slew on the loads of
``place5180``, ``place5011`` and ``place5201`` (16 pins up to 0.328 ns). The
repair (``flow/eco.tcl``) now goes on with ``flow/eco_cells.tcl`` after its
swaps, on the same routed database (``make link-eco``, routed layout of the
flow of b26a908):

- the repair also reads ``flow/eco/rru_link.sdc``, which adds the test modes'
  budget of the ring inputs on ``scan_clk`` to the flow's ring clock budget,
  so that it sees the sign-off's check (-5.47 ps before the repair);
- a BUFx2 (R) ahead of each data pin still short of hold, where the setup
  slack leaves room for it;
- a BUFx6f halfway between the driver of each net with pins within 5% of the
  slew limit and the centroid of those pins, driving them, kept only where
  the worst setup slack does not fall;
- only the new cells are legalised (every other cell locked), the changed
  nets' wires are destroyed, and global and detailed routing lay them again
  incrementally; then fill.

Two tries came first, on a copy: driving the slow nets harder took
``place5180`` from BUFx10 to BUFx16f in three steps and left its loads over
the limit (the net has 86 pins over 19 by 28 um, and the bigger input loaded
the net before it), and the resizer's ``repair_design`` found the three nets
but changed nothing. The midpoint buffers replaced both.

.. code-block:: text

   eco: hold buffer eco_hold_07805 at u_regs.u_node.capture_data[7]$_DFF_P_/D
   ... four more on capture_data[0], [6], [3] and [2]
   eco: slew buffer eco_slew_57810 for 33 loads of place5180, worst setup 7.19 ps
   eco: slew buffer eco_slew_67811 for 34 loads of place5011, worst setup 7.19 ps
   eco: slew buffer eco_slew_77812 for 17 loads of place5201, worst setup 7.19 ps
   eco: 8 cells added or resized, 16 nets to route again
   [INFO DRT-0199]   Number of violations = 378.   (then 255, 256, 4, 2, 2, 0)
   [INFO ANT-0002] Found 0 net violations.

Detailed routing of the 16 nets went over the whole partition again: the
stage took 45 minutes on 8 threads (while the top was routing), most of it in
the seven passes that brought the router back to no violation. The final report of the repaired layout, with its own extraction:

.. code-block:: text

   slow  setup wns      6.5 ps  tns        0.0 ps  hold wns     15.8 ps
   fast  setup wns    172.1 ps  tns        0.0 ps  hold wns      0.1 ps

The LEF abstract written from it equals the previous one byte for byte; the
Liberty views changed in their timing values.

Sign-off of the second repair (``signoff run signoff/rru_link.toml -j 7
--record``, after its two pending rows of hold and twelve of slew were
dropped, since an earlier run of the same layout reported that nothing failed
under them any more):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  crossings    10 of 10 items passed, 275 s
   PASS  macros       7 of 7 items passed, 476 s
   PASS  electrical   25 of 25 items passed, 838 s
   PASS  parasitics   3 of 3 items passed, 838 s
   PASS  corners      17 of 17 items passed, 840 s
   PASS  slack        72 of 72 items passed, 841 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  bench        13 of 13 items passed, 1131 s
   PASS  coverage     3 of 3 items passed, 1208 s
   PASS  routing      6 of 6 items passed, 1591 s
   PASS  clocks       26 of 26 items passed, 1600 s
   PASS  constrained  33 of 33 items passed, 1600 s
   PASS  exceptions   3 of 3 items passed, 1600 s
   PASS  sdc          39 of 39 items passed, 1602 s
   PASS  power        4 of 4 items passed, 2168 s
   PASS  drc          3 of 3 items passed, 2375 s
   PASS  ir           2 of 2 items passed, 2416 s
   PASS  gatesim      18 of 18 items passed, 2487 s
   PASS  mutants      2 of 2 items passed, 4197 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rru_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +6.5 ps, hold slack +0.15 ps, 72.75 mW (``runs/signoff.csv``).
The partition's scan simulation on this layout (``make scan-sim-link``):
19 passed, 16 chains of 390 flip-flops.
