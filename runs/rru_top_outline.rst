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

Not run here: detailed routing, the repair after routing, the scan
simulation, flat timing, and sign-off. The top in the main build, on the
routed partition's views, is recorded in ``runs/runs.rst``.
