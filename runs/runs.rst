Runs
====

One row for each run of the flow that decided something. Slack is from the
flow's own reports at the slow corner (setup) and the fast corner (hold),
with placement parasitics and ideal clocks before the tree. Every figure
rests on the macros' typical-only view with the project's derate, so it is
an estimate. Slack is read with global route parasitics at 5_1_grt and with
extracted parasitics at 6_final.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - ``rru_link``
     - 67c1c47
     - 3_place
     - +52.6 ps
     - 0
     - -11.1 ps (before repair)
     - 0.099 (global placement)
     - not routed
     - 29,323, 4,367 um2
     - ``rru_link_place.rst``
   * - ``rru_link``
     - 67c1c47
     - 4_cts
     - +36.8 ps
     - 0
     - +5.5 ps
     - not routed
     - not routed
     - 36,165, 5,001 um2 (hold buffers 8.2%)
     - ``rru_link_place.rst``
   * - ``rru_link``
     - a4399a6
     - 3_place
     - +75.9 ps
     - 0
     - -11.1 ps (before repair)
     - not routed
     - not routed
     - 29,228, 4,368 um2
     - ``rru_link_place.rst``
   * - ``rru_link``
     - 2d9cffa
     - 4_cts
     - +48.8 ps
     - 0
     - -1.4 ps
     - not routed
     - not routed
     - 32,746, 4,754 um2 (hold buffers 3.5%)
     - ``rru_link_route.rst``
   * - ``rru_link``
     - 21273da
     - 5_1_grt
     - +9.7 ps
     - 0
     - -1.4 ps
     - 0
     - not routed
     - 32,946, 4,769 um2 (hold buffers 3.8%)
     - ``rru_link_route.rst``
   * - ``rru_link``
     - 21273da
     - 6_final
     - -5.2 ps
     - -5.2 ps
     - -2.0 ps
     - 0
     - 0 (router)
     - 32,946, 4,769 um2 (hold buffers 3.8%)
     - ``rru_link_route.rst``
   * - ``rru_top``
     - eb4216f
     - 3_place
     - -430.9 ps (scan hops)
     - -3,965 ps
     - -10.0 ps (before repair)
     - not routed
     - not routed
     - 17,967, 2,987 um2
     - ``rru_top_place.rst``
   * - ``rru_top``
     - eb4216f
     - 3_place, narrower region
     - -404.7 ps (scan hops)
     - -2,659 ps
     - -9.7 ps (before repair)
     - not routed
     - not routed
     - 17,769, 2,961 um2
     - ``rru_top_place.rst``
   * - ``rru_top``
     - a4399a6
     - 3_place
     - +48.4 ps
     - 0
     - -9.8 ps (before repair)
     - not routed
     - not routed
     - 17,773, 2,965 um2
     - ``rru_top_place.rst``
   * - ``rru_top``
     - 778a5b9
     - 3_place, M7 straps every 2.7 um over the partitions
     - -4.5 ps
     - -8.8 ps
     - not repaired
     - not routed
     - not routed
     - not recorded
     - ``rru_top_grid.rst``
   * - ``rru_top``
     - 778a5b9
     - 4_cts, stopped and discarded
     - -2,807 ps
     - not recorded
     - -3,029 ps
     - not routed
     - not routed
     - 310 delay buffers added
     - ``rru_top_cts.rst``
   * - ``rru_link``
     - 2e46f3b
     - 3_place, M5 straps every 1.8 um, scan ports buffered
     - +83.2 ps
     - 0
     - -11.1 ps (before repair)
     - not routed
     - not routed
     - 29,255, 4,370 um2
     - ``rru_link_grid.rst``
   * - ``rru_link``
     - 2e46f3b
     - 4_cts
     - +51.4 ps
     - 0
     - +3.4 ps
     - not routed
     - not routed
     - 32,484, 4,735 um2 (hold buffers 3.1%)
     - ``rru_link_grid.rst``
   * - ``rru_link``
     - 2e46f3b
     - 5_1_grt
     - +11.4 ps
     - 0
     - +6.0 ps
     - 0
     - not routed
     - not recorded
     - ``rru_link_grid.rst``
   * - ``rru_link``
     - 2e46f3b
     - 6_final
     - -8.8 ps
     - -17.4 ps
     - -1.2 ps
     - 0
     - 0 (router)
     - hold buffers 2,279, 166.1 um2
     - ``rru_link_eco.rst``
   * - ``rru_link``
     - b26a908
     - eco (threshold-voltage swaps on 6_final)
     - +7.2 ps
     - 0
     - +2.0 ps
     - 0
     - 0 (router), DRC pass at sign-off
     - 26 cells swapped
     - ``rru_link_eco.rst``
   * - ``rru_top``
     - 5cfbac2
     - 4_cts on the partition's views of 21273da, balanced and reordered
     - -2.3 ps
     - -2.3 ps
     - +1.1 ps
     - not routed
     - not routed
     - 19,203, 3,160 um2 (hold buffers 687, 1.6%)
     - ``rru_top_cts.rst``
   * - ``rru_top``
     - 5cfbac2
     - 5_1_grt, stopped
     - not recorded
     - not recorded
     - not recorded
     - 34 gcells still over after 25 extra iterations, in the north row
     - not routed
     - not recorded
     - ``rru_top_cts.rst``
   * - ``rru_top``
     - 1e736ea
     - 3_place, region 70.8 um wide
     - +58.0 ps
     - 0
     - -5.7 ps (before repair)
     - not routed
     - not routed
     - 17,521, 2,937 um2
     - ``rru_top_cts.rst``
   * - ``rru_top``
     - 1e736ea
     - 4_cts, balanced and reordered
     - -0.3 ps
     - -0.3 ps
     - -5.8 ps
     - not routed
     - not routed
     - hold buffers 3,307, 241.1 um2 (7.2%)
     - ``rru_top_cts.rst``
   * - ``rru_top``
     - 1e736ea
     - 5_1_grt
     - -78.6 ps
     - -149.3 ps
     - -14.9 ps
     - 0
     - not routed
     - 22,230, 3,379 um2 (hold buffers 3,907, 8.4%)
     - ``rru_top_route.rst``
   * - ``rru_top``
     - 1e736ea
     - 5_2_route, unfinished
     - not reported
     - not reported
     - not reported
     - 0
     - 26 (router, after 7 passes)
     - not recorded
     - ``rru_top_route.rst``
   * - ``rru_top``
     - not committed (fourth run: partitions 60 ps ahead, transition limit, kept buffers)
     - 4_cts
     - -63.3 ps
     - -236.6 ps
     - +2.3 ps
     - not routed
     - not routed
     - hold buffers 2,966, 216.2 um2 (6.4%)
     - ``rru_top_cts.rst``
   * - ``rru_top``
     - not committed (fourth run)
     - 5_1_grt, stopped in the repair
     - -186.7 ps (repair's own figure)
     - -972.8 ps
     - not reached
     - not recorded
     - not routed
     - not recorded
     - ``rru_top_cts.rst``
   * - ``rru_link``
     - 52647b1 (routed layout of the flow of b26a908)
     - eco (swaps and cell ECO on 6_final)
     - +6.5 ps
     - 0
     - +0.1 ps
     - 0
     - 0 (router), DRC pass at sign-off
     - 5 hold and 3 slew buffers added
     - ``rru_link_eco.rst``
   * - ``rru_top``
     - 1e736ea, global route of the third run
     - 6_final
     - -80.9 ps
     - -154.7 ps
     - -20.5 ps (-8.6 ps at the slow corner)
     - 0
     - 0 (router, after 28 passes)
     - hold buffers 3,907, 284.8 um2
     - ``rru_top_route.rst``
   * - ``rru_top``
     - 52647b1 (repair script), on the 6_final above
     - eco, stopped in detailed routing (DRT-1231)
     - -7.6 ps (repair's own reading after its swaps)
     - not reported
     - -7.7 ps (same)
     - 0
     - 2141, then 435 after two passes
     - 12 hold and 26 slew buffers added
     - ``rru_top_route.rst``
   * - ``rru_top``
     - 6a6a8f8 (fifth run, corrected partition LEF)
     - 4_cts
     - -7.3 ps
     - -8.9 ps
     - -9.9 ps
     - not routed
     - not routed
     - 19,289, 3,196.6 um2 (hold buffers 960, 3.1%)
     - ``rru_top_route2.rst``
   * - ``rru_top``
     - 6a6a8f8 (fifth run)
     - 5_1_grt, stopped in the repair
     - -143.8 ps (repair's own figure; -1119.2 ps before it)
     - -2622.7 ps
     - not reached
     - 0 after the extra iterations
     - not routed
     - not recorded
     - ``rru_top_route2.rst``
   * - ``rru_top``
     - 7a461bd (fifth run, resistance-aware global route)
     - 5_1_grt
     - +1.4 ps
     - 0
     - +4.1 ps
     - 0
     - not routed
     - 19,490, 3,224.0 um2 (hold buffers 1,078, 3.3%)
     - ``rru_top_route2.rst``
   * - ``rru_top``
     - 459c3a3 (fifth run; router capped after its first stubborn pass)
     - 6_final
     - -74.6 ps (sign-off, 4 endpoints)
     - -155.3 ps (sign-off)
     - -7.2 ps (sign-off, func)
     - 0
     - 6 (router: 5 M3 spacing, 1 short); deck: pass on its 176 windows
     - 19,490, 3,224.0 um2 at global route (hold buffers 1,078, 3.30%)
     - ``rru_top_route2.rst``, ``rru_top_signoff2.rst``
   * - ``rru_top``
     - e17bb17 to 156ef0c (fifth run repaired after routing; finished by ``flow/eco_resume.tcl``)
     - eco, routed, GDS
     - -8.8 ps (sign-off, 4 endpoints; +0.44 ps in the repair's reading before legalisation)
     - -17.7 ps (sign-off)
     - -14.4 ps (sign-off, func, 24 endpoints)
     - 0
     - 0 (router, after 39 passes and the resumed route's 4); sign-off routing, LVS and DRC pass
     - 98 cells added or resized (55 slew buffers, 10 hold cells, 5 clock buffers, 28 upsized)
     - ``rru_top_eco.rst``
   * - ``rru_top``
     - 877617e and 28aa0c0 (second repair round, ``make top-eco2``; its violation-net step run by hand with the stage's command)
     - eco2, routed, GDS
     - -1.5 ps (sign-off, 1 endpoint; +2.31 ps in the round's reading before routing)
     - -1.5 ps (sign-off)
     - -0.8 ps (sign-off, func, 1 endpoint)
     - 0
     - 0 (router, after the violation-net step; 161 on two nets before it); sign-off routing, LVS and DRC pass
     - 95 cells added or resized (84 hold cells, 11 for setup), 17 first-round buffers taken out, 4 split buffers
     - ``rru_top_eco2.rst``
   * - ``rru_top``
     - 6828828 (third repair round, ``make -o top-eco2 top-eco3``, one go)
     - eco3, GDS (no routing changed)
     - +1.6 ps (sign-off; +1.3 ps in the flow's final report)
     - 0 (sign-off)
     - +0.8 ps (sign-off, func, FF); shift and capture: the 524 partition inputs of the ``tool:`` rows
     - 0
     - 0 (router, unchanged); sign-off routing, LVS and DRC pass
     - 3 balance buffers of ``u_link0``'s clock changed from LVT to SLVT, same footprint
     - ``rru_top_eco3.rst``
   * - ``rru_top``
     - 6828828 and the fourth round's scripts (``make -o top-eco3 top-eco4``, one go; rejected)
     - eco4, routed, GDS
     - -9.7 ps (flow's final report)
     - 
     - -19.6 ps (flow's final report; 40 endpoints at FF in func with sign-off's timing inputs)
     - 0
     - 0 (router, after 4 passes)
     - 4 clock repeaters; the three registers' clock slew met, port skew and hold broken
     - ``rru_top_eco4.rst``
   * - ``rru_link``
     - 773631b (``make link-abstract`` on a fresh clone, one go, 110 minutes)
     - eco, views
     - +6.5 ps (flow's final report, as the main build's)
     - 0
     - +0.1 ps (flow's final report)
     - 0
     - 0 (router)
     - databases byte for byte those of the main build
     - ``rru_link_clean.rst``
   * - ``rru_top``
     - 0590e94, the tree probe (``make top-probe-north``, four runs on the main build's placement)
     - 4_1_cts (probe, not kept)
     - not timed
     - 
     - not timed
     - not routed
     - not routed
     - register clock arrival spread (5% to 95%) at FF 90.6 to 49.5 ps and at SS 102.4 to 66.2 ps with the north strip on a root of its own behind two delay buffers; with a second root for the scattered sinks, repaired (1,464 hold buffers against 960) and routed globally: overflow 3,781 on M6 and 1,184 on M7, so not taken
     - ``rru_top_tree_probe.rst``
   * - ``rru_top``
     - 1cd3185 (``make top-eco3`` on the fresh clone, from synthesis; stopped in the second repair round)
     - 6_final, routed, GDS
     - -60.5 ps (flow's final report, before repair)
     - -115.1 ps
     - -24.3 ps (flow's final report, before repair)
     - 0
     - 0 (router, after 20 passes)
     - global route: 1,078 hold buffers (3.3%); a layout of its own, not the main build's
     - ``rru_top_clean.rst``
   * - ``rru_top``
     - 1cd3185 (``make top-eco`` on the fresh clone, one go)
     - eco, routed, GDS
     - -0.5 ps (flow's final report)
     - -0.5 ps
     - -16.5 ps (flow's final report)
     - 0
     - 0 (router, after the stage's retry of two unrouted clock nets)
     - first repair round on the clean checkout's own layout
     - ``rru_top_clean.rst``
   * - ``rru_link``
     - c78c615 (``make signoff`` on the fresh clone; stages from their stamps)
     - sign-off
     - +6.5 ps (sign-off)
     - 0
     - +0.15 ps (sign-off)
     - 0
     - 0
     - ``SIGNOFF PASS rru_link: 28 passed``, the recorded figures
     - ``rru_link_clean.rst``
   * - ``rru_top``
     - c78c615 (``make signoff`` on the fresh clone: second and third repair rounds, sign-off, scan simulation, project scripts)
     - eco3, routed, GDS, sign-off
     - +3.3 ps (sign-off, func SS)
     - 0
     - +1.9 ps (sign-off, func FF); -420.1 ps in shift and capture (``tool:`` rows)
     - 0
     - 0 (router); sign-off ``drc`` pass
     - ``SIGNOFF OPEN rru_top (not signed off): 24 passed; open: equiv, rtl, ir, slack, clocks``; clock slew 230.2 ps at TT, port skew 48.8 ps; hold buffers 3.48%, SLVT 7.2%; flat timing -13.0 ps setup, -4.2 ps hold between the levels
     - ``rru_top_clean.rst``
   * - ``rru_top``
     - 6566444, the tree probe's second set (four runs of ``make top-probe-north top-probe-hold top-probe-north-grt``, ``FLOW_CORES=4``, on the clean checkout's placement)
     - 5_1_grt (probe, not kept)
     - +2.5 ps (north root balanced after the tree)
     - 0
     - +4.5 ps
     - 0
     - not routed
     - register clock spread 52.1 ps (FF) and 66.9 ps (SS) against 105.2 and 133.5 ps for the top's own tree at 4 threads; 911 hold buffers (2.9%); port registers within 12 ps of the mean; the ports' reference found chosen before the wires
     - ``rru_top_tree_probe.rst``
   * - ``rru_top``
     - c766ea7 (the flow's top tree stage, ``make -o link-abstract -o top-place top-cts`` with ``FLOW_CORES=4`` on a copy of the clean checkout's placement, then the route stage's global route alone; outside the main build)
     - 5_1_grt (not kept)
     - +2.5 ps
     - 0
     - +4.5 ps
     - 0
     - not routed
     - the north-root tree with the constraints read after the wires; 911 hold buffers (2.9%), the probe's fourth run figure for figure
     - ``rru_top_tree_probe.rst``
   * - ``rru_link``
     - ee9bd59 (``make link-abstract`` in the main build, from the tree stage; constraints read after the wires)
     - 6_final, routed, GDS (repair round running at the end of the working session)
     - -3.9 ps (flow's final report; -8.8 ps on the flow before ee9bd59)
     - -4.6 ps
     - -0.4 ps (flow's final report; -1.2 ps before)
     - 0
     - 0 (router)
     - after the tree +41.3 ps and 1,972 hold buffers (before: +51.4 ps, 2,021); global route +11.4 ps, +6.0 ps, 2,230 hold buffers (before: +11.4 ps, +6.0 ps, 2,279); the reference pin of the ports now within a few picoseconds of the mean
     - ``rru_top_tree_probe.rst``

   * - ``rru_link``
     - 0bc3f1f to af4e800 (first build at the die goal, ``make link-abstract``)
     - eco, routed (repair route failed)
     - +9.0 ps (flow's final report)
     - 0
     - +0.4 ps (flow); -7.36 ps before the repair with the test modes' ring input check
     - 0
     - 0 after routing; 225 after the repair's route
     - 51.8% of the core; sign-off of the routed layout before repair: ``SIGNOFF FAIL`` on slack, clocks, electrical (and exceptions and record)
     - ``rru_link_outline.rst``
   * - ``rru_top``
     - 8e64d0c to af4e800 (scratch copy, 4 threads, views of the partition's tree stage)
     - 5_1_grt (not kept)
     - +0.1 ps
     - 0
     - +4.0 ps
     - 0
     - not routed
     - die 74,427 um2; 969 hold buffers (3.8%); the scan order's reorder, the hop out of ``u_link3`` and the north root's net names mended on the way
     - ``rru_top_outline.rst``
   * - ``rru_link``
     - 206bfa7 (second build at the die goal, ``make link-abstract``)
     - eco, routed, GDS, views
     - +12.3 ps (flow's final report)
     - 0
     - +2.05 ps after the repair (four flavour swaps, no cell)
     - 0
     - 0
     - 51.6% of the core; 2,010 hold buffers (3.13%), SLVT 4.1%; clock arrival 251.1 ps SS, 150.6 ps FF
     - ``rru_link_outline.rst``
   * - ``rru_top``
     - 78850d0 (main build, ``make top-cts`` then the route stage's global route alone, on the second build's views)
     - 5_1_grt
     - +2.1 ps
     - 0
     - +4.4 ps
     - 0
     - not routed
     - 822 hold buffers (3.23%), SLVT 7.1%; partition pins at 479 to 484 ps SS, 286 to 306 ps FF; shift simulation after the tree 28 passed
     - ``rru_top_outline.rst``
   * - ``rru_link``
     - 78850d0 (sign-off of the second build, ``signoff run signoff/rru_link.toml -j 6``)
     - sign-off
     - +12.3 ps (sign-off)
     - 0
     - +2.05 ps (sign-off)
     - 0
     - 0; sign-off ``drc`` pass
     - ``SIGNOFF FAIL rru_link (not signed off): 27 passed; failed: clocks, record``; clock slew 74.2 ps at TT at 22 of 6,238 pins; power 57.3 mW
     - ``rru_link_outline.rst``
   * - ``rru_link``
     - 01151bd (third build, ``make link-abstract`` from the tree, leaf buffers moved to their sinks)
     - eco, routed, GDS, views
     - +30.7 ps (flow's final report)
     - 0
     - +2.93 ps after the repair (three flavour swaps, no cell)
     - 0
     - 0
     - 51.6% of the core; 1,992 hold buffers (3.11%), SLVT 4.1%; clock arrival 250.2 ps SS, 149.9 ps FF
     - ``rru_link_outline.rst``
   * - ``rru_top``
     - 01151bd (main build, ``make top-route`` on the tree of 78850d0, then ``make top-eco``)
     - 6_final, repair stopped in its route
     - -61.2 ps at 6_final; +2.4 ps after the repair's swaps
     - -291.8 ps at 6_final
     - -135.8 ps at SS, -65.2 ps at FF at 6_final; -172.5 ps after the swaps
     - 0
     - 2 after 64 iterations (M3 spacing); 989 in the repair's route, stopped
     - partition pins up to 2.53 ns of slew (unbuffered nets from the region); 1 h 36 min detailed route at 26.9 GB
     - ``rru_top_outline.rst``
   * - ``rru_top``
     - 01151bd (``signoff run`` with ``--only``, every check but drc, bench, coverage, mutants and gatesim, on the route stage's final layout)
     - sign-off
     - -1.13 ns (sign-off)
     - 
     - -395.2 ps shift and capture, -12.5 ps func at FF (sign-off)
     - 0
     - 2 (routing)
     - ``SIGNOFF FAIL rru_top (not signed off): 12 passed; failed: rtl, crossings, macros, routing, slack, electrical; open: ir, clocks, goals``; equiv passes
     - ``rru_top_outline.rst``
   * - ``rru_link``
     - 01151bd (sign-off of the third build, ``signoff run signoff/rru_link.toml -j 6 --record``)
     - sign-off
     - +21.1 ps (sign-off)
     - 0
     - +2.93 ps (sign-off)
     - 0
     - 0; sign-off ``drc`` pass
     - ``SIGNOFF FAIL rru_link (not signed off): 27 passed; failed: ir`` (VSS 0.50063% against 0.5%); clocks pass; power 57.3 mW
     - ``rru_link_outline.rst``
   * - ``rru_link``
     - 8197ae3 (fourth build, ``make link-abstract`` from the floorplan, macro clock buffers outside the pin channels)
     - eco, routed, GDS, views
     - +3.7 ps (flow's final report)
     - 0
     - +2.19 ps after the repair (one flavour swap, no cell)
     - 0
     - 0
     - 51.6% of the core; 2,038 hold buffers (3.17%), SLVT 4.1%; clock arrival 249.8 ps SS, 149.4 ps FF; scan simulation 19 passed
     - ``rru_link_outline.rst``
   * - ``rru_link``
     - 8197ae3 (sign-off of the fourth build, ``signoff run signoff/rru_link.toml -j 12 --record``)
     - sign-off
     - +3.7 ps (sign-off)
     - 0
     - +2.19 ps (sign-off)
     - 0
     - 0; sign-off ``drc`` pass
     - ``SIGNOFF PASS rru_link: 28 passed``; clock slew 35.7 ps at TT, port skew 31.3 ps, IR 0.290% on each rail, power 57.3 mW
     - ``rru_link_outline.rst``
