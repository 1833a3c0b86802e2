Top at the die goal
===================

The top was built from its synthesis at the new outline in a scratch copy of
the checkout (``/var/cache`` outside the repository), at 4 threads, on views
of the partition at the die goal taken from the partition's tree stage
(``LINK_ABSTRACT_SOURCE=4_cts``). These views carry no wires, so their clock
insertion (152 ps at SS) is short of the routed partition's, and the runs
judge the floorplan, the tree's structure, the scan order and global
routing, not the final clock balance. They ran on the flow of 8e64d0c to
af4e800, with the scratch copy's files brought up to each commit by hand.

Floorplan
---------

.. code-block:: text

   rru_top: die 757.296 x 98.280 um, core 755.082 x 96.120 um
   region 349.38 to 409.968 um (60.6 um wide), channels 8.316 um

The die is 74,427 um2 against the goal of 75,900 um2. At 32 atomic slots
the top's own logic synthesized to 11,975 cells, against 14,914 at 64, so its
region narrowed from 70.8 um to 60.6 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause, fix
   * - tree on views of the partition's placement
     - register medians of 6.7 ns in func
     - Views of an unbuilt tree load each partition pin with every clock pin behind it. The tree stage needs views of a built tree, so the runs after it took the partition's tree stage.
   * - tree, first
     - ``scan_reorder: chain from scan_in[0] breaks after 0 flops``
     - The reorder walked each chain from its scan input port, which now reaches ``u_link0``. It walks from ``u_link3``'s scan output where the description lists blocks ahead of the segment (8e64d0c).
   * - tree, second
     - ``chain from u_link3/scan_out[0] breaks after 0 flops``
     - The hop from ``u_link3`` into the region carries six or more wire repeaters, more than the reorder passed. It passes 16 (e527c27).
   * - tree, third
     - setup -341.2 ps at SS after the tree's repair, at the SI pins of the top's first chain flip-flops
     - The flow timed the hop out of ``u_link3``'s lockup latches on the core clock, from its falling edge. The constraints cut it as they cut the hops into the partitions, and the shift simulation checks that each of ``u_link3``'s scan outputs reaches one SI pin only (af4e800).
   * - tree, fourth
     - setup +0.3 ps, hold -0.9 ps at SS and -15.7 ps at FF, 917 hold buffers (3.7%)
     - The FF hold miss is ``u_link3/cli_rsp_ready``, whose window between setup and hold was already closed on the last routed top.
   * - global route of the fourth
     - no overflow; setup +0.1 ps, hold +4.1 ps at SS and +4.0 ps at FF, 969 hold buffers (3.8%)
     - The top routes globally at the new outline.

The shift simulation of the fourth run's placed netlists did not build:
Verilator refused a net and an instance that the north root's delay chain
had given one name. The chain's nets take names of their own from
5c7cc72.

The tree's balance buffered each partition's clock route at a 40 um pitch
(3, 2, 2 and 3 buffers over 127, 88, 93 and 128 um) and then delayed the
top's own groups to the outer partitions, which came latest:

.. code-block:: text

   clock_balance: func     partition u_link0      1 sinks, median   764.1 ps
   clock_balance: func     partition u_link1      1 sinks, median   708.9 ps
   clock_balance: func     partition u_link2      1 sinks, median   706.9 ps
   clock_balance: func     partition u_link3      1 sinks, median   766.8 ps
   clock_balance: func     ungated             2392 sinks, median   703.1 ps
   clock_balance: 42 delay buffers

Main build, on the repaired partition's views
---------------------------------------------

The top was then built in the main build at 8 threads from its synthesis
through its tree (``make top-cts`` at 78850d0), on views of the partition's
second build after its repair, and its global route was run alone with the
route stage's settings (``make top-orfs`` with ``do-5_1_grt``).

.. code-block:: text

   clock_balance: func     gated                896 sinks, median   665.0 ps
   clock_balance: func     partition u_link0      1 sinks, median   692.3 ps
   clock_balance: func     partition u_link3      1 sinks, median   694.2 ps
   clock_balance: func     ungated             2392 sinks, median   708.1 ps
   clock_balance: 36 delay buffers
   rru_top at 4_cts     slow setup wns  -1.3 ps  fast hold wns  2.5 ps  769 hold buffers
   rru_top at 5_1_grt   slow setup wns   2.1 ps  fast hold wns  4.4 ps  822 hold buffers (3.23%)

Global route ran its extra iterations and ended with no overflow. With
the views of the routed partition, the outer partitions no longer came
latest, and the balance added 36 delay buffers.

Clock arrival between the levels
--------------------------------

``make clock-insertion`` on the top after its tree (placement estimate)
and on the partition's repaired layout (extraction) gives each partition's
flip-flops as their pin's arrival plus the partition's own mean:

.. list-table::
   :header-rows: 1

   * - Copy
     - SS, pin + partition
     - FF, pin + partition
     - against the top's register mean (692.3 ps, 421.6 ps)
   * - ``u_link0``
     - 481.0 + 251.1 = 732.1 ps
     - 303.8 + 150.6 = 454.4 ps
     - +39.8 ps SS, +32.8 ps FF
   * - ``u_link1``
     - 479.4 + 251.1 = 730.5 ps
     - 287.9 + 150.6 = 438.5 ps
     - +38.2 ps SS, +16.9 ps FF
   * - ``u_link2``
     - 479.0 + 251.1 = 730.1 ps
     - 286.4 + 150.6 = 437.0 ps
     - +37.8 ps SS, +15.4 ps FF
   * - ``u_link3``
     - 484.3 + 251.1 = 735.4 ps
     - 306.2 + 150.6 = 456.8 ps
     - +43.1 ps SS, +35.2 ps FF

On the c78c615 layouts the partitions' capturing flip-flops sat 13 ps
before the top's reference at SS and 74 ps after it at FF, an 87 ps swing.
Here they sit later than the top's registers at both corners, and the swing
between the corners is 7 to 22 ps. These figures rest on the top's
placement estimate before routing and on the mean of all the top's
registers, not on sign-off's reference, so they only show the direction.
Flat timing on routed layouts decides the crossing paths.

The shift simulation ran on the top's netlist after its tree with the
partition's final netlist (``make scan-sim-top``): 28 passed, every chain
through all five levels, 1,768 shift cycles for chains 0 to 13 and 1,764
for chains 14 and 15, in either tester order.

Detailed route and repair (01151bd)
-----------------------------------

The route stage then ran whole on that tree (``make top-route``, 8 threads),
beside the partition's third build, so its detailed route read the second
build's LEF. The stages after it read the third build's views, whose M6
obstructions along the partition's north edge differ in 11 rectangles.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8727.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2.      (iteration 64: M3 spacing to VSS, net6135 and net6137)
   Elapsed time: 1:36:04, peak memory 26.9 GB
   rru_top at 5_1_grt   slow setup wns   2.1 ps  fast hold wns   4.4 ps
   rru_top at 6_final   slow setup wns -61.2 ps  slow hold wns -135.8 ps  fast hold wns -65.2 ps

Global route had judged the top met, and the extracted layout missed by
61 ps of setup and 136 ps of hold. The worst hold path, read with
``report_checks -format full_clock_expanded`` on the final layout at SS:

.. code-block:: text

   1    2.8   20.5    6.0 2006.0 ^ scan_in[2] (in)
   1    3.2   88.1  102.4 2108.3 ^ hold6395/Y (HB4xp67_ASAP7_75t_R)
   1   51.4  165.8   73.2 2181.5 ^ input802/Y (BUFx5_ASAP7_75t_R)
             481.0  143.8 2325.4 ^ u_link0/scan_in[2] (rru_link)
                    125.2 2461.2   library hold time
                           -135.8   slack (VIOLATED)

The net from the port's input buffer in the top's region to
``u_link0/scan_in[2]`` on the partition's west edge runs 430 um (64 um on
M2, 111 on M4, 172 on M6, 45 on M7) with no repeater, so its pin sees
481 ps of slew and the partition view's hold time grows to 125 ps. The scan
order with the top's segments last takes all 16 ``scan_in`` ports to
``u_link0``, and ``test_mode``, the resets and the ring inputs also run
from the region to the far partitions. No repair buffered these nets: the
cells' Liberty gives their pins a 320 ps limit, but the partition's views
give its pins none, and the top's constraints set no limit of their own.
The worst setup path likewise runs from ``u_link3/done_slot[5]`` through
three buffers 290 um into the hazard unit.

The repair after routing (``flow/eco.tcl``) mended setup by flavour swaps
(97 faster, 36 for slew) and reached setup +2.4 ps, but its 117 slower cells
for hold took hold to -172.5 ps: the hold swaps checked setup and not slew,
and with its tightened limit the stage then listed partition pins at up to
2.46 ns of slew (``u_link0/scan_in[12]``). Its 100-cell ECO (24 hold and 76
slew buffers) left 989 violations after the first iteration of its route,
and the stage was stopped there.

.. image:: rru_top_outline.png
   :alt: rru_top routed at 01151bd, before its repair, the four partitions as blocks

Sign-off of the routed top before its repair
--------------------------------------------

``signoff run signoff/rru_top.toml -j 4 -D layout=build/top-pre/6_final
--only`` with every logic, layout and timing check but drc, on a copy of
the route stage's final layout (19 minutes), with the top's constraints
holding every pin to 320 ps (below): ``SIGNOFF FAIL rru_top (not signed
off): 12 passed; failed: rtl, crossings, macros, routing, slack,
electrical; open: ir, clocks, goals``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv``
     - pass, with the partitions' ``scan_in`` pins wired as in the RTL: the
       ``tool:`` row for ``equiv:macros`` is gone
   * - ``rtl``
     - every item passes, the Gray counter's synchroniser too; it failed
       only because its pending row stood, which is gone
   * - ``crossings``
     - the entry for a ring flip-flop ahead of a lockup latch matched no
       crossing: with the top's segments last no chain of the top ends on
       the ring clock, and the entry is gone
   * - ``macros``
     - the M6 obstructions differ from the LEF that the layout was routed
       with (the second build's)
   * - ``routing``
     - the router's two M3 spacing violations
   * - ``electrical``
     - 136 pins over 320 ps at SS, worst ``u_link0/scan_in[12]`` at 2.53 ns
   * - ``slack``
     - setup -1.13 ns (``scan_in[1]`` into ``u_link0``), func hold -12.5 ps
       at FF in the hazard unit, and shift and capture hold on 527 to 556
       endpoints (worst -395.2 ps, ``link0_rsp_valid`` into ``u_link0``)
   * - ``clocks``
     - clock slew passes at every pin; port skew fails at the 16 scan
       lockup latches that drive ``scan_out`` (120.8 ps after the mean at SS)
   * - ``ir``
     - not judged: the bump file was that of the c78c615 die, with feed
       points off the new die
   * - ``goals``
     - the die area passes (74,427 um2); the bench's figure was not run

Fixes in the next top build
---------------------------

- The top's constraints hold every pin to 320 ps
  (``set_max_transition 320 [current_design]``), so that the repairs from
  placement on buffer the nets into the partitions. Placement's repair then
  found 59 slew violations and inserted 137 buffers in 59 nets, and that
  build's global route read setup +2.9 ps and hold +2.5 ps at FF with 945
  hold buffers (3.6% of cell area). It was stopped there, on the third
  partition build's views, when the partition was built a fourth time.
- The floorplan and placement stages list the project's constraints as
  inputs, since the results' SDC only sources them, and the top's stages
  from the tree on list the partition's views, which they read for its
  clock latency.
- The repair after routing keeps a slower cell for hold only if every
  load of its outputs stays within 95% of the 320 ps limit.
- The bump file for sign-off is copied again from the top's grid step.

Not run on these layouts: flat timing, the IR script, the shift
simulation, and drc.
