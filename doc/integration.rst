Bottrop-RRU integration
=======================

Bottrop-RRU is delivered as one hard block, ``rru_top``, which holds four
copies of the hardened partition ``rru_link`` (``u_link0`` to ``u_link3``),
its own request queue, hazard match and dispatch logic, and 34 register file
macros in all. It is closed in ASAP7 for 1.1 GHz (909 ps) at the slow corner
and has one supply, ``VDD`` and ``VSS``. You instantiate ``rru_top`` without
parameters, connect its ports as the interface specification (Bottrop-RRU
interface) describes them, and time it with the views below.

Figures in this guide name the run that made them. Most come from ``make
signoff`` on a clean clone of c78c615, whose layouts are called the c78c615
layouts below. On them the partition is signed off and the top is not, with
its open items in ``signoff/pending`` and the README's status. They differ
from the release in outline and scan order, so every figure that the release
run must supply is marked "(to be filled from the release run)", and the
release's verdicts are in the release notes (Bottrop-RRU release).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/rru_top`` and ``build/handoff/rru_link``. Nothing under
``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final layout. The top's GDS contains the partition's layout. The register file cells are empty, because the PDK has no layout of the macro, so DRC and LVS must treat them as black boxes.
   * - ``LEVEL.lef``
     - Abstract with its supply pins. The top's obstructs M1 to M9 over its core. The partition's is the one the top was built on (see `Partition views`_).
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in an OpenROAD session with that corner alone.
   * - ``LEVEL.v``
     - Final netlist. The top's instantiates ``rru_link`` and ``fakeregfile_128x64`` without defining them.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout. The PDK has one set of extraction rules, so the three files hold the same extraction. On the c78c615 layouts the only drivers without parasitics were the clock tree's dummy loads (``clkload*``), which drive nothing.
   * - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - Constraints of each mode, in plain SDC that needs none of the project's files.

The timing models are written with the functional clocks, ``test_mode`` at 0
and ``scan_en`` left free, so that they keep the checks at the scan inputs.
They carry no port driver, and they list ``VDD`` and ``VSS`` as plain pins
with no capacitance. The register file's arcs in every corner come from its
typical view. Use them for your functional timing. For shift and capture,
time the block itself on its netlist and SPEF with the mode's SDC.

Each mode's SDC is written by ``write_sdc`` after the project's SDC has been
read with that mode selected (``RRU_MODE``), on the final layout with its
parasitics at all three corners. A session of its own then reads the written
file alone and must reach the same setup and hold slack to 0.1 ps, or the
target fails. The SDC holds the clocks, the case analysis of ``test_mode``
and ``scan_en``, the derates, a ``BUFx4_ASAP7_75t_R`` driver on every input,
6 fF on every output, the top's 320 ps slew limit on every pin (from
c6e407c; the partition's views give their own pins none), the exceptions,
and every port budget (see `Port budgets`_). Every pin and cell that it names is in the delivered netlist. It
has no comments, so the reason for each exception is in the project's
constraints (``constraints/``).

``make handoff`` ends with ``scripts/check_views.py``. It elaborates each
level's RTL with yosys ``read_slang`` and compares the names, directions and
widths of its ports with those of the LEF, each Liberty view, the netlist
and every port that each SDC names. It also checks that each SDC names every
port bit and only instances of the netlist, that each Liberty view states
its corner, and that clock-to-output delays fall from SS to TT to FF. Any
difference fails the target.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_LINK_FINAL``
     - ``build/flow/rru_link/eco/results``
     - partition's final stage folder (``6_final.odb``, ``.gds``, ``.spef``, ``.v``)
   * - ``HANDOFF_TOP_FINAL``
     - ``build/flow/rru_top/eco/results``
     - the top's final stage folder
   * - ``HANDOFF_LINK_VIEWS``
     - ``build/flow/rru_link/views``
     - partition's LEF and Liberty views
   * - ``HANDOFF_OUT``
     - ``build/handoff``
     - output folder, with the sessions' logs under ``logs/``
   * - ``HANDOFF_CORES``
     - 2
     - threads of each OpenROAD session

Outline and pins
----------------

The top places its four partitions in one row, all ``R0``, with ``u_link0``
and ``u_link1`` west of its own region and ``u_link2`` and ``u_link3`` east
of it. Rows 4 um tall run along the south and north edges, under and over
the partitions, for the buffers at the link and client pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Goal
     - c78c615 layouts
     - HEAD, not yet released
   * - Partition outline
     - at most 14,150 um2, 2:1, which is 167.94 um x 83.97 um at 303 rows
     - 174.96 um x 87.48 um (15,305.5 um2)
     - 167.94 um x 83.97 um (14,101.9 um2), signed off (fourth build, 8197ae3)
   * - Top die
     - at most 75,900 um2
     - 795.744 um x 102.06 um (81,213.6 um2)
     - 757.296 um x 98.28 um (74,427.1 um2), routed, not repaired
   * - Channels between partitions
     - at most 10 um
     - 8.208 um
     - 8.316 um

The c78c615 figures come from ``runs/rru_top_clean.rst`` and
``runs/rru_link_clean.rst``, with the areas of their sign-off runs. The
HEAD figures come from the main build's runs in ``runs/rru_link_outline.rst``
and ``runs/rru_top_outline.rst``. The release's figures will replace them.

Every signal pin of the top is on M5 at its north or south edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Edge
     - Layer
   * - ``rru_top``
     - ``fab_req_*``, ``ring_*``, ``scan_*``, ``clk``, ``rst_n``, ``test_mode``
     - north, over the top's region
     - M5
   * - ``rru_top``
     - ``link<i>_*``
     - south, under ``u_link<i>``
     - M5
   * - ``rru_top``
     - ``cli<i>_*``
     - north, over ``u_link<i>``
     - M5
   * - ``rru_top``
     - ``VDD``, ``VSS``
     - straps over the whole die
     - M9
   * - ``rru_link``
     - ``link_*``
     - south
     - M5
   * - ``rru_link``
     - ``cli_*``, ``alloc_*``, ``done_*``, ``clk``
     - north, ``clk`` at the middle of the edge
     - M5
   * - ``rru_link``
     - ``ring_*``, ``scan_*``, ``rst_n``, ``test_mode``
     - west, in its south two thirds
     - M6
   * - ``rru_link``
     - ``VDD``, ``VSS``
     - straps over the whole partition
     - M6

The partition's clock pin now sits at the middle of its north edge, where
the top's north row passes, so the row of partitions is mirror-symmetric
about the top's region. On the c78c615 layouts it was on the west edge, on
M6.

Keep-outs
~~~~~~~~~

The top's LEF obstructs M1 to M9 over its core, which leaves 1.08 um at the
west and east edges free. You must not route over the block, and you reach
its pins from the north and south on M5. The bumps land on its M9 straps
(see `Power`_).

Inside the top, each partition's LEF obstructs M1 to M5 whole and M6 over its
south two thirds. The north third of M6 is open, apart from the partition's
own M6 wires along its north edge, and carries the top's request buses to
the far partitions: ``alloc_``, ``alloc_ready`` and ``done_`` of ``u_link0``
cross ``u_link1``, and those of ``u_link3`` cross ``u_link2``. Every macro has
a 2 um halo. On the c78c615 partition the open band starts at
y = 57.984 um. In the release it starts at (to be filled from the release
run).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Rising edge
     - Use
   * - ``clk``
     - 909 ps
     - 0
     - core and every data port except the ring
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``clk``
     - register ring
   * - ``scan_clk_top``
     - 10 ns
     - 0 ns
     - top in shift and capture
   * - ``scan_clk_l0`` to ``scan_clk_l3``
     - 10 ns
     - 2, 4, 6 and 8 ns
     - ``u_link0`` to ``u_link3`` in shift and capture

Every clock has 27 ps of setup uncertainty and 8 ps of hold uncertainty. The
SDC derates every delay by 5% (early 0.95, late 1.05) and the register
file's cell delays by 10%.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - State
   * - ``func``
     - 0
     - 0
     - normal traffic
   * - ``bist``
     - 0
     - 0
     - the BIST engines own the macros, and the ports are closed
   * - ``shift``
     - 1
     - 1
     - the chains shift, and every clock gate is open
   * - ``capture``
     - 1
     - 0
     - one capture pulse on each scan clock

``test_mode`` is static in every mode. In test mode each partition's ``clk``
pin takes its scan clock and its ring flip-flops follow that pin, so each
partition has exactly one clock. Paths between ``clk`` and ``ring_clk`` enter
synchronizers. They are bounded to one core period and have no hold check.

Port budgets
------------

A budget is the time outside the block. Each counts from the mean clock
arrival of the level's own registers on that clock, with the partitions and
the macros left out, at each corner. The SDC states it as a
``-reference_pin`` on the clock pin of the register nearest that mean at all
three corners. At the top, ``scan_clk_l0`` to ``scan_clk_l3`` clock no
register of the top's own, so the budgets on them count from the ideal
clock edge. Sign-off holds every port register within 45.45 ps (5% of the
period) of the mean. The Liberty views include the clock tree from the
``clk`` pin, so at chip level you need no extra latency. Every budget has a
minimum of 0, so an input may change from the reference edge on, and an
output needs no hold time outside the block.

.. list-table:: ``rru_top`` in ``func`` and ``bist``
   :header-rows: 1

   * - Ports
     - Direction
     - Width
     - Budget
     - Clock
   * - ``fab_req_valid``, ``fab_req_data``
     - in
     - 1, 128
     - 455 ps
     - ``clk``
   * - ``fab_req_ready``
     - out
     - 1
     - 455 ps
     - ``clk``
   * - ``link<i>_rsp_valid``, ``link<i>_rsp_data``, ``link<i>_req_ready``
     - in
     - 1, 128, 1
     - 364 ps
     - ``clk``
   * - ``link<i>_req_valid``, ``link<i>_req_data``, ``link<i>_rsp_ready``
     - out
     - 1, 128, 1
     - 364 ps
     - ``clk``
   * - ``cli<i>_rsp_ready``
     - in
     - 1
     - 409 ps
     - ``clk``
   * - ``cli<i>_rsp_valid``, ``cli<i>_rsp_data``, ``cli<i>_rsp_last``, ``cli<i>_rsp_info``
     - out
     - 1, 128, 1, 11
     - 409 ps
     - ``clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - 4 ns
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - 4 ns
     - ``ring_clk``
   * - ``scan_in``
     - in
     - 16
     - 455 ps
     - ``clk``
   * - ``scan_out``
     - out
     - 16
     - 455 ps
     - ``clk``, falling edge

``rst_n`` is bounded to 909 ps and ``ring_rst_n`` to 4 ns from the pin to
every synchronizer, without a hold check. The partition's own budgets are
derived from these in the specification (section Timing budgets) and are
fixed inside the block.

Shift and capture budgets are in `Scan`_.

Resets
------

Each level samples ``rst_n`` and ``ring_rst_n`` with its own two-stage
synchronizer, so every register has a synchronous reset. The two resets are
independent. You may assert either alone, or both together, and release
them in any order, but both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First transfer after it
   * - ``rst_n``
     - 16 ``clk`` cycles
     - on the first edge at which the port's ready is high. Every ready stays low until the third ``clk`` edge after ``rst_n`` rises.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - the first byte of a frame on the third ``ring_clk`` edge after ``ring_rst_n`` rises

While the logic behind a port is in reset, the port takes nothing and
offers nothing. ``rst_n`` alone clears every request, tag, atomic slot and
stored response and aborts a BIST run. Your link layer must be in the same
reset domain and drop every outstanding response when ``rst_n`` is asserted,
so that no response to a request from before the reset arrives after it.
``ring_rst_n`` alone clears the ring nodes and the ``CONTROL`` registers and
aborts a BIST run, while traffic continues. The interface specification
(section Clocks and resets) gives the behaviour at every port.

Scan
----

The block has 16 scan chains. Chain k runs from ``scan_in[k]`` through chain
k of ``u_link0``, ``u_link1``, ``u_link2`` and ``u_link3``, then through the
top's own segment k, to ``scan_out[k]``. Each level shifts on its own clock,
and the five clocks are staggered 2 ns apart so that the tester supply never
sees all the shift current on one edge.

Every segment ends in a lockup latch (``DLLx1``, open while its clock is
low). Each crossing from one partition to the next goes from an earlier
phase to a later one. The hop from ``u_link3`` back to the top goes from a
later phase to an earlier one. The top captures at 10 ns, while the latch
after ``u_link3`` is closed from 8 to 13 ns, so the top takes the bit that
``u_link3`` held before its 8 ns edge. Each bit moves one place a cycle,
with about 7 ns of setup and 3 ns of hold margin. ``scan_out`` comes from
the lockup latch that ends the top's segment, which opens on the falling
edge of ``scan_clk_top``.

The shift and capture SDC assume this tester timing:

- all five scan clocks have a 10 ns period and a 50% duty cycle, and rise at
  0 ns (``scan_clk_top``), 2, 4, 6 and 8 ns (``scan_clk_l0`` to ``l3``);
- ``test_mode`` is 1, and ``scan_en`` is 1 in shift and 0 in capture;
- ``scan_in`` is budgeted 4 ns on ``scan_clk_l0``, and ``scan_out`` 4 ns from
  the falling edge of ``scan_clk_top``;
- every other input has 4 ns and every output 4 ns on the scan clock of the
  level that registers it: the fabric port and ``ring_in_`` on
  ``scan_clk_top``, ``link<i>_`` and ``cli<i>_`` on ``scan_clk_l<i>``,
  ``ring_out_`` on ``scan_clk_l3``;
- ``ring_clk`` is held by the tester.

Because the budgets on ``scan_clk_l0`` to ``scan_clk_l3`` count from the
ideal clock edge (see `Port budgets`_), a timing run of the top in shift or
capture reads the hold of the 524 partition inputs fed from the top's ports
against that edge. It read -420.1 ps at SS on the c78c615 layouts
(``runs/rru_top_clean.rst``), a ``tool:`` row in ``signoff/pending``. The
project's flat timing check counts those budgets from the partitions' own
flip-flops and read +10.1 ps at SS and +0.1 ps at FF on the same layouts.

The shift simulation on the final netlists (``make scan-sim-top``) gives
each chain's flip-flop count and the number of shift cycles that the tester
sees, and checks that this number is the same whether the tester pulses the
top's clock first or last in a cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - HEAD, not yet released
     - c78c615 layouts (older scan order)
   * - Flip-flops in a partition's chain
     - 389 (chains 0 to 13), 388 (chains 14 and 15)
     - 390 to 391
   * - Flip-flops in the top's own segment
     - 211
     -
   * - Flip-flops in a whole chain, five levels
     - 1,767 and 1,763
     - 1,831 to 1,836
   * - Shift cycles that the tester sees
     - 1,768 and 1,764, in either order
     -

The HEAD figures come from ``make scan-sim-top`` on the partition's final
netlist and the top's netlist after its tree (``runs/rru_top_outline.rst``).
The c78c615 figures come from ``make scan-sim-link`` and ``make
scan-sim-top`` in ``make signoff`` on a clean clone of c78c615
(``runs/rru_top_clean.rst``), where the top's segment came first.

Memory BIST
-----------

Each level has one BIST engine for its own macros (eight in a partition, two
at the top). You drive it over the register ring, in which the top is node 0
and ``u_link0`` to ``u_link3`` are nodes 1 to 4. A frame's hop count
addresses the node.

1. Stop traffic to the level and let its responses drain.
2. Write 1 to ``CONTROL`` bit 0 (``bist_enable``) of the node. The level
   closes its ports and waits eight ``clk`` cycles.
3. If the level is idle, the engine runs March C- on every macro in parallel
   (about 1,300 ``clk`` cycles) and sets ``bist_done``, with ``bist_fail``
   and one bit per failing macro in ``BIST_FAIL_MAP``. If it is not idle, it
   sets ``bist_refused``, writes nothing and reopens the ports.
4. Read ``STATUS`` until ``bist_done`` or ``bist_refused`` is set, then read
   ``BIST_FAIL_MAP``.
5. Write 0 to ``bist_enable``. This clears the result and reopens the ports.

A start is refused unless the level is idle. The top is idle with its
request queue and dispatch stages empty and no atomic slot held, and a
partition with no tag allocated and no flit in its pipelines. The ports stay
closed while ``bist_busy`` or ``bist_done`` is set, so BIST never
overwrites a stored response. Status reaches the ring through synchronizers
and can lag by up to four ``ring_clk`` cycles. The registers and the frame
format are in the interface specification (sections Register ring and
Memory BIST).

Power
-----

Package bumps sit on a 50 um grid centred on the die, with 16 um pads,
alternating ``VDD`` and ``VSS`` in both directions. Each bump lands on the M9
straps of its net under its pad and is fed over the whole pad area. On the
c78c615 die (795.744 um x 102.06 um) this gives 2 rows of 16 bumps, at
y = 26.03 um and 76.03 um, from x = 22.872 um. The release die has (to be
filled from the release run) bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Use
   * - M9
     - 1.8 um wide, 1.0 um apart, a ``VDD`` and ``VSS`` pair every 5.6 um
     - supply only, the block's supply pins
   * - M8
     - the same as M9, crossing it
     - supply only
   * - M7
     - 0.544 um wide, every 5.4 um over the top's region and every 2.7 um over the partitions
     - joins the M8 grid to the partitions' M6 supply pins and to the top's rails
   * - M1, M2
     - rails
     - standard cells of the top

Static IR drop is limited to 3% per rail at 1.25 times the full four-link
load and in staggered shift with random data, summed over both levels, which
the specification splits as 0.5% for the partition and 1.9% for the top at
the workload.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Earlier layouts
     - Release
     - Run
   * - Static IR at 1.25 x workload, summed
     - 2.78% VDD, 2.81% VSS
     - (to be filled from the release run)
     - ``make check-ir`` in ``make signoff`` on a clean clone of c78c615 (``runs/rru_top_clean.rst``)
   * - Static IR in staggered shift, summed
     - 1.62% VDD, 1.67% VSS
     - (to be filled from the release run)
     - same
   * - Partition's and top's share at 1.25 x workload
     -
     - (to be filled from the release run)
     - ``make check-ir``, its summary ``build/checks/ir/ir_summary.txt``
   * - Supply current at 1.25 x workload
     -
     - (to be filled from the release run)
     - the same summary, its power over the supply voltage
   * - Supply current in staggered shift, worst phase
     -
     - (to be filled from the release run)
     - the same
   * - Power at the workload, top with its partitions
     - 315.67 mW
     - (to be filled from the release run)
     - sign-off ``power`` on the top's third repair round of the first pass (``runs/rru_top_eco3.rst``)
   * - Power at the workload, one partition
     - 72.75 mW
     - (to be filled from the release run)
     - sign-off ``power`` on the repaired partition (``runs/rru_link_eco.rst``)

The project's IR script counts each SRAM at 1.8 mW, as the specification
gives it. Sign-off's own ``ir`` check adds 1.8 mW to the power of each SRAM's
view and read 3.78% on ``VDD`` and 3.99% on ``VSS`` at 1.0 x inside
``u_link0`` (the same c78c615 run). That item stands open in
``signoff/pending``, with the script standing in for it.

Estimates
---------

The register file macro has only a typical timing view, which the SDC
derates by 10%. Every timing figure of both levels rests on it and is an
estimate: setup and hold slack, the port budgets, the Liberty views at SS
and FF, and the flat timing across the levels. The power and IR figures rest
on the SRAM's power as stated above and are estimates as well.

Partition views
---------------

The hand-off copies the partition's LEF and Liberty views from the flow's
views folder, unchanged. They are the views on which the top was placed,
routed and judged by sign-off. ``make handoff`` refuses views that are older than the
partition's final database, or newer than the top's, because the top would
then not have been closed on them. The partition's views are written one
corner a session, since with several corners loaded the fast view gets the
slow delays. Its LEF keeps the M6 band open for the top's buses, as
described under `Keep-outs`_.
