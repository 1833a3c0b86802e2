rru_top sign-off, first run on a routed top
===========================================

``signoff run signoff/rru_top.toml -D layout=build/flow/rru_top/results/6_final
-j 4 --out build/signoff/rru_top_final6``: the top's routed layout before its
post-route repair (global route of the third run, commit 1e736ea; detailed
route, fill, final report and GDS in the next session, ``runs/rru_top_route.rst``),
with the partition's views and GDS of its second repair, which signs off on
its own (``runs/rru_link_eco.rst``). The run is not recorded in
``runs/signoff.csv``. Its checks as the command printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 87 s
   FAIL  crossings    8 of 10 items passed, 444 s
   FAIL  lvs          6 of 7 items passed, 733 s
   PASS  parasitics   3 of 3 items passed, 896 s
   FAIL  electrical   1 of 25 items passed, 896 s
   PASS  corners      17 of 17 items passed, 898 s
   FAIL  slack        60 of 72 items passed, 898 s
   PASS  power        4 of 4 items passed, 1453 s
   PASS  macros       11 of 11 items passed, 1485 s
   PASS  bench        13 of 13 items passed, 1826 s
   PASS  routing      6 of 6 items passed, 1946 s
   PASS  coverage     3 of 3 items passed, 2077 s
   FAIL  ir           0 of 2 items passed, 2147 s
   PASS  exceptions   3 of 3 items passed, 2223 s
   FAIL  clocks       20 of 26 items passed, 2223 s
   PASS  constrained  33 of 33 items passed, 2223 s
   PASS  sdc          39 of 39 items passed, 2229 s
   FAIL  equiv        5 of 6 items passed, 2282 s
   FAIL  gatesim      0 of 18 items passed, 2484 s
   FAIL  rtl          4 of 6 items passed, 4361 s
   FAIL  drc          3 of 5 items passed, 6276 s
   PASS  mutants      2 of 2 items passed, 6821 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rru_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, ir, drc, lvs, slack, clocks, electrical, record; not applicable: froze

Power on the workload: 316.38 mW. ``levels`` passes on the partition's
recorded run. ``record`` ends in error because ``runs/signoff.csv`` has no
row for the top: this run, on the layout before the top's repair, was not
recorded. The two mutant survivors are the partition's known ones
(``doc/verification.rst``).

What each failure is
--------------------

``slack``
   In func and bist, six scan inputs miss setup (worst -138 ps, ``scan_in[0]``
   to the SI pin of ``u_dispatch.g_stage[0].u_stage.skid_data[60]``): the
   locked limits give every port the fabric's 455 ps budget in these modes, and
   the path carries the hold buffers that the shift paths need. Hold misses by
   up to 9.3 ps on 60 endpoints at FF (the queue macro's write data, the
   hazard slots). In shift and capture, 532 to 608 endpoints miss hold by up
   to 435 ps, all inputs of the partitions from the top's ports (worst
   ``cli0_rsp_ready`` to ``u_link0/cli_rsp_ready``): ``scan_clk_l0`` clocks no
   register of the top, so the port budget counts from the clock's ideal edge,
   while the partition's ``clk`` pin comes 404 ps later and its view adds
   132 ps of hold. The flow's SDC has no such budget, so no repair saw it.

``electrical``
   Slew up to 0.398 ns on 15 pins (``place7079/A``, ``_21061_/A``), on nets
   driven by the partitions' output pins across the top's region, and load
   over the limit on six scan lockup latches (``scan_lockup_8/Q``, 102 fF
   against 92.16), whose hops to the next partition are some 400 um long.

``crossings``
   The scan hops into partition chains whose first flip-flop is on the ring
   clock (``scan_lockup_0`` to ``u_link0.scan_in[0]`` and on) had no
   ``[[crossing]]`` entry. ``signoff/rru_top.toml`` now lists them, with the
   reason that scan_en is low in func and bist; a run of that check alone on
   the same layout then passed (``--only crossings``: 11 of 11 items).

``lvs``
   Eight shorts between the top's request buses (``alloc_data[404]`` to
   ``net6251``, ``alloc_data[169]`` to ``alloc_data[203]`` to
   ``alloc_data[269]``, and six more). The partition has M6 wires of 12 nets
   (``alloc_data`` and ``cli_rsp_data`` bits) in the strip between its M6
   blockage (up to y = 86.4 um) and its north edge (87.48 um), where its
   router reaches the pins along the edge. ``flow/abstract_lef.py`` replaced
   the partition's obstructions by whole rectangles and left M6 open above
   the blockage's lower edge, so the top never saw those wires and routed
   over them. It now keeps them, clipped to that strip, as 11 obstructions
   (checked on the raw abstract); the top must be routed again on that LEF.

``clocks``
   Port skew up to 122 ps at SS against 45 ps: the dispatch stage's port
   registers (``skid_data[60]`` at 765 ps, mean 643 ps) sit on late leaves.

``ir``
   3.78% on VDD and 3.99% on VSS against 1.9%, both inside ``u_link0`` at
   (92.7, 49.6) um: the partition's own drop is 0.38% with its M6 pins held
   ideal, so the rest is in the top's M7 straps onto those pins.

``equiv``
   The partitions' ``scan_in`` pins are driven by the top's chains in the
   final netlist and tied in the synthesized one; the ``[[inserted]]`` entry
   names the top's scan ports only.

``gatesim``
   Every run stops at the tag file's port-use assertion
   (``rru_tag_file.sv:147``) before the first reset, as listed in
   ``doc/verification.rst`` (Known weaknesses). The fix is in the RTL of the
   partition, which would need its sign-off again.

``drc``
   On 176 of the die's 880 windows: 38,223 markers of V6 spacing (V6.S.1-2-3)
   in the top's grid, whose M2-to-M7 stack in the core grid and M4-to-M7
   stack over the SRAMs have no ``-cut_pitch`` (``flow/rru_top/pdn.tcl``; only
   the partitions' M6-to-M7 connection has one), and 408 of M5 bends
   (M5.AUX.3) around (386.4, 65.1) um in the top's region.

``rtl``
   The same 16 ``scan_in`` pins, and one register,
   ``u_regs.g_sync[22].u_sync.first_stage``, whose next state differs from the
   RTL; not read yet.

The project's own scripts on the same layouts (the partition's repaired one
and the top's ``6_final``, ``CHECK_STAGE=eco CHECK_STAGE_RRU_TOP=6_final``):

.. code-block:: text

   make scan-sim-top       22 passed, 0 failed (16 chains through all five levels)
   check-vt-hold           FAIL rru_top: hold buffers 3907, 284.8 um2, 8.43% of cell area (limit under 8%)
                           pass rru_top: SLVT 1359 of 22230 cells, 6.1%
   check-final-floorplan   pass rru_top: utilization 41.1% of its region; rru_link 48.0%
   check-ir                pass VDD at 1.25 x workload: 2.780% summed over both levels, limit 3.0%
                           pass VDD in staggered shift: 1.620%; VSS 2.810% and 1.670%
   check-flat-timing       FAIL func SS setup: flat worst -198.9 ps (partition paths -78.7 ps flat, +6.5 ps alone)
                           FAIL func FF hold: flat worst -9.3 ps; shift FF hold -9.4 ps

The floorplan check counted fill cells as utilization until this revision
(88.1% on the top's region, 92.6% on the partition's final layout); fill is
now left out. The IR script's figures disagree with sign-off's ir
(``doc/verification.rst``, Known weaknesses).
