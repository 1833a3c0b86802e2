rru_top sign-off, fifth run's routed layout
===========================================

``signoff run signoff/rru_top.toml -D layout=build/flow/rru_top/results/6_final
-j 10 --record`` on the fifth run's routed layout before any post-route repair
(``runs/rru_top_route2.rst``: flow of 459c3a3, detailed route capped after its
first stubborn pass, west strip's VDD stacks mended in the database), with the
partition's signed-off views and GDS. The pending list that the run read was
the one written for the first routed top, so the rows of checks that now pass
(electrical, drc) end in "nothing fails under the pending row: remove the
row"; those rows are gone from ``signoff/pending`` since.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  crossings    11 of 11 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 348 s
   FAIL  electrical   25 of 26 items passed, 352 s
   OPEN  slack        62 of 72 items passed, 356 s
   PASS  corners      17 of 17 items passed, 357 s
   PASS  macros       11 of 11 items passed, 396 s
   PASS  bench        13 of 13 items passed, 491 s
   OPEN  lvs          6 of 7 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 622 s
   PASS  power        4 of 4 items passed, 714 s
   OPEN  gatesim      0 of 18 items passed, 857 s
   OPEN  clocks       20 of 26 items passed, 917 s
   PASS  exceptions   3 of 3 items passed, 917 s
   PASS  constrained  33 of 33 items passed, 917 s
   PASS  sdc          39 of 39 items passed, 923 s
   OPEN  ir           0 of 2 items passed, 966 s
   FAIL  routing      4 of 7 items passed, 1018 s
   OPEN  equiv        5 of 6 items passed, 2054 s
   FAIL  drc          3 of 4 items passed, 2364 s
   OPEN  rtl          4 of 6 items passed, 2443 s
   PASS  mutants      2 of 2 items passed, 2793 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rru_top (not signed off): 19 passed; failed: routing, drc, electrical, record; open: gatesim, equiv, rtl, ir, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, faults

The run wrote its 16 figures to ``runs/signoff.csv`` (setup -74.6 ps, power
315.64 mW, 296,691 um of wire, 3,224 um2 of cells). Its ``hold_slack_ns`` of
-0.435 ns is the shift-mode figure on the partition inputs that the
``tool:`` rows cover; the worst hold elsewhere is -7.2 ps. ``record`` failed only on
the stale ``rru_top:record`` row, and ``routing`` failed because the old
list had no row for it; both are settled in the new list. Mutants caught 28
of 30 and 20 of 20 control mutants, as in CI; ``levels`` passes on the
partition's recorded run.

Against the first routed top (``runs/rru_top_signoff.rst``)
-------------------------------------------------------------

Now passing:

``electrical``
   Every slew, capacitance and fanout item passes; the only failure is the
   stale pending row. The first top had 15 pins up to 0.398 ns and six lockup
   latches over their load.

``drc``
   Every rule passes on the 176 windows that the deck ran; the V6 spacing
   (38,223) and M5 bend (408) markers are gone. 401,485 markers lie in 17
   rules that stock blocks break too, which the command does not judge.

Still open, with their causes:

``slack``
   Ten items. Setup at SS in func and bist: -74.6 ps on 4 endpoints, three of
   them from ``u_link0/done_slot[6]`` into the hazard unit's slot-full flags,
   across about 300 um, and ``scan_in[10]`` to its chain head's SI (-7.7 ps).
   Hold at FF in func and bist: -7.2 ps on 14 endpoints (the queue SRAM's
   write data from the fabric port's entry registers, a lockup latch, one
   scan input). In shift and capture every corner lists the 524 partition
   inputs fed from the top's ports (worst -434.9 ps at SS, ``cli0_rsp_ready``
   to ``u_link0/cli_rsp_ready``), and at FF also the 12 func endpoints. The
   524 were counted from the checks' endpoint tables (``timing/MODE/CORNER/
   sta.tsv``): at SS and TT they are the only hold misses in shift and capture.
   The project's flat timing on the same layout, which sees the partitions'
   registers, reads shift and capture hold at SS at +7.9 ps
   (``make check-flat-timing``).

``routing`` and ``lvs``
   The router's six last violations: five M3 spacing between signals and the
   grid's VSS stacks, and one M3 short between VDD and ``_06227_`` at
   (494.36, 100.17) um, which is also LVS's only short. The first top's eight
   shorts over the partitions' M6 wires are gone.

``clocks``
   Port skew 127 ps against 45 ps at SS, now on 3 of the 146 port registers
   (44 on the first top).

``ir``
   3.78% VDD and 3.99% VSS inside ``u_link0``, as before: the power is the same
   (each partition at 72.75 mW, of which its eight SRAMs 62.9 mW). The cause of
   the gap to the project's script is in ``doc/verification.rst``.

``equiv``, ``rtl``
   Only the partitions' 16 scan_in pins in equiv; in rtl those pins and one
   undecided register, ``u_ring_node.held_byte[0]``. The Gray counter's merged
   top bit, which failed rtl on the first top, now stands under
   ``[[retimed]]`` and no longer fails.

``gatesim``
   Unchanged: the tag file's assertion before the first reset.

The project's own scripts on the same layouts
---------------------------------------------

Partition at its repaired layout, top at this run's ``6_final``:

.. code-block:: text

   make scan-sim-top                    22 passed, 0 failed (16 chains through all five levels)
   scripts/checks/vt_hold.py            pass rru_top: SLVT 1355 of 19490 cells, 7.0%
                                        pass rru_top: hold buffers 1078 (122 BUFx2_ASAP7_75t_R,
                                          1 BUFx4_ASAP7_75t_SL, 955 HB4xp67_ASAP7_75t_R), 106.5 um2, 3.30%
   scripts/check_floorplan.py rru_top   pass: utilization 40.6% of its region, channels 8.208 um,
                                          pin sides and macro orientation
   make check-flat-timing               FAIL func SS setup: flat worst -82.1 ps (partition paths
                                          -74.1 ps flat, +6.5 ps alone); FAIL FF hold -7.2 ps in
                                          every mode; pass shift and capture hold at SS, +7.9 ps
   make check-ir                        pass VDD 2.780% and VSS 2.810% at 1.25 x workload, summed over
                                          both levels (top 1.936% VSS at 1.0 x); 1.620% and 1.670% in
                                          staggered shift; 1.8 mW an SRAM
