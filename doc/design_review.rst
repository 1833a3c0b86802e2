Bottrop-RRU design review
=========================

The plan was reviewed before design work by working concrete cases through
it. The table keeps each failing case that the review showed, with the fix
now in the specification and the run that covers it. The last rows were found by the protocol models (see the
specification, section Protocol models). No target was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 40 9 28 23

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The client or link request port sends a flit twice or loses one when the receiver drops ready, because the output stage sees ready only through a flip-flop.
     - high
     - The incoming ready drives the load enable of its own output register, which has a skid register behind it. Every other input is captured by a flip-flop first.
     - ``+test=backpressure`` (ready toggled every cycle), placement runs of the flow against the partition's 479 ps and 434 ps budgets
   * - A two-flit read at 0x1030 touches block 0x41 while an atomic to 0x1040 is in flight. The hazard match sees only block 0x40, so the read may overtake the atomic on another link.
     - medium
     - Requests are aligned to their length. A request that is not is counted in ``MISALIGNED_COUNT``, sent on and matched by its first block, and its order on the other block is free.
     - ``+test=errors``, ``+test=random``
   * - An atomic answered early waits for its release behind a late older response on its link, holding its slot, so every request to its block stalls all links.
     - medium
     - The slot is freed by the done report when the atomic's whole response has arrived. The atomic-only rate is stated as ``ATOMIC_SLOTS`` / (10 + R).
     - ``+test=errors`` (atomic answered before an older response), message model
   * - With at most one request per cycle over four links, short responses cannot keep a link busy in every cycle, so the throughput window never occurs.
     - medium
     - The workload uses 64-byte reads spread evenly over the links, and each link model keeps a backlog of responses.
     - ``+test=workload``, ``FIGURE link_gbps`` against 140.0
   * - Two macro rows need 67.2 um in the middle of a tall partition that offers 54 um, and a tall 2:1 outline contradicts the die width.
     - high
     - The partition is wide (162 um x 81 um planned) with one row of four facing pairs. The top is one row with its region between ``u_link1`` and ``u_link2``.
     - floorplan check (``scripts/check_floorplan.py``), placement runs of the flow
   * - After ``rst_n`` alone the link still delivers responses to old tags. The first new request gets tag 0 and is completed with the old tag 0's data, and a stale atomic response frees a slot early.
     - high
     - The link layer is in the core reset domain and drops its outstanding responses. A response to a tag that is not allocated is dropped and counted.
     - ``+test=reset_core``, ``+test=errors`` (stale responses), message model with ``RESETS=1``
   * - In test mode the partition's core and ring flip-flops get two clock pins from two top-level multiplexers, and the skew between them is timed by neither level.
     - medium
     - Each partition has its own ring clock multiplexer that puts its ring flip-flops on its ``clk`` pin in test mode, so each partition has one test clock.
     - partition sign-off in ``shift`` and ``capture``, scan shift simulation on the final netlists
   * - The top has no rows for the buffers of its 1,040 link pins, so every link net must climb to the top's region or squeeze through a channel.
     - medium
     - Rows about 4 um tall run along the die's south and north edges. Link and client ports are registered inside the partitions and only buffered at the top.
     - placement runs of the top, floorplan check
   * - The top was given 1.0% of IR drop, while the drop between alternating bumps on thin M9 is about 2.6%, and the partition needs only about 0.2%.
     - high
     - Partition 0.5% and top 1.9% at the workload (2.4% in all, 3% at 1.25 times the load), with wide supply-only M8 and M9 and each bump fed over its pad area.
     - sign-off ``ir`` at both levels, the IR script at 1.25 times the load and in staggered shift
   * - Hold buffers at the macro inputs, with the write masks driven, take about 9% of the cell area, over the 8% limit. Gated registers miss shift hold repair while ``scan_en`` is held at 1.
     - medium
     - Write masks are tied in the wrapper, the macros' write clocks arrive ahead of their driving flip-flops, and the flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - hold-buffer area script at each level after routing, sign-off hold in ``shift``
   * - A legal three-flit read at 0x30 covers 0x30 to 0x5F and so crosses into the next block, where it can miss an atomic in flight.
     - medium
     - A request is aligned when address bits 3:0 are zero and address bits 5:4 plus the flit count are at most four. Requests that break the rule are counted and their order is free.
     - ``+test=errors`` (three-flit read at 0x30 with an atomic at 0x40), ``+test=random``
   * - A wrong-length response that is dropped leaves its tag waiting forever. Its link stops releasing, its tags run out, the queue head waits for that link, and all links stop.
     - high
     - An allocated tag with a wrong length completes with ``length_error`` and is released in order as one error flit. An atomic's slot is reported done. Only responses to unallocated or completed tags are dropped.
     - ``+test=errors``, message model variants 2 and 4
   * - The order of an older read and a younger atomic to one block was neither enforced nor declared free.
     - medium
     - Declared free. The read may return the value before or after the atomic, and the reference model accepts either.
     - ``+test=errors`` and ``+test=random`` with unequal link delays
   * - A BIST run started during traffic writes March data over stored responses.
     - high
     - A BIST start is refused unless the level is idle, and the ports are held closed while BIST runs or holds its result.
     - ``+test=bist``
   * - A duplicate header for tag T taken in the cycle after the last payload flit of T's response is looked up before T's arrival update is written, and its payload overwrites T's data.
     - high
     - The lookup compares the header's tag with the arrival update written on the same edge and treats a match as not pending.
     - pipeline model variant 1, ``+test=errors``, ``+test=random``
   * - An allocation bound that counts only the tags already outstanding lets a request through on the cycle after the last free tag was taken.
     - high
     - ``alloc_ready`` also counts the transfer captured in the last cycle and the one possible in this cycle.
     - pipeline model variant 3, ``+test=workload`` (all 128 tags allocated)
   * - A release credit that ignores the flits in the macro read register and the data stage overflows the release buffer while the client is not ready.
     - high
     - The credit counts the buffer, the read register and the data stage against the buffer's three entries.
     - pipeline model variant 2, ``+test=backpressure``
   * - A stale header taken on the same edge as the ``alloc_`` transfer of its tag's next request completes that request, which the interface rules leave open.
     - low
     - None in the design. The specification states that such a header belongs to the new request, and the testbench sends stale responses only while the tag cannot be allocated again.
     - pipeline model

Changes after the first full pass
---------------------------------

Four changes to the plan were reviewed in the same way: ``ATOMIC_SLOTS`` from
64 to 32, the outline goals, the scan order with the top's segments last, and
the partition's clock pin. The clock pin's place is a design choice beyond
the plan, so it was also given to a reader who had no part in it, with only
the requirements and the plan. The last four rows are that reader's.

.. list-table::
   :header-rows: 1
   :widths: 40 9 28 23

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - At 32 slots and a link round trip R of 100 cycles a slot is held 10 + R = 110 cycles, so atomics alone run at 32 / 110 = 0.29 a cycle, and with half the requests atomic the reads queued behind a waiting atomic drop to the same 0.29 a cycle. The specification said that read throughput does not depend on the slot count.
     - medium
     - ``ATOMIC_SLOTS`` stays 32, the value in the accepted range of 32 to 80 nearest the planned 116,000 cells (about 130,760 at 32). The specification and the interface specification state the atomic rate ``ATOMIC_SLOTS`` / (10 + R), with the 10 cycles measured in simulation (4 from allocation to the link header, 6 from the last response flit to the free slot), and that the reads behind an atomic waiting for a slot wait with it.
     - ``+test=atomic_rate``: 0.2909 atomics and 0.2909 reads a cycle at a mean R of 100.67 cycles, within 1% of 32 / 110, slot held 10 cycles, no read ahead of an older atomic
   * - With the top's segments last, ``scan_in`` is first taken by ``u_link0`` at 2 ns. Left on ``scan_clk_top`` with a 4 ns budget, it misses setup by 2 ns, and ``scan_out`` is now launched at the top's phase.
     - low
     - ``scan_in`` is budgeted on the rising edge of ``scan_clk_l0`` and ``scan_out`` on the falling edge of ``scan_clk_top``, where the top's lockup latches open.
     - sign-off slack in ``shift`` and ``capture``, ``make scan-sim-top`` on the final netlists (order, each hop, the tester's chain length)
   * - A 2:1 core of whole 0.27 um rows at 52% needs 303.5 rows. 303 rows give 14,102 um2 (52.2%) and 304 rows 14,193 um2, over the 14,150 um2 goal.
     - low
     - The goal stands and the partition takes 303 rows. The floorplan check holds the final layout's utilization to 51% to 53%.
     - sign-off ``goals`` (die area), ``make check-final-floorplan``
   * - All partitions are R0, so a clock pin moved to the east edge only moves the 353 um top route from ``u_link0`` to ``u_link3``.
     - low
     - The pin is at the middle of the north edge, so the longest top route is about 269 um and the row is mirror-symmetric.
     - ``make clock-insertion`` at both levels and flat timing (``make check-flat-timing``) on the final layouts
   * - Moving the pin does not mend the setup miss at SS on ``cli<i>_rsp_ready``. Setup at SS depends on how early the partition's clock is there, and the partition's budgets (479 ps, 434 ps) leave nothing for the clock offset between the levels or for the derate on the clock paths that they do not share.
     - high
     - Open. The flat timing of the layouts at the new outline decides it. If it still misses, the partition's inputs from the top get a setup margin and a negative minimum input delay sized from the worst copy, or the top lands each pin later at SS.
     - flat timing, every crossing endpoint in every mode at SS and FF
   * - With the pin on the north edge the link output stage is the partition's furthest register group, so ``link<i>_req_ready``, which drives a load enable as ``cli<i>_rsp_ready`` does, may become the worst crossing at FF.
     - medium
     - None in the design. Flat timing covers the link ports of all four copies.
     - flat timing
   * - The floorplan settings said that the top reaches every copy over the same length of wire. The routes are about 268 um to the outer copies and 92 um to the inner ones, so the copies see different wire delay between the corners.
     - medium
     - The comment states the mirror symmetry only. The top's balance buffers each partition's route at a 40 um pitch, so that its delay is made of buffers.
     - ``make clock-insertion`` on the top, flat timing
   * - The top's constraints still ran the chains from the top through ``u_link0`` to ``u_link3`` and budgeted ``scan_in`` on ``scan_clk_top``.
     - medium
     - The constraints follow the new order (see the row on ``scan_in`` above).
     - sign-off slack in ``shift``, ``make scan-sim-top``

Checked without a fault: the hop from ``u_link3`` (8 ns) through its lockup
latch to the top (10 ns) moves each bit exactly one place, with 7 ns of setup
and 3 ns of hold. The top's own lockup latch at ``scan_out`` adds one cycle
at the strobe, so a chain is one cycle longer than its flip-flop count in
either tester order, which the scan shift simulation checks. The reader also
found no fault in the die areas (14,102 um2 and about 75,470 um2), pin access
on M5 under the M6 keep-out, the partition's own tree from the north-middle
root, test mode through the top's clock multiplexers, the ring clock
multiplexer inside the partition, or the partition's port budgets apart from
the row above.

Found while building the levels at the outline
----------------------------------------------

These cases were found in the flow's and sign-off's reports of the builds
recorded in ``runs/rru_link_outline.rst`` and ``runs/rru_top_outline.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 9 28 23

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The partition's timing views give its pins no slew limit, and the top's constraints set none, so no repair buffered the top's nets into the far partitions: up to 430 um of wire, 2.53 ns of slew at ``u_link0/scan_in[12]``, and a view hold time of 125 ps at 481 ps of slew.
     - high
     - The top's constraints hold every pin to 320 ps (c6e407c). The top has not been routed with it.
     - sign-off ``electrical`` and ``slack`` on the routed top
   * - The floorplan and placement stages read the constraints through a one-line SDC that only sources them, and did not list them, so a change to the constraints left placement's repair as it was. The top's stages from the tree on read the partition's views without listing them.
     - medium
     - Both are listed as inputs (c6e407c).
     - the stage stamps (``flow/stage.py``)
   * - The repair after routing slowed cells for hold without looking at slew: on the routed top its 117 swaps took hold from -135.8 to -172.5 ps, since a partition pin's hold time grows with its slew.
     - medium
     - A slower cell is kept only if every load of its outputs stays within 95% of 320 ps (c6e407c). On the partition's fourth build the stage kept one such swap.
     - the repair's log, sign-off ``electrical``
   * - The tree's repair put each macro's clock buffer at the macro's clock pins, in the short rows of the pin channel, whose supply rails read the partition's worst static drop (VSS 0.50063% against 0.5% on the third build).
     - low
     - The buffer stands at the pins' x in the row above or below the macro's halo (``flow/cts_repair.tcl``).
     - sign-off ``ir``
   * - The top's 16 scan lockup latches, which drive ``scan_out`` from the north port row, are clocked 120.8 ps after the port registers' mean at SS on the routed top, against 45.45 ps of port skew.
     - high
     - Open, not yet diagnosed.
     - sign-off ``clocks``
   * - The repair stage's cell ECO on the routed top (100 cells) left 989 router violations after the first iteration of its route.
     - medium
     - Open. With the nets into the partitions buffered from placement, the top should need far fewer cells after routing; the stage fails on any violation that its route leaves.
     - the repair stage's route report
