rru_top routing, third run
==========================

The top of the third run (region 70.8 um wide, views of the repaired
partition, ``make top-eco`` at commit 1e736ea) routed globally with no
overflow after its extra iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              535740        142243           26.55%             0 /  0 /  0
   M3              588794        109027           18.52%             0 /  0 /  0
   M4              513474        127382           24.81%             0 /  0 /  0
   M5              444033         42871            9.65%             0 /  0 /  0
   M6              519884         92093           17.71%             0 /  0 /  0
   M7              515957          6688            1.30%             0 /  0 /  0
   Total          3117882        520304           16.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 345210 um

The repair at global route met setup at its own estimate (+4.2 ps) and
inserted 601 more hold buffers, but left 406 endpoints short of hold:

.. code-block:: text

   [INFO RSZ-0046] Found 406 endpoints with hold violations.
       final |       0 |     601 |            0 |    +0.1% | -14.903 | -25.921 | u_link0/cli_rsp_ready
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   slow  setup wns    -78.6 ps  tns     -149.3 ps  hold wns      7.1 ps
   fast  setup wns    207.6 ps  tns        0.0 ps  hold wns    -14.9 ps
   hold buffers 3907 (284.8 um2, 8.4% of cell area)

The summary after the repair reads -78.6 ps of setup at the slow corner, and
the hold buffers are 8.4% of the cell area, over the 8% limit. The worst hold
endpoint is the ``cli_rsp_ready`` pin of ``u_link0``, which the top drives
from its port through buffers, against the partition's view.

Detailed routing started with that database, although its timing is not
nearly met, to find the top's routing problems in this revision:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10498.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       61    190      0    889      0    133      0    181      0    471      0      1
   Short                0    982     52    382     20    203     22    111     15    110      1      3
   eolKeepOut           0   1626      0    304      0    461      0    172      0     73      0      0

The passes on 8 threads, on a machine that was also running sign-off and CI:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 10,498
     - 39 min
   * - 1
     - 1,784
     - 38 min
   * - 2
     - 1,371
     - 15 min
   * - 3
     - 202
     - 8 min
   * - 4
     - 31
     - 3 min
   * - 5 and 6
     - 27, then 26
     - about 1 min each

The last 26 are metal spacing (18 on M3, 2 on M2), end-of-line rules and two
shorts:

.. code-block:: text

   Viol/Layer          M2     M3
   EOL                  1      0
   Metal Spacing        2     18
   Short                1      1
   eolKeepOut           3      0

The router was still iterating on them when that revision was written.

Detailed route to the end
-------------------------

The next session found the global route of the third run in the build folder
and started detailed routing from it again (``do-5_2_route`` on 8 threads,
same database and settings). The first attempt was killed by the kernel's
out-of-memory killer after an hour, at its fourth pass: three forgotten
OpenROAD sessions of an ECO trial (13 GB each) were still running beside the
router's 19 GB. The second attempt ran alone beside the partition's sign-off
and ended after 28 passes in 1 h 46 min, with no violation:

.. code-block:: text

   pass  0 10498    pass  1 1784    pass  2 1371    pass  3 202    pass  4 31
   pass  5 27       pass  6 26      pass  7 26      pass  8 3      (stubborn tiles)
   passes 9 to 26: 3, 11, 2, 2, 2, 2, 3, 2, 2, 2, 1, 1, 1, 1, 1, 1
   [INFO DRT-0195] Start 27th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:46:13[h:]min:sec. ... Peak memory: 26698700KB.

Each stubborn-tiles pass at 26 violations took about 20 minutes; the later
ones about one. Fill and the final report followed (``make -o top-route
top-final``; the route stage was run through ``top-orfs`` from the saved
global route, so its stamp was not written). The first GDS merge stopped,
because the top's configuration did not name the partition's layout:

.. code-block:: text

   [ERROR] LEF Cell 'rru_link' has no matching GDS/OAS cell. Cell will be empty.

``flow/rru_top/config.mk`` now adds the partition's repaired layout to
``ADDITIONAL_GDS``. The final report, which reads the partition's views as they
are now (written from its second repair, ``runs/rru_link_eco.rst``), while the
top was placed and repaired on the views of its first repair:

.. code-block:: text

   rru_top at 6_final
   slow  setup wns    -80.9 ps  tns     -154.7 ps  hold wns     -8.6 ps
   fast  setup wns    223.6 ps  tns        0.0 ps  hold wns    -20.5 ps
   cells 71575 (12436.3 um2), taps 4070, macros 6 (61783.8 um2)

(The cell count of the final report includes the fill cells, so its hold
buffer share is not the project's figure; ``scripts/checks/vt_hold.py`` gives
that.)

Post-route repair, stopped in its detailed route
------------------------------------------------

``make -o top-final top-eco`` (flow of 52647b1) ran the threshold-voltage
swaps and the cell ECO on the routed top. The swaps took setup from -80.9 to
-7.6 ps and hold from -9.4 to -7.7 ps in the repair's own reading (flow SDC,
the final report's extraction); the cell ECO added 12 hold buffers (at the
queue macro's write data and four ring synchronizers) and 26 slew buffers
(the scan lockup latches' long hops, and nets of placement and wire buffers),
and left the hold at ``u_link0/cli_rsp_ready`` for its setup and the slew on
nets driven by the partitions' output pins, which it does not buffer:

.. code-block:: text

   eco: 120 cells swapped faster for setup, 114 slower for hold, 27 faster for slew
   worst slack max -7.59
   worst slack min -7.73
   eco: hold at u_link0/cli_rsp_ready left for setup, -7.732148 ps
   eco: slew at 23 loads of u_link1 left
   eco: 38 cells added or resized, 72 nets to route again
   [INFO DRT-0199]   Number of violations = 2141.
   [INFO DRT-0199]   Number of violations = 435.
   [ERROR DRT-1231] Pin u_hazard.g_slot\[17\].block\[8\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 225 DRT-1231

The router stopped in its third pass, about 50 minutes in, on a pin of a net
that the ECO had not touched. ``flow/eco_cells.tcl`` now destroys the wires of
such a net and routes again, up to three times; that retry has not yet run.
The top therefore has no repaired layout in this revision, and its sign-off
ran on ``6_final`` (``runs/rru_top_signoff.rst``).

Next steps
----------

- Route the top again on the partition's corrected LEF (``flow/abstract_lef.py``
  keeps the partition's M6 wires along its north edge), which the top's LVS
  shorts call for, and then repair it after routing.
- Budget the partitions' inputs in shift and capture from the partitions'
  own clock arrival, and give the flow's SDC the same budget, so that hold
  repair sees those paths (``runs/rru_top_signoff.rst``).
