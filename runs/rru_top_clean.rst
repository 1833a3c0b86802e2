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
     - not reached
     - running when the working session ended, and stopped with it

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

Every stage up to this one has its stamp in the clone, so ``make signoff``
there takes up from the second round. The top's sign-off and the project's
checks did not run on this build.
