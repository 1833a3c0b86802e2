Bottrop-RRU interface
=====================

Bottrop-RRU takes read and atomic requests from the fabric, sends each one
out of one of four memory-cube links, and returns the responses of each link
to its client port in request order. This document gives everything that is
seen at the ports and through the register ring of ``rru_top`` and of its
partition ``rru_link``. The testbench and the reference model are written
from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - Core clock, 909 ps (1.1 GHz). Every data port but the ring is timed on it.
   * - ``rst_n``
     - Core reset, active low, synchronous inside each level. Minimum length 16 ``clk`` cycles.
   * - ``ring_clk``
     - Register ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - Ring reset, active low. Minimum length 4 ``ring_clk`` cycles (40 ns).
   * - ``test_mode``
     - 1 selects the scan clocks in place of ``clk`` and ``ring_clk``. Static in every mode.
   * - ``scan_en``
     - 1 shifts the scan chains and opens every clock gate.
   * - ``scan_clk_top``, ``scan_clk_l0`` to ``scan_clk_l3``
     - Top level only. Scan clocks of the top and of ``u_link0`` to ``u_link3`` in test mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Scan chains, stitched in the layout. At the top ``scan_in`` enters ``u_link0`` and ``scan_out`` leaves the top's own lockup latches. In the partition's RTL ``scan_out`` is tied low.

Both resets are sampled by a two-flip-flop synchronizer in their own domain
at each level, so a reset reaches the logic two cycles after the pin and is
released two cycles after the pin rises. The minimum lengths cover the
synchronizers, the deepest pipeline and the handshakes between the clocks.
Both clocks must run during a reset.

While the logic behind a port is in reset, the port accepts nothing:
``fab_req_ready``, ``alloc_ready`` and ``link_rsp_ready`` are low, and
``link_req_valid``, ``cli_rsp_valid`` and ``done_valid`` are low. These
outputs are driven low from the third ``clk`` edge after ``rst_n`` falls
until the third edge after it rises. ``fab_req_ready`` may rise on the third
edge after ``rst_n`` rises. ``alloc_ready`` and ``link_rsp_ready`` rise on the
fourth unless BIST holds them low. The valid outputs may rise on any later
edge.
``cli_rsp_last`` and ``cli_rsp_info`` are zero from the sixth edge after
``rst_n`` falls until the first flit after the reset.

A reset of one domain alone:

- ``rst_n`` alone clears every request, tag, atomic slot, stored response and
  status counter of the core domain, and aborts a BIST run. The ring keeps
  running, and a counter read over the ring shows 0 once the core is out of
  reset (up to four ``ring_clk`` cycles later). The link layer is in the core
  reset domain and drops every outstanding response, so no response to a
  request from before the reset arrives after it. A response that does
  arrive with an unknown tag is dropped and counted (see below).
- ``ring_rst_n`` alone clears the ring nodes and the ``CONTROL`` registers,
  and loses any frame on the ring. Traffic on the core clock continues. A
  BIST run in progress is aborted because its enable falls.

The first transfer after a reset may take place on the first edge at which
the corresponding ready is high.

Fabric request port (top)
-------------------------

One request moves on each rising ``clk`` edge at which ``fab_req_valid`` and
``fab_req_ready`` are both high. ``fab_req_valid`` must stay high and
``fab_req_data`` stable until the request moves.

.. list-table:: Request format (``fab_req_data``, ``alloc_data[127:0]``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - 0 read. 8 to 15 atomic (the cube defines the operation; 8 is fetch-and-add of the 64-bit operand to the 64-bit word at the address). 1 to 7 are reserved and are handled as reads.
   * - 5:4
     - ``length``
     - Number of 16-byte flits minus one (one to four flits)
   * - 39:6
     - ``address``
     - 34-bit byte address
   * - 55:40
     - ``flow``
     - Flow identifier, picks the link
   * - 63:56
     - ``source``
     - Source identifier, returned with the response
   * - 127:64
     - ``operand``
     - Operand of an atomic, zero for a read

A request is aligned when address bits 3 to 0 are zero and address bits 5 to
4 plus the number of flits is at most four, so that it stays inside one
64-byte block. The block of a request is address bits 33 to 6. A request
that is not aligned is counted in ``MISALIGNED_COUNT``, sent on as usual, and
matched by the block of its first byte only, so its order against atomics on
the other blocks that it touches is free.

Link choice. The link of a request is the exclusive OR of the four 4-bit
groups of ``flow``, reduced to two bits:
``link = f[1:0] ^ f[3:2] ^ f[5:4] ^ ... ^ f[15:14]``.

Ordering at the top. Requests are dispatched to the links in fabric order,
one per cycle at most, from one queue of 128 entries. Each link request port
sends its headers in fabric order. Headers of different links are not
ordered, because a request that waits for its link can be passed by younger
requests to other links. The head of the queue waits while any of the
following holds:

- its block equals the block of an atomic in flight;
- it is an atomic and all ``ATOMIC_SLOTS`` (32) atomic slots are held;
- its link cannot take a request (no free tag, or the dispatch stage toward it is full).

A waiting head blocks every request behind it. The top holds up to 136
requests, the head included, before ``fab_req_ready`` falls. An atomic holds
its slot from dispatch until its link reports the atomic's whole response on
``done_``. A slot freed on ``done_`` in cycle N can be taken, and no longer
blocks a matching request, from cycle N+1. Dispatch of an atomic in cycle N
blocks a matching head from cycle N+1, so no request passes an older atomic
to the same block.

Atomic rate. Let R be the link round trip of an atomic, from the edge that
takes its header on ``link<i>_req`` to the edge that takes the last flit of its
response on ``link<i>_rsp``. A slot can be taken again 10 + R cycles after it
was taken, so a stream of atomics alone moves at most ``ATOMIC_SLOTS`` /
(10 + R) requests per cycle (32 / 110 = 0.29 at R = 100 cycles), and at most
one. Because an atomic that waits for a slot holds the queue head, the
requests behind it wait too. In a stream that is half atomics, the reads
therefore move at no more than the same rate (0.29 per cycle at R = 100).
Reads are otherwise limited only by their links.

Order that is free. An older read and a younger atomic to the same block are
not ordered: the read may be executed before or after the atomic and may
return either value. Reads to one block are not ordered against each other
when they go to different links. Requests on one link reach the cube in
dispatch order.

Link request port
-----------------

``link<i>_req_valid``, ``link<i>_req_ready`` and ``link<i>_req_data`` at the top,
``link_req_*`` on a partition. One request header moves per cycle with the
same handshake as the fabric port. The header is the request with
``source`` replaced by the tag: bits 63:56 are ``{1'b0, tag[6:0]}``. Every other
field is passed unchanged.

Link response port
------------------

``link<i>_rsp_valid``, ``link<i>_rsp_ready`` and ``link<i>_rsp_data`` at the top,
``link_rsp_*`` on a partition. One flit moves per cycle. A response is a
header flit followed by its payload flits, back to back or with gaps, and
responses follow each other without interleaving.

.. list-table:: Response header flit (``link_rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``tag``
     - Tag of the request answered
   * - 9:8
     - ``length``
     - Number of payload flits minus one
   * - 11:10
     - ``status``
     - 0 good, 1 to 3 an error code of the cube, passed to the client
   * - 7, 127:12
     - reserved
     - Ignored

A read of N flits is answered with N payload flits, flit 0 holding bytes 0
to 15 of the request's address. An atomic is answered with as many payload
flits as it requested; flit 0 bits 63:0 hold the old value of the word.

A link layer sends exactly one response for each header that it takes. Any
other response is an error. It is dropped and counted as stale if its tag is
free or complete when its header is taken, and otherwise it is taken as the
response of the request that holds the tag.

Response checks, in order:

- tag not allocated, or already complete: the header and its payload flits
  (as many as the header's length gives) are accepted and dropped, and
  ``STALE_COUNT`` is incremented. No done report is made.
- tag allocated, but the header's length differs from the request's: the
  payload flits are accepted and dropped, ``LENGTH_ERROR_COUNT`` is
  incremented, and the tag completes with the length error flag. It is
  released in order as one flit of zero data with ``last`` high and the
  length error flag set in ``info``. The tag completes when the last payload
  flit that the header announces has been taken. An atomic's slot is
  reported done.
- otherwise payload flit k is stored for the tag, and the tag completes when
  its last payload flit has been accepted. An atomic's slot is reported done
  at that point, not at its release.

``link_rsp_ready`` is high in every cycle outside reset and BIST, so a link
can deliver one flit in every cycle (140.8 Gb/s at 1.1 GHz).

Client response port
--------------------

``cli<i>_rsp_valid``, ``cli<i>_rsp_ready``, ``cli<i>_rsp_data[127:0]``,
``cli<i>_rsp_last`` and ``cli<i>_rsp_info[10:0]`` at the top, ``cli_rsp_*`` on a
partition. Responses of link i leave on client port i in the order in which
their requests were dispatched to link i, one flit per cycle while
``cli_rsp_ready`` is high, with ``last`` on the final flit. ``info`` is constant
over a response.

.. list-table:: ``cli_rsp_info``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``source`` of the request
   * - 9:8
     - ``status`` from the response header
   * - 10
     - ``length_error``: the response was dropped for a wrong length

Latency bound. If a response's tag is the oldest allocated tag of its link
when its last payload flit is accepted, and ``cli_rsp_ready`` is high, then
``cli_rsp_valid`` is high with its first flit within eight rising edges after
the edge that accepted that last flit.

Partition ports toward the top
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``alloc_valid``, ``alloc_ready``
     - in, out
     - 1
     - Handshake of a dispatched request
   * - ``alloc_data``
     - in
     - 135
     - Bits 127:0 the request, bits 134:128 its atomic slot (an atomic only)
   * - ``done_valid``
     - out
     - 1
     - High for one cycle for each atomic whose response has fully arrived
   * - ``done_slot``
     - out
     - 7
     - Slot number of that atomic

``alloc_ready`` is low while the tags that are allocated or may still be
taken reach 128. A tag counts from its ``alloc_`` transfer until the cycle
after the last flit of its response leaves the client port. The ready is
registered, so it can fall up to two cycles before the last tag is taken. It
also falls while the link request port is stalled, once six requests wait in
the partition. Tags are allocated in rising order, wrapping from 127 to 0,
and are freed in the same order as their responses are released, so the tag
of a request is its dispatch number on that link modulo 128. A freed tag is allocated again no earlier than the
cycle after the last flit of its response leaves the client port. A response
to the freed tag that arrives later is stale unless the tag has been
allocated again. A header taken on or after the edge of the ``alloc_``
transfer that takes the tag again belongs to the new request.

``done_`` has no ready. The top takes one report per link per cycle.

Register ring
-------------

The ring is a chain of byte-wide registers on ``ring_clk`` through the top
(node 0) and ``u_link0`` to ``u_link3`` (nodes 1 to 4), entered at
``ring_in_valid`` and ``ring_in_data[7:0]`` and left at ``ring_out_valid`` and
``ring_out_data[7:0]``. Each node delays the ring by two ``ring_clk`` cycles.
A frame is four bytes on consecutive cycles with ``valid`` high. Frames may
follow each other directly; a byte counter in each node restarts whenever
``valid`` is low.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7:6
     - Command: 0 empty, 1 read, 2 write, 3 reply
   * - 0
     - 5:4
     - Zero
   * - 0
     - 3:0
     - Hop count: 0 addresses the first node reached
   * - 1
     - 7:0
     - Register address
   * - 2
     - 7:0
     - Data bits 15:8
   * - 3
     - 7:0
     - Data bits 7:0

A node that sees a read or write with hop count 0 performs it and sends the
frame on as a reply: a read carries the register's value in bytes 2 and 3,
a write carries the data written. A read or write with a nonzero hop count
is sent on with the hop count decremented. Empty frames and replies pass
unchanged. A frame for a node beyond the last leaves the ring as a read or
write whose hop count is reduced by five, modulo 16. The first byte of a
frame may be sampled on the third ``ring_clk`` edge after ``ring_rst_n`` rises. Unmapped addresses read as 0,
and writes to them or to read-only registers are ignored.

.. list-table:: Registers of every node
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x52A0 at the top, 0x52A1 in a partition
   * - 0x01
     - ``CONTROL``
     - read, write
     - Bit 0 ``bist_enable``. Bits 15:1 read 0. Reset 0.
   * - 0x02
     - ``STATUS``
     - read
     - Bit 0 ``bist_busy``, bit 1 ``bist_done``, bit 2 ``bist_fail``, bit 3 ``bist_refused``, bit 4 ``idle``
   * - 0x03
     - ``BIST_FAIL_MAP``
     - read
     - One bit per macro that failed its last BIST run. In a partition bit 2k is the low half (data bits 63:0) of pair k and bit 2k+1 its high half. At the top bit 0 is the queue's low half and bit 1 its high half.
   * - 0x04
     - ``MISALIGNED_COUNT`` (top), ``STALE_COUNT`` (partition)
     - read
     - 16-bit wrapping count
   * - 0x05
     - ``LENGTH_ERROR_COUNT`` (partition only)
     - read
     - 16-bit wrapping count

Status values are carried from the core clock to the ring clock by
synchronizers and can lag the core by up to four ``ring_clk`` cycles. Counts
cross in Gray code, so a read gives either the old or the new value. A count
read while a core reset takes effect is undefined.

Scan shift
----------

In shift (``test_mode`` = 1, ``scan_en`` = 1) the five scan clocks run at
10 ns with a 50% duty cycle, and rise at 0 ns (``scan_clk_top``) and at 2, 4, 6
and 8 ns (``scan_clk_l0`` to ``scan_clk_l3``). A shift cycle holds one rising
edge of each clock. Chain k runs from ``scan_in[k]`` through chain k of
``u_link0`` to ``u_link3`` and of the top to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Timing in shift
   * - ``scan_in[k]``
     - Driven at most 4 ns after a rising edge of ``scan_clk_l0`` and held to
       the next one, at which ``u_link0`` takes it.
   * - ``scan_out[k]``
     - Changes after each falling edge of ``scan_clk_top`` and is valid from
       1 ns after the following rising edge to the next falling edge. Strobe
       it in that window.

A bit that ``u_link0`` takes from ``scan_in[k]`` in one cycle is strobed at
``scan_out[k]`` L cycles later, where L is the number of flip-flops in the
chain plus one. The chains link QN to SI, so a chain with an odd number of
flip-flops inverts the bit, and the latches do not. L is the same whether you
pulse the top last in each cycle, as the phases give, or first:

- With the top last, every hop moves a bit one place per cycle, the hop from
  ``u_link3`` to the top included. The top's latch opens only at the falling
  edge of ``scan_clk_top`` in the next cycle, so the strobe sees the bit one
  cycle after the top's last flip-flop takes it.
- With the top first, the top takes at the start of a cycle the bit that the
  latch of ``u_link3`` has held since the cycle before, which adds the cycle at
  that hop. The strobe follows the top's edge in the same cycle and sees the
  value from before it, which adds none.

A partition's own chain, seen at its ports, is as long as its flip-flop count,
because the next level takes its latch's output at its next rising edge.

.. list-table:: Chain lengths at HEAD (partition's final layout, top after its tree)
   :header-rows: 1

   * - Chains
     - Flip-flops in each partition
     - Flip-flops in the top
     - Flip-flops in all
     - L (cycles)
   * - 0 to 13
     - 389
     - 211
     - 1,767
     - 1,768
   * - 14 and 15
     - 388
     - 211
     - 1,763
     - 1,764

The final layout's figures are those that ``make scan-sim-top`` prints.

Memory BIST
-----------

Each level has one BIST engine for its own macros (eight in a partition, two
at the top). A run starts while ``bist_enable`` is 1 and the level holds no
result (``bist_done`` or ``bist_refused``). A refused level therefore starts
no run until ``bist_enable`` is cleared and set again, and a core reset with
``bist_enable`` at 1 starts a new run when the core leaves reset, as if
``bist_enable`` had just been set. The level first closes its ports
(``fab_req_ready`` at the top, ``alloc_ready`` and ``link_rsp_ready`` in a
partition) and waits eight ``clk`` cycles. If the level is then idle (top:
request queue and dispatch stages empty and no atomic slot held; partition:
no tag allocated and no flit in its pipelines), the engine runs March C- on
every macro in parallel (10 operations per word, about 1,300 ``clk``
cycles), and sets ``bist_done`` with ``bist_fail`` and the fail map. If it
is not idle, ``bist_refused`` is set, nothing is written, and the ports open
again at once. While ``bist_busy`` or ``bist_done`` is set the ports stay
closed. Clearing ``bist_enable`` clears ``bist_done``, ``bist_fail``,
``bist_refused`` and the fail map and reopens the ports. A level acts on a
write of ``bist_enable`` within two ``ring_clk`` cycles after its node sends
the frame's last byte on. A run leaves the macros holding March data, which
is harmless because the level held no live data.

``idle`` in ``STATUS`` is 1 when the level is idle as a BIST start requires, so
at the top a held atomic slot also clears it.

Simultaneous events
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Younger read or atomic to the block of an atomic in flight
     - Waits at the queue head until that atomic's done report
   * - Older read, younger atomic to one block
     - Free: the read may return the value before or after the atomic
   * - Two atomics to one block
     - The younger waits for the older's done report
   * - Done report and a new atomic on one slot in one cycle
     - The freed slot is allocatable from the next cycle
   * - Done report and a matching head in one cycle
     - The head is dispatched in the next cycle
   * - Tag freed and allocated again
     - The new allocation can happen on the cycle after the release of the old response's last flit
   * - Macro written and read at one address in one cycle
     - Cannot occur: a response is read only after all its flits were written
   * - Stale response for a tag allocated again
     - Completes the new request (the link layer guarantees this does not occur after a core reset)
   * - BIST enable while traffic is held
     - Refused, with ``bist_refused``
