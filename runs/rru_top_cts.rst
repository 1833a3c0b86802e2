rru_top clock tree
==================

First attempt
-------------

The top's tree was built on its placement of f40a774 with the clock tree
settings that both levels share. The queue SRAMs' clock pins are taken off their nets for the
tree (``CTS_DETACH_MACROS``) and hung on a buffer of their own at the
nearest register leaf afterwards. The partitions' ``clk`` pins stay on as
sinks. The run was:

.. code-block:: text

   make top-orfs ORFS_TARGETS=do-cts FLOW_CORES=2
   make top-orfs ORFS_TARGETS=run RUN_SCRIPT=$PWD/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair FLOW_CORES=2

There is no ``top-cts`` target yet, so these two steps stand in for it.

What happened
~~~~~~~~~~~~~

The tree builder balanced the latency of the core clock with 310 delay
buffers, and the repair that follows started 2.8 ns short of setup and 3.0 ns
short of hold:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 310 delay buffers
   cts_repair: u_queue_high.u_macro clocked by macro_clock_buffer_0 from clknet_leaf_10_top_clk
   cts_repair: u_queue_low.u_macro clocked by macro_clock_buffer_1 from clknet_leaf_14_top_clk
   worst slack max -2807.36
   worst slack min -3028.98
        160* |       9 |      74 |       19 |      1 |     9 |    +0.0% | -2741.729 |  -521550.1 | -2589959.8 |   2622 | u_hazard.full_if_not$_SDFF_PN0_/D

The repair was stopped at its 160th iteration, with 2,622 endpoints still
failing.

Cause
~~~~~

The partition's views were written from its placement, before its tree.
Their ``clk`` pin therefore carries the whole unbuffered clock net of the
partition, and its insertion delay is the ideal net's:

.. code-block:: text

   pin("clk") {
     capacitance : 1369.4635;
     timing_type : min_clock_tree_path;   values("0.00000");
     timing_type : max_clock_tree_path;   values("555.26715");  (rise; 424.97571 fall)

Each partition clock mux drives 1.37 pF, so timing reads a 12 ns slew at
``u_link1/clk``. The tree builder then delays the top's own tree toward the
partitions' 555 ps with a chain of ``BUFx12`` delay buffers (``delaybuf_244_clk``
onwards, about 24 ps each) behind the root buffer of ``clk``.

Next step
~~~~~~~~~

The top's tree must be built on views of the partition after its own tree
(its ``4_cts`` or routed database), whose ``clk`` pin is the input of its
root buffer and whose insertion delay is the built tree's. If the builder
still balances with a long chain, give it ``-no_insertion_delay`` through
``CTS_ARGS`` and balance the partitions against the register tree from the
views' latency instead. Nothing of this run was kept: the placement stays
the top's last stage, and its figures are in :doc:`rru_top_place` and
:doc:`rru_top_grid`.

Second attempt
--------------

The tree was built again on the top's placement from views of the routed
partition (written from its ``6_final`` database of 21273da), whose ``clk``
pin now carries 13 fF and an insertion delay of 185 to 280 ps at the slow
corner. Hold repair then stopped at the buffer limit:

.. code-block:: text

   worst slack max -135.33
   worst slack min -403.92
   [INFO RSZ-0032] Inserted 4517 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
~~~~~

The median clock arrival of each group of sinks, read at the slow corner
after the tree:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Median arrival
   * - ungated core flip-flops
     - 2,471
     - 603 ps
   * - flip-flops behind the hazard unit's 64 clock gates
     - 1,792
     - 660 ps
   * - partitions (``clk`` pin plus the middle of the view's 185 to 280 ps)
     - 4
     - 616 to 634 ps
   * - ring flip-flops in shift, against the core's 723 ps
     - 88
     - 280 ps

The builder's own latency balancing leaves the gated flip-flops late, and it
balances nothing across the two clock multiplexers that take
``scan_clk_top`` in test mode, so the ring tree arrives 440 ps before the core
tree in shift. Of the 3,068 endpoints short of hold, 1,862 were scan inputs,
because the chains, stitched by location before the tree, hop between leaves
up to 180 ps apart.

Fix
~~~

Two steps now run between the tree and its repair, in a session of their own
(``flow/clock_balance.tcl``), before the constraints take the registers' mean
arrival as the port reference:

- Each early group gets delay buffers at its root, one at a time, until its
  median comes within 6 ps of the latest group's median before balancing: the
  ungated tree behind ``u_clock_mux_top``, each partition's ``clk`` pin, and in
  test mode the scan clock input of ``u_clock_mux_ring``. It inserted 30.
- Each chain segment is ordered by clock arrival, latest first in 4 ps steps
  and in placed order within a step (``flow/scan/scan_reorder.tcl``), so that
  no hop runs to a clearly later clock.

The hold margin of the top's repairs went from 10 to 4 ps, because a hop
between two flip-flops on one leaf has only about 10 ps of hold slack at the
fast corner.

Hold still short before the repair, counted with a 4 ps margin on the same
placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Scan inputs
     - Other endpoints
   * - as built, 10 ps margin
     - 1,864 (33.5 ns in all)
     - 496 (10.7 ns)
   * - balanced and reordered, 10 ps margin
     - 887 (5.8 ns)
     - 471 (10.1 ns)
   * - balanced and reordered, 4 ps margin
     - 246 (2.6 ns)
     - 389 (7.5 ns)

The repair then ended at -2.3 ps of setup at the slow corner and +1.1 ps of
hold at the fast corner, with 687 hold buffers (50.1 um2, 1.6% of the top's
cell area):

.. code-block:: text

   [INFO RSZ-0032] Inserted 687 hold buffers.
   slow  setup wns     -2.3 ps  tns       -2.3 ps  hold wns      1.7 ps
   fast  setup wns    206.8 ps  tns        0.0 ps  hold wns      1.1 ps
   cells 19203 (3160.4 um2), taps 4070, macros 6 (61783.8 um2)

These figures come from the flow's estimate after the tree, on views of the
partition of 21273da.

Third run, on the wider region
------------------------------

Global routing of the second run's tree still had 34 gcells over capacity
after 25 extra iterations, all in the north row over ``u_link1`` and
``u_link2``, where the hazard unit's gated registers had spilled out of a
region 55 um wide. The region is now 70.8 um wide (``flow/floorplan.toml``),
and the top was built again from its synthesis on views of the repaired
partition (``eco`` of b26a908), whose ``clk`` pin carries 170 to 280 ps of
insertion delay at the slow corner.

.. code-block:: text

   clock_balance: func     gated               1792 sinks, median   704.5 ps
   clock_balance: func     ungated             2471 sinks, median   635.5 ps
   clock_balance: shift    ring   201.9 ps, core   626.6 ps
   clock_balance: 37 delay buffers
   scan_reorder: 4332 flops moved in 16 chains by clock arrival, 2 buffers removed
   [INFO RSZ-0032] Inserted 3307 hold buffers.
   slow  setup wns     -0.3 ps  tns       -0.3 ps  hold wns      4.2 ps
   fast  setup wns    232.3 ps  tns        0.0 ps  hold wns     -5.8 ps
   hold buffers 3307 (241.1 um2, 7.2% of cell area)

The gated group now arrives 70 ps after the ungated one, so the balance moved
the ungated tree and the partitions up to it. Before the repair, 854
endpoints were short of hold by 29.6 ns in all, led by the fabric port's
capture registers (93 ps short), whose leaves sit late against the registers'
mean arrival that the port budgets count from. The repair ended 5.8 ps short
of hold at the fast corner with 7.2% of the cell area in hold buffers, under
the 8% limit but far above the second run's 1.6%. The fabric port's leaves
and the gated tree's depth are the next things to change in the tree.

Reading the third run at global route
-------------------------------------

The third run's database after global route (``5_1_grt.odb``, commit
1e736ea) was read again in OpenROAD with global-route parasitics, to find
what its repair had left. Its two setup misses come from one net:

.. code-block:: text

   -78.6 u_hazard.full_if_not$_SDFF_PN0_/D <- u_link1/done_slot[1]
   -70.7 u_hazard.full_if_allocated$_SDFF_PN0_/D <- u_link1/done_slot[1]
       15   44.3   55.7   28.7  932.5 ^ place7070/Y (BUFx6f_ASAP7_75t_L)
       10    8.5  209.6  343.8 1276.3 v _20932_/Y (NOR2x1_ASAP7_75t_R)

``place7070`` sits 116 um west of all 15 of its loads (net ``net7069``, 36.5
fF of wire), which it reaches at 459 ps, over the 320 ps limit; the repair at
global route had removed three buffers (RSZ-0059) after its design repair.
Two scan lockup latches (``scan_lockup_8``, ``scan_lockup_7``) drive their
hops to ``u_link0`` at 338 and 326 ps. ``u_link0/rst_n`` reads 722 ps at the
slow corner: the partition's views give its pins no transition limit, so no
repair saw it.

The hold buffers, followed to the first pin that is no hold or port buffer:

.. code-block:: text

   HB 716 u_link0/link_rsp_data[*]
   HB 687 u_link1/link_rsp_data[*]
   HB 567 u_link3/link_rsp_data[*]
   HB 453 u_link2/link_rsp_data[*]
   HB 65 u_queue_low.u_macro
   HB 8 u_fabric_port.capture_valid
   HB 7 u_fabric_port.capture_data\[123\]

So 2,423 of the 3,907 hold buffers sit on the link response pins of the
partitions, about five a bit. Their view asks for 88 ps of hold after the
``clk`` pin at the fast corner, and the port budget counts from the top's
registers' mean arrival. The clock balance had matched the partitions to the
top's registers at the slow corner, where the partition's view gives 224.6 ps
of insertion delay; at the fast corner the view gives 140 ps, 62% of it,
against about 52% for the top's own tree, so the partitions' flip-flops come
later than the top's there:

.. code-block:: text

   MED ungated    SS   710.0 FF   367.0
   MED gated      SS   700.7 FF   354.9
   MED u_link0    SS   483.1 FF   265.0   (clk pin; add 224.6 and 140.0)

The two hold misses left, at the ``cli_rsp_ready`` pins of ``u_link0`` and
``u_link1`` (-14.9 and -11.0 ps), have 26.8 and 30.7 ps of setup: the ready
input drives the load enable of the partition's output stage, and its window
between the two corners is nearly closed.

Fourth run, stopped at global route
-----------------------------------

A fourth run, in a separate checkout that was not committed, tried three
changes together: the partitions balanced 60 ps ahead of the top's registers
at the slow corner (about 40 ps at the fast one), a transition limit of 320 ps
on every pin in the top's SDC, and the setup repairs kept from removing
buffers (``SKIP_BUFFER_REMOVAL``), with one more slew repair after the repair
at global route. After the tree it had fewer hold buffers, but setup failed on
every ``cli_rsp_ready`` pin:

.. code-block:: text

   clock_balance: func     partition u_link2      1 sinks, median   706.3 ps   (60 ps lead included)
   clock_balance: func     ungated             2471 sinks, median   707.2 ps
   final |       0 |      23 |        3 |      0 |     0 |    +0.0% |  -63.250 |     -238.7 |     -238.7 |      4 | u_link2/cli_rsp_ready
   [INFO RSZ-0032] Inserted 2966 hold buffers.
   hold buffers 2966 (216.2 um2, 6.4% of cell area)

At global route the setup repair ended at -186.7 ps on ``u_link2/cli_rsp_ready``
with nine endpoints failing, and the run was stopped there. The path shows why:
the port budget of ``cli2_rsp_ready`` counts from the register nearest the
top's mean arrival, ``u_dispatch.g_stage[3].u_stage.out_data[112]``, at
821 ps at the slow corner, late in the top's tree, while the partition's
``clk`` pin came at 374 ps. A lead of the partitions moves setup margin of
every port path into them into hold margin nearly one for one, and the ready
inputs have no margin to give. The lead was dropped; the transition limit and
the kept buffers were not tried alone.
