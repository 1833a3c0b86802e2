rru_top rebuilt from a clean checkout
=====================================

The top's part of ``make signoff``, on the fresh clone that rebuilt the
partition (``runs/rru_link_clean.rst``), brought to 1cd3185 (whose files
differ from 773631b only in records and the README). With the partition's
stages current there, ``make top-eco3`` (8 threads) started from the top's
synthesis. This was the first time that the top's stages before its repair
rounds ran under ``make`` with the current scripts, and the first time that
its route stage ran whole under ``make``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (stamp written)
     - Result
   * - synthesis
     - 02:35
     - 
   * - floorplan
     - 02:37
     - 
   * - placement
     - 02:43
     - the same tree spread as the main build's placement, figure for figure (``runs/rru_top_tree_probe.rst``)
   * - tree and its repair
     - 02:49
     - 
   * - route (global route with repair, detailed route)
     - 05:39
     - global route: setup +2.0 ps (SS), hold +4.0 ps (FF), 1,078 hold buffers (3.3%); detailed route: 0 violations after 20 passes, 2 hours 32 minutes, 40.9 GB at its peak
   * - final report and GDS
     - 05:47
     - setup -60.5 ps (SS), hold -24.3 ps (FF), before any repair
   * - first repair round (``make top-eco``)
     - 07:35
     - setup -0.5 ps (SS), hold -16.5 ps (FF) in the stage's final report; two new clock nets were left unrouted by the detailed route and routed by the stage's own retry
   * - second repair round (``make top-eco2``)
     - 11:19 (next session)
     - setup +0.6 ps (SS), hold +1.9 ps (FF) in the stage's final report; detailed route 7,043 violations after its first pass, 0 after its seventh, 1 hour 25 minutes, 19.9 GB at its peak
   * - third repair round (``make top-eco3``)
     - 11:30 (next session)
     - one flavour change (``clock_balance_17400`` to SLVT), no routing; setup +3.3 ps (SS), hold +1.9 ps (FF)

The detailed route needed no cap and no swap here. Its passes, with the
main build's capped run for comparison:

.. code-block:: text

   clean checkout  violations by pass  10463 2786 2522 265 66 ... 3 3 0   (20 passes)  wire 296,331 um  vias 256,687
   main build      violations by pass  10877 2839 2566 256 79 ... 48 48 6 (9 passes)   wire 296,691 um  vias 257,817

The main build's routed top had 6 violations left and its VDD stacks west of
``u_link0`` mended by hand (``runs/rru_top_route2.rst``). The flow's final
report reads the two before repair as follows:

.. code-block:: text

   clean checkout  slow  setup wns    -60.5 ps  tns     -115.1 ps  hold wns      1.9 ps
                   fast  setup wns    239.9 ps  tns        0.0 ps  hold wns    -24.3 ps
   main build      slow  setup wns    -74.6 ps  tns     -147.5 ps  hold wns      7.9 ps
                   fast  setup wns    242.6 ps  tns        0.0 ps  hold wns    -31.1 ps

So the clean checkout's layout is a layout of its own, not the main
build's, and the repair rounds that follow were tuned on the main build's.

The first repair round ran its whole stage in one go here, for the first
time (the main build's needed a resume session). Its result beside the main
build's first round, in the flow's final report:

.. code-block:: text

   clean checkout  slow  setup wns     -0.5 ps  tns       -0.5 ps  hold wns     10.3 ps
                   fast  setup wns    215.4 ps  tns        0.0 ps  hold wns    -16.5 ps
   main build      slow  setup wns     -8.8 ps  tns      -14.0 ps  hold wns      9.9 ps
                   fast  setup wns    210.5 ps  tns        0.0 ps  hold wns    -14.4 ps

``make signoff`` end to end
----------------------------

In the next working session the clone was brought to c78c615 (whose files
differ from 1cd3185 in records, the README and the analysis and probe make
files, which no stage reads), and ``make signoff`` ran there once, from
09:39 to its end (log kept outside the repository). Every stage before the
second repair round found its stamp current and was skipped, so the run
used the partition and the top as the earlier session had built them from
this clone; the second and third repair rounds, both sign-offs, both scan
simulations and the project's checks ran in it. To keep cores busy, the
second round was started a minute earlier by ``make top-eco2`` in the same
clone, and both make runs took the top's repair stages through a lock
(``FLOW_STAGE`` set to a wrapper around ``flow/stage.py`` that holds a file
lock for ``rru_top`` stages named ``eco*``); ``make signoff`` then found the
second round's stamp current and ran the third. Nothing else differed from
a plain ``make signoff``.

.. code-block:: text

   SIGNOFF PASS rru_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rru_top (not signed off): 24 passed; open: equiv, rtl, ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's sign-off (80 minutes at ``-j 8``, beside the second round)
gave the same figures as its record. The top's (about 95 minutes beside
the tree probe and CI) failed only on items of the pending list:

.. code-block:: text

   fail hold/shift/SS: -0.42012 ns (at least 0), cli0_rsp_ready to u_link0/cli_rsp_ready; 524 of 10108 endpoints miss
   fail drop/VDD: 3.7781 % (at most 1.9), 23.8 mV at u_link0 (92.664, 49.581)
   fail macros: 16 of 1492 macro inputs differ from the synthesised netlist: u_link0/scan_in[0], ...
   fail slew/func/TT: 230.15 ps (at most 60), u_dispatch.g_stage[0].u_stage.skid_data[6]$_DFF_P_/CLK; 3 of 4367 pins over
   fail port_skew/func/FF/clk: 0.048835 ns (at most 0.04545), u_dispatch.g_stage[0].u_stage.skid_data[6]$_DFF_P_/CLK at 0.4189, mean 0.37; 1 of 146 port registers over
   fail registers: 1 of 4351 registers' next states differ from the RTL: u_regs.g_sync[22].u_sync.first_stage

Against the main build's recorded sign-off of its third round: setup
+3.3 ps at SS (main build +1.6 ps) and hold +1.9 ps at FF in func and bist
(+0.8 ps); shift and capture hold -420.1 ps on the same 524 partition
inputs (-413.4 ps); the same three registers over the clock slew limit,
230.2 ps at TT (221 ps); and port skew, which passed on the main build at
45.05 ps, misses at 48.8 ps at ``skid_data[6]``, the register that the
clock slew item already names. The first repair round of both builds moved
the same three port registers up their clock paths, with the same buffer
names, and the second took them off again in both: the rounds are
deterministic on the same placement, and the routes differ. The pending
rows for the clock item, the rtl check and shift hold now give this run's
figures.

After the sign-offs the run's own scripts ran on the two final layouts:

.. code-block:: text

   scan-sim-link   16 chains of 390 to 391 flops, PASS for each
   scan-sim-top    16 chains through all five levels (1,831 to 1,836 flops), PASS for each
   reset-sim       pass
   check-vt-hold   rru_link SLVT 5.1%, hold buffers 3.50%; rru_top SLVT 7.2%, hold buffers 1,158, 3.48%
   check-ir        VDD 2.780% at 1.25 x workload and 1.620% in staggered shift, VSS 2.810% and 1.670%, limit 3.0%
   check-flat-timing
     FAIL  func SS setup: flat worst -13.0 ps, total negative -632.3 ps over 62732 endpoints
     info  func SS setup between levels: worst -13.0 ps, total negative -632.3 ps over 3923 endpoints
     FAIL  func FF hold: flat worst -4.2 ps, total negative -10.2 ps over 62376 endpoints
     info  func FF hold between levels: worst -4.2 ps, total negative -10.2 ps over 3911 endpoints
     (bist the same; shift and capture pass: hold +10.1 ps at SS, +0.1 ps at FF)
   check-final-floorplan   pass (partition utilization 48.0%, top 40.6%, channels 8.208 um, pin sides, R0 partitions)
   checks: failed: check-flat-timing

The flat timing's worst setup path runs from ``cli2_rsp_ready`` into
``u_link2/u_cli_rsp_port.out_data[9]`` and its worst hold path from
``cli0_rsp_ready`` into ``u_link0/u_release.ready_seen``: the same ports as
on the main build, whose figures were -19.8 ps and -6.1 ps. ``make
signoff`` took 4 hours 18 minutes and ended with exit status 2, for the
top's open sign-off items and this check.

