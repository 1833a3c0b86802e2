rru_top, fifth run: second route on the corrected partition LEF
================================================================

The top was built again from its synthesis (``make top-eco``, flow of commits
6a6a8f8 and 7a461bd) on the partition's views as signed off, with the LEF that
now keeps the partition's own M6 wires along its north edge as obstructions
(``flow/abstract_lef.py``, the cause of the first routed top's eight LVS
shorts, ``runs/rru_top_signoff.rst``). The other changes, each against a
failure of that sign-off run:

- Grid (``flow/rru_top/pdn.tcl``): ``-cut_pitch 0.078`` on the rails' M2 to
  M7 stacks and on the SRAMs' M4 to M7 stacks, where pdngen had put the V6
  cuts 34 nm apart (38,223 V6.S.1-2-3 markers). The arrays are now
  ``via6_7_544_36_1_7_78_78`` and the like, seven cuts 46 nm apart, where
  they were ``via6_7_544_36_1_8_66_66``.
- Grid (``flow/rru_top/pdn_trim.tcl``, new): the 408 M5.AUX.3 markers sat on
  two kinds of via stack, both under an M7 overlap narrower than 0.3 um: the
  core grid's first strap at the west edge, which pdngen narrows to 0.16 um,
  and straps that graze a queue SRAM's supply bar (0.134 um). Each such stack
  has a two-cut V4 array whose M5 enclosure ends on the M5 pad's own edges.
  The script takes those stacks out after pdngen: 214 stacks, 1,410 shapes, in
  this run's grid step. Tried first on the first top's final database, where
  it found the same 214.
- Constraints: the flow mode now also gives the scan inputs the core clock's
  455 ps budget that func and bist give them, so that shift hold repair keeps
  their functional setup (func setup -138 ps on six scan_in paths).
- Hold repair (``flow/cts_repair.tcl``): the top repairs setup first, then
  hold with the kit's HB1xp67 to HB4xp67 delay cells freed for that step
  (the platform's dont-use list bars them with the other weak cells).
  HB4xp67 gives 33.8 ps for 0.102 um2 at the fast corner's smallest load and
  slew, BUFx2 12.8 ps for 0.073 um2 (the Liberty tables). The top's hold
  buffers were 8.43% of its cell area.
- Repair margins (``flow/rru_top/config.mk``): ``SLEW_MARGIN = 25``,
  ``CAP_MARGIN = 20``, for the slew misses on nets driven by the partitions
  and the overloaded lockup latches.

Clock tree and its repair
-------------------------

.. code-block:: text

   clock_balance: partition insertion delay 224.7996 ps
   clock_balance: func     gated               1792 sinks, median   688.0 ps
   clock_balance: func     ungated             2471 sinks, median   624.5 ps
   clock_balance: 34 delay buffers
   scan_reorder: 4340 flops moved in 16 chains by clock arrival, 5 buffers removed
   cts_repair: before repair
   worst slack max -95.77
   worst slack min -132.19
   [INFO RSZ-0046] Found 822 endpoints with hold violations.
       final |       1 |       0 |            0 |    +0.2% |  -7.142 |  -9.628 | u_link0/cli_rsp_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   slow  setup wns     -7.3 ps  tns       -8.9 ps  hold wns      3.1 ps
   fast  setup wns    221.6 ps  tns        0.0 ps  hold wns     -9.9 ps
   hold buffers 960 (97.9 um2, 3.1% of cell area)

The third run's tree repair had inserted 3,307 hold buffers (241.1 um2, 7.2%).
This one inserted 960, of which 959 are HB delay cells (97.9 um2, 3.1%).

Global route, first attempt: stopped
------------------------------------

The stock global route needed its extra iterations to clear overflow, and its
repair then stalled:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 348076 um
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -370.702 |    -1164.7 |   -14681.5 |     91 | u_hazard.full_if_not$_SDFF_PN0_/D
       1011* |      11 |     373 |       43 |      1 |    56 |    +0.0% | -143.849 |      -11.5 |    -2622.7 |     91 | u_hazard.full_if_allocated$_SDFF_PN0_/D

It was stopped there. The same tree (``4_cts.odb``) was routed globally again
in a session of its own and read with global-route parasitics before any
repair: worst setup -1119.2 ps (TNS -73.7 ns), on paths from
``u_link1/done_slot[6]`` into the hazard unit's slot-full logic. The net from
that pin's buffer (``place7054``, in the north row over ``u_link1``) to its
five loads at the region's west edge, 100 um away, had global-route guides of
350 um on M2, 277 um on M3 and about 100 um on M4 to M7; in the third run's
global route the same net ran 115 um on M4. The congestion report of the
early iterations names gcells of the north row over ``u_link1``'s east end
(x 336 to 352 um, y 94 to 100 um), one track over capacity each; the nets
that it lists there include the hazard unit's gated clock nets, bits of the
queue's head data and the buffered net above. Slow cells before the repair were not the
cause: the load saw a 2.5 ns slew from 837 ps of wire.

Two further probe routes of the same tree, at 4 threads each:

.. code-block:: text

   -critical_nets_percentage 10                       348076 um   worst -1119.17   tns -73723.30
   -critical_nets_percentage 10 -resistance_aware     340189 um   worst   -19.94   tns    -88.16

The first changed nothing. With the router weighing each layer's resistance,
both routes had no overflow in the end, and the long nets took the upper
layers. The top's route settings now set ``ENABLE_RESISTANCE_AWARE=1``
(``flow/route.mk``), which the stock script passes to both global routes of
its step.

Global route, second attempt
----------------------------

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 340189 um
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
       final |       3 |       6 |        0 |      0 |     0 |    -0.0% |    1.400 |        0.0 |        0.0 |      0 | u_hazard.full_if_not$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 106 endpoints with hold violations.
       final |       0 |     121 |            0 |    +0.0% |   4.184 |   0.000 | u_hazard.g_slot[27].block[24]$_DFF_P_/SI
   rru_top at 5_1_grt
   slow  setup wns      1.4 ps  tns        0.0 ps  hold wns      4.5 ps
   fast  setup wns    209.9 ps  tns        0.0 ps  hold wns      4.1 ps
   cells 19490 (3224.0 um2), taps 4070, macros 6 (61783.8 um2)
   hold buffers 1078 (106.5 um2, 3.3% of cell area)

Setup and hold are met in the flow's own reading at global route, with no
overflow, for the first time at the top; the third run stood at -78.6 ps of
setup, -14.9 ps of hold and 8.4% of hold buffers at this stage. Detailed
routing followed in the same make run.

Detailed route: killed by the kernel at 48 GB
---------------------------------------------

The router's passes on 8 threads, alone beside CI's mutant runs (three
simulations):

.. code-block:: text

   pass 0: 10877   pass 1: 2839   pass 2: 2566   pass 3: 256   pass 4: 79
   guide passes 5 to 7: 58, 48, 48
   [INFO DRT-0195] Start 8th stubborn tiles iteration.
       Completing 30% with 48 violations.
       elapsed time = 00:10:03, memory = 26758.58 (MB).
       Completing 50% with 48 violations.
       elapsed time = 00:15:44, memory = 41170.25 (MB).
   Command terminated by signal 9
   Elapsed time: 1:32:05[h:]min:sec. ... Peak memory: 48129608KB.

The kernel's out-of-memory killer ended the router itself (48.1 GB resident,
the machine's whole memory); no other large process was running. The third
run's router peaked at 26.7 GB over all its 28 passes. After pass 7 the 48
violations were 20 metal spacing and 27 shorts on M3 and one recheck on M2;
of the 58 that the router's report lists after pass 5, 51 pair a signal with
VDD or VSS on M3, at the M3 pads of the grid's rail-to-M7 stacks. One of them, read in the database: a signal on M3 ends
14 nm below the VIA34 array's M3 enclosure (``VIA34_1_7_78_78``, 385.226 to
385.734 um by 73.423 to 73.457 um) of a VSS stack. The first routed top had
these stacks with an M3 patch of its own and the 66 nm arrays; its router
ended its passes with 18 M3 spacing violations among 26 and cleared them in
its stubborn passes. Why the stubborn pass grew to 48 GB here was not found.

The route was run again from the saved global route, with the router's
iterations capped (``DETAILED_ROUTE_END_ITERATION=8``, through ``make
top-orfs`` with the top's route settings), so that the top would have a
routed layout and GDS for sign-off in this revision. The cap turned out to
include the first stubborn pass (iteration 8) after all, and the router again
grew to the machine's memory in it; a 40 GB swap file, added by hand while it
ran (``/var/cache/swapfile``, not part of the project), let it finish. Passes
0 to 7 repeated the killed run's counts exactly (10877, 2839, 2566, 256, 79,
58, 48, 48), and the stubborn pass ended at 6:

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
       Completing 60% with 48 violations.
       elapsed time = 00:17:58, memory = 46947.14 (MB).
       Completing 70% with 22 violations.
       Completing 90% with 9 violations.
   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M3
   Metal Spacing        5
   Short                1
   [INFO DRT-0267] cpu time = 04:14:03, elapsed time = 00:33:01, memory = 45290.21 (MB), peak = 47835.82 (MB)
   Total wire length = 296691 um.

The route stage's stamp was not written (the router ran through
``top-orfs``); fill, the final report and the GDS followed with ``make -o
top-route top-final``.

Final report: VDD stubs without supply
--------------------------------------

The final report stopped in its supply check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_325_24/VDD at location (2.646um, 88.830um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The VDD rails of the strip between the core's west edge and ``u_link0``
(x 1.08 to 5.18 um: 8 inverters, 4 buffers, 650 taps, decaps and fill) meet
only the narrow first strap, whose 170 stacks ``pdn_trim.tcl`` had taken out.
The script now puts a stack of single default vias (VIA23 to VIA67, or VIA45
to VIA67 on an SRAM bar) where it takes one out; their enclosures nest on
every layer, so no metal shape bends. Tried on the first top's final
database: 214 stacks out, 982 single vias in.

This run's routed database was mended the same way for the west strip only,
by a session of its own on ``6_1_fill.odb``: the 170 stack centres, read from
the first top's final database (same grid, same straps), each got VIA23,
VIA34, VIA45, VIA56 and VIA67 on VDD (850 vias). The 44 stacks at the SRAMs'
edges stay out in this database, since their bars keep the stacks under the
full straps. The router had not seen the new vias, so signal wires near them
are not checked by it. The final report and the GDS were then written again
with ``make top-orfs`` (``do-6_final.sdc do-6_report do-gds``, with the
top's route settings); the final stage's stamp was not written.
