Bottrop-RRU specification
=========================

Bottrop-RRU is the split-response reorder unit of a network processor's
memory-cube interface. The cube answers the requests on each of its four
links out of order, and the unit returns the answers of each link to its
client in request order. The unit is built in ASAP7 for 1.1 GHz (909 ps) at
the slow corner (SS, 0.63 V, 100 C), with hold also closed at FF, and it has
two physical levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Synthesized cells
     - Macros
   * - Partition
     - ``rru_link``
     - 4 (``u_link0`` to ``u_link3``)
     - 25,000
     - about 29,700
     - 8 ``fakeregfile_128x64``
   * - Top
     - ``rru_top``
     - 1
     - 16,000 of its own
     - about 12,050 of its own
     - 2 ``fakeregfile_128x64``

The design was planned at about 116,000 placed cells and holds 34 macros.
Its first synthesis, with 64 atomic slots, gave 133,622 cells. The partition
came out at 29,677, about half of it the tag register file and its four
ports, and the slot count does not change it. At 32 slots the top's own
logic drops from 14,914 to about 12,050 cells, which puts the whole design at
about 130,760. The derivation and the runs are in the synthesis record (Cell
counts and the atomic slot count).

The macro is the PDK's 128-word by 64-bit register file with one read and
one write port. It has a typical-only Liberty view and no layout, so its
timing is derated (see `Timing budgets`_) and every figure that rests on it
is an estimate. Every macro is instantiated through ``rru_sram_128x64``,
which ties both of its clocks to the level's core clock and its write mask
high.

The ports, request and response formats, registers, reset behaviour and
ordering rules are given in the interface specification (Bottrop-RRU
interface), which is authoritative for everything seen at the pins. This
document covers how the unit is built.

Function
--------

The top takes one read or atomic request per cycle from the fabric port and
writes it into a 128-entry request queue built from its two macros. At the
queue head it compares the request's 64-byte block with every atomic in
flight, picks the link by the hash of the flow identifier, and hands the
request to that link's partition on its ``alloc_`` port. The head waits while
its block matches an atomic in flight, while its link cannot take a request,
or, for an atomic, while all atomic slots are held. A waiting head blocks
everything behind it, so requests leave the queue in fabric order.

The partition allocates the next of its 128 tags in rising order, writes the
request's fields into the tag register file, and sends the request header
with the tag on its link request port. It accepts one response flit per
cycle from its link. The header's tag is looked up in the tag register file,
and payload flit k is written into macro pair k at the address equal to the
tag. When the oldest tag is complete, its flits are read out and sent on the
client port back to back, and the tag is freed after its last flit has left.
An atomic's slot is reported on ``done_`` when its whole response has
arrived, not when it is released, so that a late older response on the same
link does not hold the slot.

Responses with an unknown tag, a tag that is already complete, or a wrong
length are handled as the interface specification states (sections Link
response port and Simultaneous events). A wrong-length response completes
its tag with the length error flag and is released as one error flit, so it
never stops its link.

Throughput
~~~~~~~~~~

A link delivers at most one 128-bit flit per cycle, which at 1.1 GHz is
128 x 1.1 = 140.8 Gb/s per link, above the 120 Gb/s of a half-width link.
``link_rsp_ready`` is high in every cycle outside reset and BIST, so the
partition takes that full rate and the link alone sets it. The workload run
of the testbench must report at least 140.0 Gb/s for the slowest link, over
a window of at least 2,000 cycles in which every link offers a flit in every
cycle and every client is ready. With 64-byte reads, four of every five link
flits are payload, so each client port must sustain 0.8 flits per cycle, and
the release path is built for one flit per cycle.

Atomic slots
~~~~~~~~~~~~

``ATOMIC_SLOTS`` (``rru_pkg``) is the number of atomics that can be in flight
at once. It is 32, the lowest value of the accepted range of 32 to 80. The
slot count sets most of the top's size, because the hazard match compares
the queue head with every held slot in one cycle, and 32 is the value in the
range that brings the design nearest its planned 116,000 cells.

A slot is taken in the cycle in which its atomic leaves the queue head, and
it can be taken again 10 + R cycles later. R is the link round trip, counted
at the partition's link ports from the edge that takes the request header on
``link_req_`` to the edge that takes the last flit of the response on
``link_rsp_``. The 10 cycles are the unit's own: 4 from the slot's allocation
to the header's transfer, and 6 from the last flit's transfer through the
response pipeline and the ``done_`` report to the first cycle in which the
slot is free. The testbench's ``atomic_rate`` run measures the 10 cycles at
the ports (Bottrop-RRU verification), and the split was read from the hazard
unit's slot registers in a simulation of the same run.

A stream of atomics alone therefore reaches at most
``ATOMIC_SLOTS`` / (10 + R) atomics per cycle, and never more than one. With
32 slots the rate stays at one per cycle up to R = 22 cycles, and with
R = 100 cycles it is 32 / 110 = 0.29 per cycle.

Reads take no slot, but read throughput still depends on the slots. An atomic
that finds every slot held waits at the queue head, and every request behind
it waits with it. In a stream that is half atomics, the reads therefore also
move at no more than ``ATOMIC_SLOTS`` / (10 + R) per cycle, 0.29 at
R = 100, and the fabric port at twice that. Reads alone, and streams with
few enough atomics, are limited only by the links (`Throughput`_).

Atomics to one block are serialized by the hazard match, so a single block
sees at most one atomic per 10 + R cycles.

Partition pipeline
------------------

The RTL of the partition must have exactly the stages below, because the
protocol model in `Protocol models`_ checks this pipeline and the latency
bound depends on its depth. Edge 0 is the rising ``clk`` edge at which the
flit is taken at the ``link_rsp_`` pins. The response path never stalls.
Client back-pressure stalls only the release path.

.. list-table:: Response path
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - 0
     - pin capture
     - none
   * - 1
     - port queue entry
     - none (the queue holds one flit at most, because its output is always taken)
   * - 2
     - framed flit
     - framing by the header's length: header or payload, payload index, last flag
   * - 3
     - decide register
     - tag register file lookup of a header, with the arrival update of edge 3 bypassed
   * - 4
     - response context, tag register file, payload write register, counts
     - decide (drop as stale, length error or store); arrival update on the last payload flit
   * - 5
     - macro word
     - none

.. list-table:: Release path of the oldest tag
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - 4
     - complete bit of the tag
     - arrival update, as above
   * - 5
     - macro read register (pair and address) and its side band
     - head check: complete bit of the oldest unreleased tag, buffer credit, issue of one flit
   * - 6
     - macro output (data stage)
     - macro read
   * - 7
     - client output register
     - the flit passes the empty release buffer

The first flit of a response that is already the oldest is therefore valid
on ``cli_rsp_`` after edge 7, one edge inside the bound of eight rising edges
given in the interface specification. The bound holds whatever
``cli_rsp_ready`` does, because nothing is ahead of the oldest response in
the release path.

The pipeline has these rules:

- The lookup at edge 3 reads the tag register file written up to edge 2.
  The arrival update written at edge 3 belongs to the flit ahead, so the
  lookup compares the header's tag with that update and treats a match as
  not pending. This is the only bypass, and it is needed (see the first
  pipeline case in `Cases for the testbench`_).
- The tag of a response completes at edge 4 and its last payload flit is
  written into its macro at edge 5. The first read of that tag is sampled by
  the macro at edge 6 at the earliest, so no macro word is read at the edge
  at which it is written.
- Every macro word is read at most once after each write. Payload flit k of
  a response is read from pair k only when the release issues flit k, and a
  length error is released without any read. The request queue reads each
  entry once, and March C- writes every word between two reads of it.
- The release issues a flit only while the flits in the macro read register,
  the data stage and the three-entry release buffer number fewer than three.
  The client output port (``rru_port_out``) adds an output register and one
  skid register, and ``cli_rsp_ready`` drives only the output register's load
  enable.
- A tag counts as outstanding from its ``alloc_`` transfer until one cycle
  after its last flit has left the client port. ``alloc_ready`` for the next
  cycle is low when the outstanding tags, the transfer captured in the last
  cycle and a transfer possible in this cycle reach 128.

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
     - core, every data port except the ring
   * - ``ring_clk``
     - 10 ns
     - asynchronous
     - register ring
   * - ``scan_clk_top``
     - 10 ns
     - 0 ns
     - top in shift and capture
   * - ``scan_clk_l0`` to ``scan_clk_l3``
     - 10 ns
     - 2, 4, 6 and 8 ns
     - ``u_link0`` to ``u_link3`` in shift and capture

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Pins
     - State
   * - ``func``
     - ``clk``, ``ring_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal traffic
   * - ``bist``
     - as ``func``
     - as ``func``
     - the BIST engines own the macros and the ports are closed
   * - ``shift``
     - top: the five scan clocks. Partition: ``scan_clk`` on its ``clk`` pin
     - ``test_mode`` = 1, ``scan_en`` = 1
     - chains shift, every clock gate is open
   * - ``capture``
     - as ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - one capture pulse per scan clock

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. The top
has five core clock multiplexers (``rru_clock_mux``), its own and one for each
partition's ``clk`` pin, which takes ``scan_clk_l<i>`` in test mode, and one for
its ring clock. Each partition has one multiplexer that puts its ring
flip-flops on its ``clk`` pin in test mode, so in test mode a partition has
exactly one clock and its own runs time every shift and capture path inside
it. Clock gates are ``ICGx1`` cells behind ``rru_clock_gate`` with the test
enable on ``scan_en``. The flow's constraints leave ``scan_en`` and
``test_mode`` free, so that hold repair also sees the shift paths through
gated registers. The sign-off modes set them by case analysis.

Ring to core signals cross through ``rru_sync``, and counts cross in Gray
code. Every crossing path is bounded to one core period and has no hold
check, because the clocks have no phase relation.

Resets
------

Each level samples each reset with its own two-stage synchronizer
(``rru_reset_sync``), and all registers have synchronous resets, because no
scan flip-flop of the PDK has an asynchronous one. The minimum lengths and the
port behaviour during reset are given in the interface specification,
section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears every request, tag, atomic slot, stored response and count of the core domain, aborts a BIST run and closes every core port. The link layer drops its outstanding responses. The ring keeps running and reads the counts as 0 once the core is out of reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - Clears the ring nodes and the ``CONTROL`` registers and loses any frame on the ring. Traffic on the core clock continues. A BIST run is aborted because its enable falls.

Test
----

Scan
~~~~

Each level has 16 chains of equal length, and the chains are joined at the
top in the order in which the RTL wires the partitions' scan ports.
``scan_in[k]`` enters chain k of ``u_link0``, which continues through chain k
of ``u_link1``, ``u_link2`` and ``u_link3`` (phases 2, 4, 6 and 8 ns) into
chain k of the top (phase 0 ns of the next cycle) and leaves at
``scan_out[k]``. Staggering the shift clocks by 2 ns keeps the tester supply
from seeing all shift current on one edge. The stitching puts the top's own
segments after ``u_link3``, so the partitions' scan pins keep the connections
of the synthesized netlist and only ``scan_out`` is rewired.

Every segment ends in a lockup latch (``DLLx1``, transparent while its own
clock is low) on the launching side. A partition's 16 scan outputs come from
its own lockup latches, and each chain of the top ends in ``scan_lockup_<k>``,
which drives ``scan_out[k]`` through ``scan_out_buffer_<k>``. Each hop between
partitions goes from an earlier phase to a later one, and the latch holds the
bit until the next partition has taken it. The hop from ``u_link3`` to the top
goes from a later phase to an earlier one. The latch of ``u_link3`` opens at
13 ns, so the top takes at 10 ns the bit that the latch has held since 8 ns,
with 7 ns of setup before its next edge and 3 ns of hold. The top's own latch
holds ``scan_out`` from one falling edge of ``scan_clk_top`` to the next,
across its rising edge.

Scan flip-flops are swapped and chains stitched by the project's own
scripts. After the clock tree the top's segments are reordered by clock
arrival. The shift simulation (``make scan-sim-top`` and ``make
scan-sim-link``) runs through every chain on the final netlists and checks the
order, each hop and the length that the tester sees (see the interface
specification, section Scan shift).

Memory BIST
~~~~~~~~~~~

Each level has one engine for its own macros (eight in a partition, two at
the top), started and read back over the ring. It runs March C- on every
macro in parallel at the core clock, 10 operations per word or about 1,300
cycles. A start is refused unless the level is idle, and the ports stay
closed while the engine runs or holds its result, so BIST can never
overwrite a stored response. The registers and the start sequence are in the
interface specification, section Memory BIST.

Register ring
~~~~~~~~~~~~~

The ring is a byte-wide daisy chain on ``ring_clk`` through the top (node 0)
and ``u_link0`` to ``u_link3`` (nodes 1 to 4). Each node delays it by two
cycles, so a frame crosses the five nodes in 10 cycles (100 ns). It carries
configuration, status, counts and BIST control.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle twice as wide as it is tall, at 52%
utilization of cells and macros over the core. The planned areas give its
size:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Cells after scan, clock tree and repair
     - about 4,600 um2
   * - Macros, 8 x 8.36 um x 33.6 um
     - 2,247 um2
   * - Core at 52%, (4,600 + 2,247) / 0.52
     - about 13,200 um2
   * - Outline, w = 2h and w x h = 13,200 um2
     - about 162 um x 81 um

The floorplan script applies the same rule to the synthesized cell area,
grown by the scan flip-flops, the hold buffers and 15% for tree and repair.
The current synthesis gives 174.96 um x 87.48 um.

The eight macros stand in one row across the middle of the partition, below
the reserved M6 band. They form four pairs, and the two macros of a pair face
each other (``MY`` on the west, ``R0`` on the east) across one 8 um channel that
holds their M4 pins and their hold buffers. A pair is 8.36 + 8 + 8.36 =
24.7 um wide, and with 1 um between pairs the row is 4 x 24.7 + 3 x 1 =
102 um wide and 33.6 + 2 x 2 = 37.6 um tall with its 2 um halo. The link
logic lies below the row, the release and client logic above it, and the tag
register file beside it, where the lookup from below and the allocation and
release from above meet.

Link ports are on the south edge, client, ``alloc_`` and ``done_`` ports on the
north edge, and ring, scan, clock and reset pins on the south two thirds of
the west edge. The partition routes on M1 to M6, and its pins are on M5 and
M6. The north third of its height is kept free of its own M6 routing for the
top's buses to the far partitions. In the planned outline that band is
27 um tall and holds 27 / 0.064 = 421 horizontal M6 tracks. The widest bus
that crosses a partition (``alloc_``, ``alloc_ready`` and ``done_`` of
``u_link0`` over ``u_link1``, or of ``u_link3`` over ``u_link2``) has
1 + 135 + 1 + 1 + 7 = 145 wires, about a third of the band.

Top
~~~

The top places the partitions in one row, all ``R0``: ``u_link0`` and ``u_link1``
west of its own region, ``u_link2`` and ``u_link3`` east of it. The channels
between ``u_link0`` and ``u_link1`` and between ``u_link2`` and ``u_link3`` are
8 um wide, within the limit of 10 um. The region between ``u_link1`` and
``u_link2`` is about 90 um by 81 um and holds the queue, hazard match,
dispatch and the two macros at about 55% utilization. Rows about 4 um tall
run along the south and north edges of the die, under and over the
partitions, for the buffers at the link and client pins.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Sum
     - Result
   * - Die width
     - 4 x 162 (partitions) + 90 (region) + 2 x 8 (channels) + about 11 (halos, west gap and margins)
     - about 765 um
   * - Die height
     - 81 (partition) + 2 x 4 (port rows) + 2 x 2 (halos) + 2 x 1.1 (margins)
     - about 95 um

With the current synthesis the floorplan script builds a die of 801.36 um x
102.06 um by the same rule.

The top routes signals up to M7 and supplies up to M9. M8 and M9 carry only
the supply and are wide. M7 straps join the partitions' M6 pins. Package
bumps on a 50 um grid, alternating VDD and VSS, land on the M9 straps, and
each bump is fed over its whole pad area. The planned die holds
(765 - 16) / 50 + 1 = 15 columns and (95 - 16) / 50 + 1 = 2 rows of bumps.

Timing budgets
--------------

Every level is timed at the slow corner with 5% on-chip variation (early
0.95, late 1.05). The register file macro has only a typical view, so its
cell delays take twice that derate (0.90 and 1.10). With 27 ps of setup
uncertainty a core path has 909 - 27 = 882 ps.

The top's port budgets are the external delays at its pins. A partition pin
lies behind the top's own pin buffer and wire, so its budget is the top's
budget plus that delay. A link or client pin of the top sits in the port row
directly under or over its partition, and its path is one ``BUFx4`` and up to
about 80 um of wire across the row to the partition's pin, estimated at 60
to 80 ps at the slow corner. The budgets use 70 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top budget
     - Top's path
     - Partition budget
     - Left inside the partition
   * - ``link_rsp_`` in, ``link_req_`` out
     - 364 ps
     - 70 ps
     - 434 ps
     - 448 ps
   * - ``cli_rsp_`` out, ``cli_rsp_ready`` in
     - 409 ps
     - 70 ps
     - 479 ps
     - 403 ps
   * - ``alloc_``, ``done_``
     - internal
     - up to two partitions of wire
     - 600 ps
     - 282 ps
   * - ``fab_req_``
     - 455 ps
     - top only
     -
     -
   * - ring
     - 4 ns of 10 ns
     -
     - 4 ns
     -

The ``alloc_`` and ``done_`` paths start or end at the top's dispatch and slot
registers in its region and may cross a whole partition, so the top gets
600 ps of them and the partition keeps 282 ps from pin to port register.
The partition's budgets belong to its own configuration and are not locked.

Before clock tree synthesis every level must place with its worst slack at
the slow corner within 45 ps of zero, with scan, clock gates, the derates
and the uncertainty applied.

Power and cell budgets
----------------------

Static IR drop must stay within 3% per rail at 1.25 times the full four-link
load and in staggered shift with random data. Static drop scales with
current, so 3% at 1.25 times the load is 3 / 1.25 = 2.4% at the workload.
The drops of the two levels add, and most of the drop is in the top's grid
between bumps, so the top gets most of it.

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - Static IR, partition
     - 0.5% at 1.0 x load
     - share of the 2.4%
   * - Static IR, top
     - 1.9% at 1.0 x load
     - 2.4 - 0.5
   * - SRAM power
     - 1.8 mW per macro
     - given
   * - Power density
     - about 1.5 W/mm2
     - (34 x 1.8 mW + about 50 mW of logic) / (765 um x 95 um), an estimate
   * - SLVT cells
     - at most 25% of the cells of a level
     -
   * - Hold buffers
     - under 8% of the cell area of a level
     -
   * - Cells
     - at most 50,000 per partition and 32,000 at the top
     - twice the estimate

The project's IR script also reports 1.25 times the workload and staggered
shift, summed over both levels. Hold buffers are kept down by tying the
macros' write masks in the wrapper and by clocking the macros' write ports
ahead of the flip-flops that drive them.

Protocol models
---------------

The ordering rules were model-checked in Murphi with rumur before the RTL was
frozen. Two models are kept in ``model/murphi``, each at the smallest size at
which requests collide. You run them from the root of the repository with
``make model``. The target builds each model under ``build/model`` with rumur
(4 threads) and ``cc -O2 -mcx16``, runs it with a limit of five minutes, and
fails on any error. It also runs each model with its ``FAULT`` constant set,
which breaks one rule on purpose, and fails unless that run fails with the
expected message. Idle fields are undefined in both models, so that states
that differ only in dead data are merged.

Message model
~~~~~~~~~~~~~

``rru_messages.m`` has 2 links with 2 tags each, 2 atomic slots, 2 blocks, a
request queue of 2 entries and 4 fabric requests, each a read or an atomic
to either block on either link. Its steps are the fabric request, the hazard
match and dispatch, tag allocation and the link request, execution by the
cube in each link's dispatch order, the response in any order (good, with a
wrong length, or stale), the done report and the in-order release. A message
that its receiver does not expect in its state is an error.

It checks:

- ownership: a tag holds at most one request, a slot at most one atomic,
  one atomic per block is in flight, and a response reaches the tag that
  holds its request;
- data: a read returns at least the value left by every older atomic to its
  block, and an atomic returns exactly the value left by the atomic before
  it in fabric order;
- order: every link releases in its dispatch order, with the length error
  flag of the response;
- deadlock: from every state, a state in which every request has been
  released can be reached.

Decisions made for the model:

- A response is one message, so its flits and any gaps are left to the
  pipeline model.
- A wrong-length response is taken as proof that the cube has executed the
  request, so an atomic's slot is freed by it.
- A stale response reaches only a tag that is free or complete. One that
  reaches a waiting tag cannot be told from a real one, and the link layer
  must not send it.
- A core reset drops the requests that the link has not executed and every
  outstanding response. The cube keeps the effect of the atomics that it
  executed, so the reference starts again from the memory as the reset left
  it.
- An atomic may take any free slot.
- Because a reset can clear a hang, the deadlock check is also run without
  resets. The states before a reset are the same in both runs.

Pipeline model
~~~~~~~~~~~~~~

``rru_pipeline.m`` runs the partition of `Partition pipeline`_ one clock
cycle per rule, with its registers, the tag register file (pending and
complete bits, length, length error), the allocation and release pointers,
the outstanding count and the macro words. Its link sends a header and
payload flits, back to back or with gaps, as a good, wrong-length or stale
response, and its client drops ``cli_rsp_ready`` at random. The main run has
2 tags, responses of one or two payload flits (two macro pairs), 4 requests,
one stale and one wrong-length response. A second run has 3 tags and no
stale response, so that the release can fill its buffer.

It checks:

- that each header is decided as the interface specification rules at its
  acceptance (stale, length error or store), which is how a lost arrival
  update shows;
- that no macro word is read at the edge at which it is written, that every
  word is written before it is read, and that it holds the flit of its own
  response;
- that no flit is lost in the release buffer, and that the client sees every
  response in allocation order with the right flit count, ``last`` and
  length error flag;
- that a tag is allocated only after its previous response has left the
  client port;
- the latency bound, for every response that is the oldest when its last
  payload flit arrives;
- deadlock: from every state the model switches to a schedule in which the
  client is always ready, no request is offered and the link sends every
  outstanding response back to back, and the partition must then be empty
  within 40 cycles.

Decisions made for the model:

- It follows the registers of the RTL as listed in `Partition pipeline`_.
- ``link_req_ready`` is always high. Back-pressure on the link request port
  holds allocation, which the testbench covers.
- A stale header taken on the same edge as the ``alloc_`` transfer of its
  tag's next request is looked up after that allocation is written, so it
  completes the new request. The model's link sends stale headers only
  where the rules of the interface specification call them stale.
- A wrong-length response completes its tag when the last payload flit that
  its header announces has been taken, like a good one.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 40

   * - Run
     - States
     - Time
     - Result
   * - messages
     - 1,242,024
     - 46 s
     - no error
   * - messages, ``RESETS=1``
     - 2,693,616
     - 110 s
     - no error
   * - pipeline
     - 4,456,309
     - 40 s
     - no error
   * - pipeline, ``TAGS=3``, no stale response
     - 2,344,816
     - 24 s
     - no error

The whole ``make model`` takes about 8 minutes. The first flit of an oldest
response reaches the client port after 7 edges in every state (a run with a
bound of 6 fails and one with 7 passes), and the slowest drain takes 37
cycles (a limit of 36 fails). The models found three rules that the RTL
must keep: the bypass of the arrival update into the lookup, the count of
the transfer in flight in the allocation bound, and the credit that covers
the read register and the data stage as well as the buffer. Each is one of
the broken variants below.

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 14 40 46

   * - Variant
     - Broken rule
     - Failure
   * - messages 1
     - a read passes the hazard match
     - read missed an older atomic to its block
   * - messages 2
     - a wrong-length response is dropped
     - liveness: a request is never released
   * - messages 3
     - a core reset keeps the link's responses
     - a response arrived for a tag that is not waiting
   * - messages 4
     - a wrong-length atomic makes no done report
     - liveness: a request is never released
   * - pipeline 1
     - no bypass of the arrival update
     - header decided otherwise than in order of arrival
   * - pipeline 2
     - one flit of credit too many
     - client flit lost in a full buffer
   * - pipeline 3
     - allocation bound without the transfer in flight
     - request accepted before its tag left the client port
   * - pipeline 4
     - arrival update and head check registered once more
     - first flit of the oldest response later than the bound

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model covers the register ring, BIST, misaligned requests, the
response status or the flow hash. The message model has no flits and a
queue of two entries. The pipeline model has no reset, no done report and
no counts, and its link request port is always ready. All sizes are far
below the design's 128 tags, 32 slots and 128 queue entries, and every
run allows at most one reset, one stale and one wrong-length response.

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of a broken variant is a case that the testbench must
run on the real design.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - From
     - Run
   * - A read to the block of an atomic that is in flight on another link, whose link answers late: the read waits for the done report and returns the value after the atomic
     - messages 1
     - ``+test=errors``, ``+test=random``
   * - A wrong-length response to the oldest tag of a link, with traffic on the other links: one error flit, and every link continues
     - messages 2
     - ``+test=errors``
   * - ``rst_n`` alone while the cube has executed an atomic whose response is still on the link: the link model drops it, and the first request after the reset is answered correctly
     - messages 3
     - ``+test=reset_core``
   * - A wrong-length response to an atomic: its slot is freed, and a younger read and atomic to its block are dispatched
     - messages 4
     - ``+test=errors``
   * - A stale header for tag T in the cycle right after the last payload flit of T's response, good and wrong-length: it is dropped and counted, and T is released unchanged
     - pipeline 1
     - ``+test=errors``, ``+test=random``
   * - Several two-flit responses complete while ``cli_rsp_ready`` is low, then ready returns: no flit lost, duplicated or reordered
     - pipeline 2
     - ``+test=backpressure``
   * - More requests to one link than it has tags, with no response: exactly 128 are taken, and the next only after the first response has left
     - pipeline 3
     - ``+test=workload``
   * - A response whose tag is the oldest: its first flit is valid within eight edges of its last payload flit
     - pipeline 4
     - every run
