rru_top tree probe: the north strip on a root of its own
=========================================================

The top's clock slew item and its port skew margin both sit in the strip
north of the partitions. That strip holds 1,489 of the top's 4,271
register clock pins of ``clk`` in a band 795 um long and 7.5 um high, among
them the dispatch stages' port registers. The rest sit in the channel
between ``u_link1`` and ``u_link2``, where the queue macros are.

Where the three registers stand
-------------------------------

``make clock-pins`` reads sign-off's own timing session of the third
round's layout (mode func, corner FF, arrivals taken halfway between the
early and late edge as the port skew check counts them):

.. code-block:: text

   clock_pins: clk, 4273 register clock pins, mean arrival 369.9 ps
   clock_pins: u_dispatch.g_stage[0].u_stage.skid_data[6]$_DFF_P_ at (47.9, 97.3) on net7390 from wire7391 at 134.3 um
   clock_pins:   early 388.0 late 442.7 middle 415.3 ps (+45.4 from the mean), slew 216.2 ps
   clock_pins:   clkbuf_leaf_1_top_clk_regs         8.9 um away, 16 registers at 449.1 ps (+79.2 from the mean)
   clock_pins:   clkbuf_leaf_2_top_clk_regs        19.0 um away, 15 registers at 407.1 ps (+37.2 from the mean)
   clock_pins: u_dispatch.g_stage[3].u_stage.skid_data[80]$_DFF_P_ at (631.9, 99.0) on net7392 from wire7393 at 216.1 um
   clock_pins:   early 385.7 late 435.6 middle 410.6 ps (+40.7 from the mean), slew 221.7 ps
   clock_pins:   clkbuf_leaf_86_top_clk_regs        7.5 um away, 16 registers at 493.6 ps (+123.6 from the mean)

Each register hangs on the far end of a wire-buffered trunk net, the one
that feeds the leaf buffers around it. The leaves of that stretch of the
strip clock their registers 37 to 126 ps after the mean, so no leaf near
the register is early enough for the port skew limit (45.45 ps). A buffer
at the register adds its own delay, as the fourth round showed. The
register of stage 0 is 0.4 ps inside that limit at FF.

Probe
-----

``make top-probe-north`` runs the tree step again on the top's placement
(the main build's, under the final layout), with a hook
(then ``flow/probe/north_roots.tcl``, now ``flow/north_roots.tcl``) that first moves the north strip's sinks of
the register clock net onto a ``BUFx12`` root of their own, behind
``PROBE_NORTH_DELAY`` ``BUFx4`` delay buffers. The balance step follows as in
the flow. ``flow/probe/tree_spread.tcl`` then reads the clock arrival at
every register clock pin of ``clk`` from placement parasitics, one corner a
session, for the probe and for the top's own tree. The port registers are
those on paths from the data inputs or to the outputs. Each row below is one
run of the target (``FLOW_CORES=4``), with the named settings:

.. list-table:: Arrival spread at FF, 5% to 95% of the pins (ps)
   :header-rows: 1

   * - Tree
     - All
     - Channel
     - North strip
     - Port registers from the mean
   * - top's own
     - 90.6
     - 54.6
     - 120.8
     - -23.3 to +24.7
   * - north root, no delay
     - 57.1
     - 22.0
     - 54.2
     - +7.2 to +15.8
   * - north root, 2 delay buffers
     - 49.5
     - 15.0
     - 54.4
     - +3.8 to +12.3
   * - north root, 3 delay buffers
     - 52.6
     - 18.4
     - 54.4
     - +2.0 to +10.5
   * - two north roots, 2 delay buffers
     - 61.5
     - 55.4
     - 69.6
     - -30.9 to +29.8

.. list-table:: Arrival spread at SS, 5% to 95% of the pins (ps)
   :header-rows: 1

   * - Tree
     - All
     - Channel
     - North strip
     - Port registers from the mean
   * - top's own
     - 102.4
     - 75.6
     - 150.6
     - -26.1 to +12.4
   * - north root, no delay
     - 105.0
     - 39.2
     - 74.3
     - +16.2 to +28.1
   * - north root, 2 delay buffers
     - 66.2
     - 18.1
     - 60.1
     - +9.0 to +20.9
   * - north root, 3 delay buffers
     - 74.3
     - 31.8
     - 60.2
     - +5.8 to +17.7
   * - two north roots, 2 delay buffers
     - 83.6
     - 71.7
     - 91.1
     - -44.7 to +31.8

With its own root, the strip gets a tree of its own shape, and its spread
halves. Without delay its registers come 29 ps (FF) to 60 ps (SS) before
the channel's, and that gap is cell delay, since it doubles from FF to SS.
Two delay buffers close most of it at both corners, and the whole spread
drops from 91 to 50 ps at FF and from 102 to 66 ps at SS. A third buffer
overshoots, and the balance step then moves the other groups later. Two
roots, one for each half of the strip, stand far from the clock
multiplexer and each gets a long wire, which spreads the channel as well.

The probe's tree after the repair
---------------------------------

``make top-probe-north-grt`` then ran the flow's repair after the tree
(``flow/cts_repair.tcl``) on the probe with two delay buffers, from the
same placement (the clean checkout's, whose tree step gives the same
spread as the main build's, figure for figure). It left hold far short:

.. code-block:: text

   probe (north root, 2 delay buffers)
     [INFO RSZ-0046] Found 1002 endpoints with hold violations.
             0 |       0 |       0 |            0 |    +0.0% | -382.475 | -34688.332 | scan_lockup_15/D
     slow  setup wns     -0.4 ps  tns       -0.4 ps  hold wns   -382.5 ps
     fast  setup wns    227.2 ps  tns        0.0 ps  hold wns   -238.9 ps
     hold buffers 1442 (147.2 um2, 4.5% of cell area)
   top's own tree
     [INFO RSZ-0046] Found 822 endpoints with hold violations.
     slow  setup wns     -7.3 ps  tns       -8.9 ps  hold wns      3.1 ps
     fast  setup wns    221.6 ps  tns        0.0 ps  hold wns     -9.9 ps
     hold buffers 960 (97.9 um2, 3.1% of cell area)

In the probe's run the tree step made two copies of the top's clock
multiplexer (nets ``clonenet_1_top_clk`` with 41 sinks and
``clonenet_2_top_clk`` with 13), which the top's own tree step does not.
The worst hold path is a scan hop from stage 3's ``out_data[13]`` into the
lockup latch ``scan_lockup_15``: the flip-flop hangs on a copy of the
multiplexer behind a chain of nineteen delay buffers that the tree
builder added for it, the latch on the north root. The copies come from
the tree builder itself: loaded on its own, the placement with the hook and
the flow's ``repair_clock_inverters`` that follows it has no copy. OpenROAD's tree
builder moves and copies clock gaters whose sinks form clusters far apart
(its pull request "Cts clone gaters"), and the multiplexer is such a gater,
with the north root as one more distant sink. That is the likely cause; it
was not confirmed, and the builder has no option to turn it off. The global route that followed was stopped, since it would
only have repaired hold on a broken tree.

A second root for the scattered sinks
-------------------------------------

If the copies come from the sinks far from the channel, taking those off
the multiplexer should stop them. Marking the multiplexer not to be touched
(``PROBE_KEEP_MUX=1``, ``setDoNotTouch`` before the tree) did not: the run made the same two
copies and was stopped. With ``PROBE_SIDE_ROOT=1`` the hook also moves the
54 register sinks outside the central channel and the north strip (the
south strip and the narrow channels between partitions) onto one more
``BUFx12`` root at their mean position. The tree step then made no copy
(``Clock net "clk" has 5 sinks``, as in the top's own run). Its spread, and
the repair and global route after it (``make top-probe-north
PROBE_NORTH_DELAY=2 PROBE_SIDE_ROOT=1``, then ``make top-probe-north-grt``):

.. code-block:: text

   tree_spread: all     4271 pins, mean  390.8, 5% to 95%  360.9 to  410.4 ( 49.5), min  231.4, max  438.2 ps   (FF)
   tree_spread: 130 port registers of clk, +2.9 to +11.4 ps from the mean
   tree_spread: all     4271 pins, mean  673.6, 5% to 95%  631.0 to  693.5 ( 62.5), min  348.6, max  712.5 ps   (SS)
   tree_spread: 130 port registers of clk, +8.8 to +20.7 ps from the mean

   4_2_cts_repair: [INFO RSZ-0046] Found 1011 endpoints with hold violations.
   4_2_cts_repair: [INFO RSZ-0032] Inserted 1167 hold buffers.
   4_2_cts_repair: slow  setup wns      2.5 ps  tns        0.0 ps  hold wns     12.0 ps
   4_2_cts_repair: fast  setup wns    227.9 ps  tns        0.0 ps  hold wns    -14.1 ps
   4_2_cts_repair: hold buffers 1464 (149.4 um2, 4.6% of cell area)

   5_1_grt: M6              518030        104940           20.26%             7 /  0 / 3781
   5_1_grt: M7              514100         19927            3.88%             0 / 11 / 1184
   5_1_grt: [ERROR GRT-0116] Global routing finished with congestion.

The latest register clock pin comes 67 ps (FF) to 98 ps (SS) earlier than
in the top's own tree, and setup after the repair is met. But the repair
needed half as many hold buffers again as on the top's own tree (1,464
against 960), and global route overflowed on M6 and M7, where the top's own
tree routes with none. Among the overflow is a clock wire of the tree
(``net7388``, from a wire buffer in the south strip to one in the north
strip) that crosses ``u_link2`` where no track is free. Both are taken up
in the next section.

Second look: the hold buffers, the copies and the overflow
----------------------------------------------------------

Why the probe needed more hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-probe-hold`` (``flow/probe/hold_groups.tcl``) lists the hold
misses of a tree before its repair at the fast corner, grouped by where each
path starts and ends, and prints the ports' reference. The constraints take
as the ports' reference the register clock pin nearest the mean clock
arrival (``at_mean_arrival``), and they choose it when they are read. The
flow's balance step and its repair after the tree read the constraints
before they estimate the wires (``flow/clock_balance.tcl``,
``flow/cts_repair.tcl``), so the reference is chosen on cell delays alone,
and the written SDC keeps that pin for global and detailed route. The
pin that the clean checkout's tree stage wrote into its ``4_cts.sdc`` (and
that stands in its ``6_final.sdc`` before the repair rounds) is
``u_hazard.g_slot[0].block[0]``. Read on that stage's database with the
wires estimated:

.. code-block:: text

   corner   mean of clk   flow's reference          register nearest the mean with wires
   FF       409.6 ps      389.4 ps (-20.2)          u_hazard.g_slot[11].block[4]
   SS       695.7 ps      662.4 ps (-33.3)          u_dispatch.g_stage[2].u_stage.skid_data[28]

So the tree's repair, the global route's repair and the flow's final report
timed every port path against a clock 20 to 33 ps before the mean, where
sign-off and the repair rounds (which read the constraints after the
extracted parasitics, and chose ``u_request_queue.entry[0][74]``, 7.2 ps
after the mean at FF there) take one at the mean. The same read of the
balanced tree before its repair, in the flow's order and then with the
wires first, on the top's own tree and on the first probe (fast corner,
placement parasitics):

.. code-block:: text

   tree                               mean of clk   reference, flow's order   reference, wires first
   top's own (flow, 8 threads)           409.7 ps    435.3 ps (+25.6)          410.0 ps (+0.3)
   first probe (2 delay, side root)      390.8 ps    324.0 ps (-66.8)          391.4 ps (+0.6)

Without the wires, the choice lands anywhere within tens of picoseconds of
the mean. With the first probe's early reference the inputs looked late
enough for setup and short for hold: 524 partition inputs fed from ports
missed hold by up to 62.3 ps, where the top's own tree showed none. That is
the probe's extra hold buffers. Read with the wires first, both trees miss
hold on the same kinds of paths (662 endpoints on the top's own tree, 447
of them partition inputs; 872 on the probe, 524 of them partition inputs),
and the probe's remaining excess comes from its mean: its north strip came
19 ps earlier than the core registers, which pulls the mean, and with it
the reference, ahead of the partitions' clock pins, which did not move.

The partition's tree stage runs the same scripts, and its constraints take
their references the same way. There the pin written into the clean
checkout's ``4_cts.sdc``, ``u_regs.g_sync[33].u_sync.first_stage``, read on
that stage's database with the wires estimated:

.. code-block:: text

   corner   mean of clk   flow's reference
   FF       183.7 ps       95.3 ps (-88.4)
   SS       321.5 ps      170.0 ps (-151.5)

The repair rounds of both levels (``flow/eco.tcl`` and the top's later
rounds) read the constraints after the extracted parasitics, as sign-off
does, so they and sign-off judge against a reference at the mean; the
repair before routing and the flow's final report did not. From ee9bd59 the
flow's balance step and its repair after the tree estimate the wires before
they read the constraints. That changes both levels' tree stage; the
recorded layouts and their sign-off come from the flow before it. The probe
reads its constraints through ``flow/probe/wired.sdc`` (``PROBE_WIRED=1``),
which estimates the wires first.

The partition was then rebuilt from its tree stage at ee9bd59 in the main
build (``make link-abstract``, 8 threads). Its tree stage now wrote
``u_tags.g_group[7].g_entry[5].source[3]`` as the ports' reference, the
register that the wired read above had chosen. The flow's own reports,
before and after the change:

.. code-block:: text

   stage            flow before ee9bd59 (clean clone)          ee9bd59 (main build)
   after the tree   setup +51.4 ps, hold +3.4 ps, 2,021 hold buffers   setup +41.3 ps, hold +3.4 ps, 1,972 hold buffers
   global route     setup +11.4 ps, hold +6.0 ps, 2,279 hold buffers   setup +11.4 ps, hold +6.0 ps, 2,230 hold buffers
   final report     setup -8.8 ps, hold -1.2 ps                        setup -3.9 ps, hold -0.4 ps

Detailed route ended with no violation. The final report reads the SDC
that the tree stage wrote, so the two columns are read against different
references. The partition's repair round, views and sign-off had not run
on it when the working session ended.

The copies of the multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two copies held 41 and 13 sinks: together the 54 register sinks
outside the central channel and the north strip (the narrow channels
between partitions and the south strip). OpenROAD's tree builder clusters a
gater's loads by the edges of its tree, and gives each cluster that only a
long edge joins to the rest a copy of the gater (its ``findLongEdges``, from
the pull request named above). On the top's own tree those sinks are joined
to the rest through the north strip's registers; with the strip on a root
of its own they stand alone behind the multiplexer. Hanging them on the
north root as well (``PROBE_SIDE_AT=north``) keeps them joined: no copy was
made.

Runs of the second set
~~~~~~~~~~~~~~~~~~~~~~

Each row is one run of ``make top-probe-north top-probe-hold
top-probe-north-grt`` on the clean checkout's placement with
``FLOW_CORES=4`` and ``PROBE_WIRED=1``; the baseline has no north root
(``PROBE_NORTH_SECTIONS=0``) and gives the top's own tree at that thread
count, which differs from the flow's 8-thread tree. ``north balance`` is
``PROBE_NORTH_BALANCE=1`` (then ``flow/probe/north_balance.tcl``, now ``flow/north_balance.tcl``): after the
flow's balance step it puts delay buffers ahead of the north root until the
median of the registers below it at the slow corner comes within one step
of the other ungated registers' median; here it put three and ended 13.8 ps
past it.

.. list-table:: Spread, repair and global route of each tree
   :header-rows: 1

   * - Run
     - Spread 5% to 95%, FF / SS (ps)
     - Port registers from the mean, FF / SS (ps)
     - Hold misses before repair (partition inputs)
     - After the global route's repair
     - Global route
   * - baseline, top's own tree
     - 105.2 / 133.5
     - -26.3 to +15.2 / -34.5 to +22.9
     - 559 (349)
     - setup +4.1, hold +4.0 ps, 947 hold buffers (2.9%)
     - no overflow, 17 extra iterations
   * - north root, 3 delay buffers, side root in the central channel
     - 49.2 / 61.1
     - +3.4 to +11.9 / +8.3 to +20.2
     - 837 (524)
     - not reached
     - overflow on M6 (5,158) and M7 (1,822), 102 of 142 reported spots on ``net7388`` over ``u_link2``
   * - north root, 3 delay buffers, side sinks on the north root
     - 49.2 / 87.2
     - +7.0 to +15.6 / +14.0 to +25.9
     - 882 (524)
     - setup +0.2, hold +4.0 ps, 1,160 hold buffers (3.6%)
     - no overflow after 63 extra iterations, two clock nets' rules dropped
   * - as above, with north balance
     - 52.1 / 66.9
     - -8.0 to +0.6 / -11.8 to +0.1
     - 707 (504)
     - setup +2.5, hold +4.5 ps, 911 hold buffers (2.9%)
     - no overflow, 28 extra iterations

The last tree keeps the spread of the first probe, puts every port
register within 12 ps of the mean at both corners, and needs fewer hold
buffers than the baseline, with the same slack after global route. Its
north strip still came 50 ps before the core registers at the slow corner
without the north balance: the tree builder balances the latency of its
subtrees itself, so fixed delay buffers ahead of the root do not hold the
strip where they put it, and a step after the tree must.

What it shows, and what was not checked
---------------------------------------

The north strip's spread comes from the tree builder, which builds one tree
over the strip and the channel together. A root of its own for the strip,
with the scattered sinks on it and its delay set after the tree, halves
the spread, keeps the port registers within 12 ps of the mean and routes
globally with no overflow and with fewer hold buffers. This is the tree
proposed for the top's next run, with the constraints read after the wires
in the balance step and the repair of both levels. The constraint order is
in the flow from ee9bd59 and this tree from c766ea7. The flow's own tree
stage of c766ea7, run on the same placement at 4 threads outside the main
build, gave the fourth run's figures again, figure for figure: after the
tree's repair setup -1.8 ps and 900 hold buffers, after global route no
overflow, setup +2.5 ps, hold +4.5 ps and 911 hold buffers.

These figures come from placement parasitics and the global route, before
the detailed route and the rounds after routing. Slew at the register clock
pins was not read at TT, the crossing paths into the partitions were not
timed flat, and the spread of the top's own tree moved by 30 ps at SS
between 4 and 8 threads, so a single run of a tree says little closer than
that. The probe is not part of ``make signoff``.
