Static IR drop of the signed-off layouts
========================================

The supply reaches Bottrop-RRU through package bumps on a 50 um pitch,
which land on the top's M9 straps. From there it runs down the top's M8 and
M7 straps to the top's own rows and to the M6 pins of the four ``rru_link``
partitions. The two levels are solved apart and their drops add. The
specification's limit is 3% of the 0.63 V supply per rail (18.9 mV), summed
over both levels. It applies at 1.25 times the full four-link load and in
staggered shift with random data, with 1.8 mW for every SRAM macro.

The project's IR script (``scripts/checks/ir_scaled.py``) ran on the final
layouts that ``make signoff`` built on a clean clone of c78c615. These are
the partition's repaired layout (``eco``) and the top's layout after its third
repair round (``eco3``). The script took the recorded workload activity and the
slow-corner parasitics from that clone's own sign-off runs. It took the bump
feed points from that clone's grid step. The constraints, the top's layer RC
and the power script came from this checkout. Of these, only the top's
constraints differ from c78c615's, in the scan ports' budgets, which set no
power. The top's power figures read the same as with c78c615's constraints
in an earlier run of the same command.

.. code-block:: text

   python3 scripts/checks/ir_scaled.py --stage eco --build CLONE/build \
     --top-odb CLONE/build/flow/rru_top/eco3/results/6_final.odb --threads 3 --out build/ir

Here ``CLONE`` is the clean clone's folder. Stage ``eco`` now stands for
each level's single repair folder, so for the clone of c78c615 you must give
the top's third-round database with ``--top-odb``. With a clone of
the current revision, ``make check-ir CHECK_STAGE=eco IR_BUILD=CLONE/build
IR_OUT=build/ir`` does the same. The run took 9 minutes on three threads.

Results
-------

The run ended with ``14 passed, 0 failed``. Its closing lines read:

.. code-block:: text

   info  VDD workload x1.25: partition 0.500%, top 2.280% (x1.0: 0.400% and 1.824%, budgets 0.5% and 1.9%)
   pass  VDD at 1.25 x workload: 2.780% summed over both levels (17.51 mV), limit 3.0%
   info  VDD shift: partition 0.190%, top by phase top 0.710%, u_link0 1.430%, u_link1 1.010%, u_link2 0.990%, u_link3 1.380%
   pass  VDD in staggered shift: 1.620% summed over both levels (worst phase u_link0), limit 3.0%
   info  VSS workload x1.25: partition 0.390%, top 2.420% (x1.0: 0.312% and 1.936%, budgets 0.5% and 1.9%)
   pass  VSS at 1.25 x workload: 2.810% summed over both levels (17.70 mV), limit 3.0%
   info  VSS shift: partition 0.150%, top by phase top 0.760%, u_link0 1.520%, u_link1 1.130%, u_link2 1.170%, u_link3 1.510%
   pass  VSS in staggered shift: 1.670% summed over both levels (worst phase u_link0), limit 3.0%

The drop in percent is the solver's own worst-case figure, which it prints
to two decimals. The drop in millivolts is read at the worst instance from
the solver's voltage file. Locations are the instance's supply pin in the
level's own coordinates, in um.

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - Case
     - Power
     - Worst drop
     - Worst instance
     - Location
   * - VDD
     - ``rru_link``
     - 1.25 x workload
     - 47.21 mW
     - 0.50% (3.13 mV)
     - ``macro_clock_buffer_3``
     - (108.5, 55.4)
   * - VDD
     - ``rru_top``
     - 1.25 x workload
     - 216.21 mW
     - 2.28% (14.34 mV)
     - ``u_link0``
     - (92.7, 49.6)
   * - VDD
     - ``rru_link``
     - shift, own phase
     - 29.80 mW
     - 0.19% (1.20 mV)
     - ``macro_clock_buffer_3``
     - (108.5, 55.4)
   * - VDD
     - ``rru_top``
     - shift, phase of ``u_link0``
     - 77.68 mW
     - 1.43% (8.98 mV)
     - ``u_link0``
     - (92.7, 49.6)
   * - VSS
     - ``rru_link``
     - 1.25 x workload
     - 47.21 mW
     - 0.39% (2.49 mV)
     - ``macro_clock_buffer_3``
     - (108.5, 55.6)
   * - VSS
     - ``rru_top``
     - 1.25 x workload
     - 216.21 mW
     - 2.42% (15.27 mV)
     - ``u_link0``
     - (92.7, 49.2)
   * - VSS
     - ``rru_link``
     - shift, own phase
     - 29.80 mW
     - 0.15% (0.95 mV)
     - ``macro_clock_buffer_3``
     - (108.5, 55.6)
   * - VSS
     - ``rru_top``
     - shift, phase of ``u_link0``
     - 77.68 mW
     - 1.52% (9.56 mV)
     - ``u_link0``
     - (92.7, 49.2)

The partition's 47.21 mW at 1.25 times the workload counts each of its
eight SRAMs at 2.25 mW. The top's 216.21 mW is the four partitions at that
figure plus 27.38 mW of its own cells and its two SRAMs. In shift, each
level's logic draws its energy for a 10 ns cycle in the 2 ns until the next
phase, so its dynamic power is taken five times over, with every SRAM at
1.8 mW. The partition in its own phase draws 29.80 mW and 14.69 mW between
phases. The top's worst phase on both rails is that of ``u_link0``, with
``u_link0`` at 29.80 mW, the other three partitions at 14.69 mW and the top's
own cells at 3.82 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Case
     - ``rru_link``
     - ``rru_top``
     - Sum
     - Limit
     - Result
   * - VDD
     - 1.25 x workload
     - 0.50%
     - 2.28%
     - 2.78% (17.51 mV)
     - 3%
     - pass
   * - VDD
     - staggered shift
     - 0.19%
     - 1.43%
     - 1.62% (10.21 mV)
     - 3%
     - pass
   * - VSS
     - 1.25 x workload
     - 0.39%
     - 2.42%
     - 2.81% (17.70 mV)
     - 3%
     - pass
   * - VSS
     - staggered shift
     - 0.15%
     - 1.52%
     - 1.67% (10.52 mV)
     - 3%
     - pass

These are the figures of ``make check-ir`` in the clone's ``make signoff``
(``runs/rru_top_clean.rst``) and of the README, to the last digit that the
solver prints:

.. list-table::
   :header-rows: 1

   * - Sum over both levels
     - ``make signoff`` on the clone
     - This run
   * - VDD, 1.25 x workload
     - 2.780%
     - 2.780%
   * - VSS, 1.25 x workload
     - 2.810%
     - 2.810%
   * - VDD, staggered shift
     - 1.620%
     - 1.620%
   * - VSS, staggered shift
     - 1.670%
     - 1.670%

The partition's power figures (70.685 mW dynamic and 1.320 mW leakage in
the workload, with recorded activity on all 118,587 pins) and the top's
(29.993 mW and 0.484 mW on 70,538 pins) also match the clone's own IR logs.

Drop maps
---------

Each map bins the supply pins of the level's standard cells at 1 um (2 um
on the top) and shows the worst drop in each bin. Macros and partitions
are drawn as outlines, with a square at the one voltage that the solver
reports for each. The worst instance is circled. Every panel has its own
scale.

.. image:: ir_rru_link_workload_125.png

.. image:: ir_rru_link_shift.png

In the partition the worst pin on both rails is ``macro_clock_buffer_3``,
near the north end of the pin channel between the two macros of the second
pair. The other warm spots are the buffers of the other macros' clocks and
the short rows beside them in the channels. Only 145 of the 86,234 instances
lose more than 1 mV on VDD in the workload case, and 131 of them sit between
the macros.

.. image:: ir_rru_top_workload_125.png

.. image:: ir_rru_top_shift.png

On the top the worst point is the supply node of ``u_link0``, the partition
furthest west. In the workload case ``u_link3`` at the east end reads
13.77 mV on VDD, against 10.21 mV and 10.05 mV for ``u_link1`` and
``u_link2``. The top's own cells lose at most 9.52 mV on VDD
(``macro_clock_buffer_0``, beside the top's two SRAMs).

Limits of this run
------------------

- Every figure takes each SRAM's power from the specification's 1.8 mW, not
  from a model of the macro, whose view is typical only. The figures are
  estimates.
- The sum adds the two levels' worst drops, wherever they are. In shift it
  adds the partition's drop in its own phase to the top's drop in its worst
  phase, so it does not depend on which partition is in phase.
- The top's solver loads each partition at its total power and reports one
  voltage for it. How the solver spreads that current over the partition's
  pins was not checked. The drop inside the partition comes from the
  partition's own solve.
- The sums rest on percentages that the solver prints to two decimals, so
  each sum carries up to 0.01% of rounding.
- The VSS drop of the top at 1.0 x load is 1.936% (2.42% / 1.25), over the
  plan's 1.9% share for the top. The summed limit is met. The plan's split
  between the levels is a budget, not a target of the specification.
- The shift activity (0.5 per cycle on every signal pin) is assumed. No
  recorded shift activity exists.
- A run with a bump file without VSS feed points failed with ``FAIL  IR
  check ran to its end (... has no feed points for VSS)`` and exit status 1,
  and left no summary or map behind. So did ``make check-ir`` with a build
  root that holds no database.

The layouts at the new outline will replace these figures once they are
built and signed off.

Output
------

Besides the solver's files, a run writes into its ``--out`` folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ir_summary.json``
     - every figure above, the per-phase drops of the top, each check's verdict, the command, the commits of the script's checkout and of the layouts' checkout, and the databases with their dates
   * - ``ir_summary.txt``
     - the two tables above as text
   * - ``ir_<level>_<case>.png``
     - the four drop maps

The maps need matplotlib in the Python that runs the script. Where it is
missing, the script prints a note, writes the summary without them, and
keeps its verdict. The pictures in this folder are copies of this run's
maps.
