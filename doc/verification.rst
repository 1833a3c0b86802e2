Bottrop-RRU verification
========================

The top level is verified by one self-checking testbench, ``rru_tb``, that
drives ``rru_top`` only through the ports of the interface specification. Its
stimulus and expected results come from a reference model in Python, which
is written from the same specification and writes them as vector files. The
bench adds what depends on timing: four memory-cube link models, four client
sinks and a register ring master.

Running the bench
-----------------

You run everything from the root of the repository.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make model-tests``
     - Runs the model's tests with pytest.
   * - ``make vectors``
     - Writes ``tests/cases/*.hex`` from the model. Commit them with any change to the model or to the cases.
   * - ``make bench``
     - Builds the bench with Verilator under ``build/bench`` and runs every test with ``+period_ns=0.909``, as sign-off does. It closes with ``N passed, N failed``.

You can also ask the model directly. ``python3 model/rru_model.py expect
FILE`` reads a request stream with one line per request (``read`` or
``atomic``, the address, the flit count, then ``flow=``, ``source=``,
``operand=``, ``status=``, ``wrong_length=`` or ``stale`` as needed) and the
lines ``barrier`` and ``reset``, and prints each client port's responses
with all their legal answers. ``python3 model/rru_model.py show FILE`` prints
a vector file record by record.

A single run is ``build/bench/rru_tb +test=NAME +period_ns=0.909``. A run
passes when its last line (Verilator's own closing lines aside) is ``BENCH
PASS``. Each error is printed as a line starting with ``ERROR`` with the
simulation time and the core cycle, and a run stops after ten errors or
when its watchdog expires.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``workload``
     - Selects the run and its vector file ``tests/cases/NAME.hex``.
   * - ``+period_ns=X``
     - 0.909
     - Core clock period. ``ring_clk`` is always 10 ns.
   * - ``+seed=N``
     - 1
     - Seeds the link delays, ready patterns, idle cycles and the ring clock's phase.
   * - ``+vectors=FILE``
     - by test
     - Reads another vector file.
   * - ``+fault_instance=PATH``
     - ``rru_tb.dut.u_link2.u_payload.u_pair1_high.u_macro``
     - The macro model that the BIST run makes faulty (``%m`` of the model).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``workload``
     - 2,600 64-byte reads spread evenly over the links, every client ready, link models that answer from a backlog. After each link holds 16 due responses, a window of 2,200 cycles opens. The run prints ``FIGURE link_gbps X``, where X is 128 bits times the flits that the slowest link had accepted in the window, over the window's length in ns, and ``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` for a power window. It fails if the stream ends inside the window or if no response was held to the latency bound.
   * - ``random``
     - Reads and atomics on four adjacent shared blocks, reads of other blocks, misaligned reads, error codes, wrong lengths and stale responses, in 16 phases separated by barriers. Then 80 slow atomics on distinct blocks, more than ``ATOMIC_SLOTS``, and an atomic on every tag of every link followed by a read of each atomic's block, with some wrong lengths. Random link delays, gaps inside responses, random ready on every port and idle fabric cycles.
   * - ``backpressure``
     - ``cli<i>_rsp_ready`` and ``link<i>_req_ready`` toggle in every cycle for the first half of the stream, then stay high.
   * - ``reset_core``
     - ``rst_n`` alone for 16 cycles with about 30 requests open, while the ring reads every node's ``ID``. The link models drop their backlog. The next request is offered during the reset and must be taken when ``fab_req_ready`` first rises, and every count register reads 0 before more traffic.
   * - ``reset_ring``
     - ``ring_rst_n`` alone for 40 ns while a frame is on the ring and ``bist_enable`` of the top is set. The frame must be lost, traffic must go on unharmed, and a frame sent in the first ring cycle at which the nodes run must read ``CONTROL`` as 0. The core's counts are not cleared.
   * - ``reset_both``
     - Both resets together at their minimum lengths, 66 times, each with traffic in flight and a ``CONTROL`` write (``bist_enable``) to one node on the ring. The resets fall from the edge at which the frame's second byte reaches that node, one core cycle later in each repeat, so that the 66 repeats cover six ring cycles: the write and its crossing into the core. After each, the next request is taken when ``fab_req_ready`` first rises, ``CONTROL`` reads 0 and ``STATUS`` bits 3 to 0 read 0. The run ends with a counter check of the last epoch alone.
   * - ``bist``
     - Ring rules (``ID``, idle ``STATUS``, writes to read-only and unmapped registers, frames past the last node, empty and reply frames, the ring's delay). BIST on all 34 macros from idle with every port closed while busy or done, then with bit 17 of one partition macro stuck at 1 (``bist_fail`` and one fail map bit). In both runs every link offers a stale response while BIST holds its partition, which must be taken and counted only after ``bist_enable`` is cleared. Then BIST is refused at every node while traffic is held, and the traffic must complete while ``bist_enable`` is still set, because the ports open again at once. Nine BIST requests follow while every level is draining (see below). Last, BIST runs while one macro of every node reads one bit stuck at 1 for 40 cycles in the middle of the final r0 element, and each node's fail map must name exactly that macro.
   * - ``errors``
     - Directed cases of the simultaneous events and error responses (see below), then three slot fills, two passes of tag groups, and 8,192 stale responses on every link before the last counter check.
   * - ``test_mode``
     - ``test_mode`` at 1 and ``scan_en`` at 0, with the five scan clocks alike at 10 ns. The design and the bench run on the scan clocks, while ``clk`` and ``ring_clk`` keep running and must have no effect. Random traffic, ``ID`` reads over the ring and a counter check.

Every run checks, at every port and in every cycle:

- order, source, status, ``length_error``, flit count, ``last`` and data of every response, against the model and against what its link model sent;
- that ``info`` is constant over a response, and that no flit is lost, duplicated or unexpected;
- the request header on each link: the request with ``source`` replaced by the tag, and the tag equal to the dispatch number modulo 128;
- that a tag comes back on a link only after the last flit of its previous response has left the client port;
- that at most ``ATOMIC_SLOTS`` (64) atomics lie between their header on a link and the last flit of their response;
- that ``link<i>_req`` holds valid and data until accepted;
- no gap inside a response while ``cli<i>_rsp_ready`` is high;
- the latency bound, wherever the client was ready for the whole interval;
- the reset rules of every port, and that ``link<i>_rsp_ready`` is high outside reset and BIST;
- the count registers at every counter check of the vectors.

Bench rules that read the specification
---------------------------------------

A port's reset window is judged at the samples taken on the fourth edge
after the pin falls up to the third edge after it rises, because a value
driven on the third edge after the fall is first sampled on the fourth.
Transfers on the first three edges belong to the traffic before the reset.

``link<i>_rsp_ready`` must be high from the ninth edge after ``rst_n`` rises,
since the specification lets it rise on any edge after the third.

A ring frame may be sent so that its first byte is sampled on the third
``ring_clk`` edge after ``ring_rst_n`` rises, the first edge at which the
synchronized reset is released. Every frame must take exactly ten
``ring_clk`` cycles through the five nodes, and ``ring_out_valid`` is held
to the reset window of the ring like a core output.

A level asked for BIST closes its ports and waits eight cycles before it decides. Wherever the
``bist`` run requests BIST with the fabric paused, every interval in which ``fab_req_ready`` or
``link<i>_rsp_ready`` is low must last at least eight cycles, and each of these ports must close
and reopen at least once.

The latency bound is held only where the response's tag was the oldest
when its last payload flit arrived (the older response's last flit left
on an earlier edge) and ``cli<i>_rsp_ready`` was high on every edge up to
the bound. The first flit must then be taken no later than the ninth edge
after the edge that accepted the last payload flit.

Memory cube model
-----------------

The link models share one memory. The 64-bit word at byte address 8w
initially holds ``(w + 1) * 0x9E3779B97F4A7C15`` modulo 2^64. Flit k of a read
holds bytes 16k to 16k+15 of the request's address, byte 0 in bits 7:0.
Every atomic opcode is fetch-and-add of the operand to the word at the
address, which must be a multiple of 8. Its flit 0 holds the new value in
bits 127:64 and the old value in bits 63:0, and its flit k (k of 1 to 3)
holds k in bits 127:64 and the old value in bits 63:0.

A link model executes a request when it starts its response, which can be
long after the request arrived. Each request is due after a random delay
from the link's own range or after the delay that the vectors give, and the
model starts the due response that has been due longest, so that responses
return out of order. The reserved bits of a response header are random. A
wrong-length response reports the length that the vectors give and sends
that many flits. A stale response is sent to the tag released last, or again
to the tag just answered, and only while fewer than 100 requests of that
link are open, so that the tag cannot be allocated again before it is
looked up. While ``rst_n`` is low, each link model drops its backlog and
the response in progress.

The bench can hold a link model, which then starts only as many responses
as the bench allows. For a stale flood, each link model sends back-to-back
two-flit responses to free tags, cycling through all 128, while no request
is open.

Free orders in the model
------------------------

Atomics to one block execute in fabric order, because the younger waits for
the older's done report. A read therefore sees, in each block it touches, the
memory after some number j of that block's atomics. The model lists every
answer with j between two bounds:

- Lower bound. An older atomic is certainly executed before the read when a
  request after the atomic, up to the read itself, matched the atomic's block
  at the queue head, or when a barrier lies between them.
- Upper bound. Any older atomic and any younger atomic before the next
  barrier may be executed first, because a read blocks nothing.

A read that touches two blocks (a misaligned read) is matched by its first
block only, so the model lists every combination of the two blocks' answers.
The vectors keep the answers of each read below 64 by placing barriers. A
barrier is the bench waiting until every earlier response has left its
client port. A response with more than one answer counts as a free order in
the run's summary, and the ``errors`` run prints which answer each returned
(answers are listed with fewer atomics first). After a core reset, the model
starts a new epoch from the initial content, and an epoch must not touch a
block that an atomic changed in an earlier one.

Directed cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Case
     - Run
     - Check
   * - Output stages move a flit in every cycle with a toggling ready
     - ``backpressure``
     - flit order and count, no gap while ready is high
   * - Three-flit read at 0x30 with an atomic in flight at 0x40
     - ``errors``
     - counted misaligned, dispatched before the atomic's done, either answer
   * - Three-flit read at 0x10 with an atomic in flight at 0x20
     - ``errors``
     - dispatched after the atomic's done, the answer after it
   * - Misaligned requests at 0x08, 0x20 (three flits) and 0x30 (three flits)
     - ``errors``
     - ``MISALIGNED_COUNT``
   * - Atomic answered before an older response on its link
     - ``errors``
     - a read to its block reaches its link after the done and before the older response is released
   * - Wrong length on the oldest tag, answered first and answered last
     - ``errors``
     - one zero flit with ``length_error``, the link continues
   * - Wrong length on an atomic
     - ``errors``
     - slot freed, a younger read and atomic to its block are dispatched
   * - Stale response to a free tag and to a completed tag
     - ``errors``
     - dropped, ``STALE_COUNT``
   * - Older read and younger atomic, slow read and fast atomic, then the reverse
     - ``errors``, ``random``
     - either answer accepted
   * - Two atomics to one block
     - ``errors``
     - the younger is dispatched after the older's done
   * - More atomics in flight than ``ATOMIC_SLOTS``
     - ``random``
     - every response, by the model
   * - All 128 tags of a link allocated
     - ``workload``, ``bist``
     - every response, by the model
   * - BIST started while traffic is held
     - ``bist``
     - ``bist_refused`` at every node, the traffic completes, ports closed for at least eight cycles
   * - Slot fills: 64 slow atomics, then a read on every tag of every link, whose response arrives while all slots are held, then one more atomic
     - ``errors``
     - the last atomic reaches its link only after a done report, at most 64 atomics in flight
   * - Tag groups: the tags of every group of eight answered with the oldest, then the youngest, last, wrong lengths and status codes alternating from tag to tag
     - ``errors``
     - ``info`` and ``length_error`` of every response, ``LENGTH_ERROR_COUNT``
   * - A duplicate response on every tag of every link
     - ``errors``
     - ``STALE_COUNT``
   * - 8,192 stale responses per link, to every tag in turn
     - ``errors``
     - ``STALE_COUNT`` past bit 13
   * - BIST requested while draining: each node's held response is answered 8 to 24 core cycles (top 16 to 32) after the ring edge on which the node takes its ``CONTROL`` write
     - ``bist``
     - ``STATUS`` shows a clean run (busy or done) or a clean refusal, never both, and every node gives both outcomes over the nine repeats
   * - A stuck-at-1 that appears during the final r0 element of March C-
     - ``bist``
     - ``bist_fail`` and the expected fail map bit at every node

Known weaknesses
----------------

The mutant checks of sign-off leave the following survivors, which no test
at the ports can kill within the bench's 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why it survives
   * - Read enable of payload pair 1, 2 or 3 inverted (``read_pair == pair``)
     - The pair is then read at every flit of a response except its own. Flit k is always released after flit k-1 of the same response, which reads the same tag, and no write reaches a complete tag, so the macro still holds the right data when flit k uses it. For pair 0 the client port shows data of an earlier response.
   * - Write clock of a payload macro inverted
     - The macro writes on the falling edge, half a cycle early, with the same inputs, because every write input comes from a rising-edge flip-flop. A read could see the difference only in a cycle that writes the same address, which the partition never issues (its payload assertion) and March C- never does. Only static timing can see a write clock on the wrong edge.
   * - Bits 14 and 15 of ``STALE_COUNT``, bits 13 to 15 of ``LENGTH_ERROR_COUNT`` and ``MISALIGNED_COUNT``
     - The stale flood drives every ``STALE_COUNT`` past bit 13 with 8,192 two-flit responses per link (about 16,400 cycles). Bit 14 would double that. Every wrong length needs a request of its own, so 8,192 per link take 32,768 fabric cycles, and ``MISALIGNED_COUNT`` would need 8,192 requests with their responses, about 8,200 cycles of full traffic on top of the flood.

Two checks rest on the design's latencies rather than on the
specification. The drain sweep answers each node's held response 8 to 24
core cycles after its ``CONTROL`` write edge, which puts the moment a level
turns idle inside its eight-cycle wait for about four of the nine repeats.
If the ring node, the enable synchronizer or the idle pipeline gains or
loses a few cycles, the run fails with ``the drain sweep gave node N only
one outcome``, and you move ``SWEEP_FIRST`` in ``tb/rru_tb.sv``. The late
fault assumes one March operation per cycle and an engine that starts about
44 cycles after its node's write edge, so an engine with another schedule
shows up as a missing fail map bit.

A read's done report, which a partition must never make, is visible at the
top's ports only when the read carries the number of a held atomic slot.
The slot fills hold all 64 slots while the reads arrive, so any slot number
from 0 to 63 is caught, but a read that carried 64 to 127 would free
nothing.

The RTL's port-use assertions (tag file, release buffer, payload) check
from the first clock edge at which their level's synchronized reset is high.
In sign-off's gate-level runs of the top, the partitions are simulated as RTL
while the top's own registers start at random or at all ones, so the
partitions' state is random until the top's reset has reached them. The
tag file's assertion fired at 1 ns in every such run. The testbench therefore
switches the design's assertions off (``$assertoff``) until both resets have
been held for 24 core cycles and released for four, and on again before the
test starts. Any assertion that would fire during that first reset is not
seen.

Two RTL fixes were tried and not kept. Arming each check with a register that
a reset sets, inside ``ifndef SYNTHESIS``, gave a netlist identical to the
committed one, but sign-off's design check refuses any code that only one
tool reads, assertions aside. The same register without the ``ifdef`` moved
the synthesized partition from 29,669 to 29,569 cells, which would need the
partition and the top built and signed off again.

The macro model finds the faulty instance by comparing its own hierarchical
name with the bench's path, after removing the escapes of a flattened
netlist and the ``u_`` prefix that the gate-level simulation gives the
instances of a flattened level. A netlist that names the macro otherwise
would let the BIST run's fault go unnoticed, and the run then fails on a
missing fail map bit.

The project's IR script (``scripts/checks/ir_scaled.py``) and sign-off's ir
check disagree on the SRAMs' power. The statement of work takes 1.8 mW per
SRAM macro. The script replaces each SRAM's power by that figure. Sign-off
adds the locked ``power.macro_mw`` of 1.8 mW to the power that the macro's
Liberty view already gives: its power check on the partition's recorded run
reads 62.9 mW for the eight SRAMs within the partition's 72.75 mW, where the
script counts 14.4 mW (18 mW at 1.25 x). The top's ir check counts each
partition at its 72.75 mW. This was found by reading both tools' power
figures for the partition's final layout (the script's per-instance table and
the ``power`` check's figures in the recorded run's report), after the
script's pass at 2.78% and sign-off's 3.78% drop on the first routed top
disagreed. The locked limit, as the command reads it, counts each SRAM at
about 7.9 mW, so the top's ir item is listed in ``signoff/pending`` as a
limit that misstates the statement of work, and the script stands in for it.
The script's figures take each SRAM's power from the statement of work, not
from a model of the macro, and are estimates.

Sign-off's rtl check on the routed top finds one register,
``u_regs.g_sync[22].u_sync.first_stage``, whose next state differs from the
RTL. It is the first stage of the synchroniser of the misaligned Gray
count's top bit (``core_values[22]``, ``misaligned_gray[15]``, in the top's
register block). In the final netlist of the top's third repair round its D
is ``u_misaligned_count.count[15]``, the binary count's top bit, which
synthesis kept for both registers (listed under ``[[retimed]]`` in the
top's sign-off configuration). Since gray = count ^ (count >> 1), bit 15 of
the two is equal in every state that the counter reaches; the check pairs
the RTL's next state, which reads the Gray register, with the netlist's,
which reads the binary one, and does not pair them. Read in the check's
points list and the netlist; no proof of the equality was run here. The
same list leaves ``u_ring_node.held_byte[0]`` and ``held_byte[2]``
undecided. Read in the RTL only: at byte 2 of a read frame these registers
take bits of the ring's register read mux, whose misaligned count bits are
the binary form of the synchronised Gray count, XOR chains of up to 16 bits
(``count[b] = ^count_gray[15:b]`` in the top's register block). The check
runs ABC's ``&fraig`` and ``&sat`` with a conflict limit of 100
(``rtl/abc.log.cmd`` of the run), which such chains can exceed; that this is
why they stay undecided has not been shown.

The post-route repair's retry after a pin without access point (DRT-1231,
``flow/eco_cells.tcl``) was written after the top's repair stopped on one and
has not run.

Vector files
------------

Each line of ``tests/cases/NAME.hex`` is one 128-bit word in hex, after a
first line that names the command that wrote it. Bits 127:124 of a record's
first word give its kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Record
     - Words
   * - 5
     - File header: word count, version, epochs
     - 1
   * - 4
     - Initial word at an address, which the bench compares with its own memory function
     - 1
   * - 1
     - Request: a word of link, cube status, wrong length, stale flags, delay, gap, ordering checks and the number of listed answers, then the request, then each answer's flits (none when the answer is the initial content)
     - 2 or more
   * - 8
     - Barrier
     - 1
   * - 7
     - Pause, at which the run does its own steps
     - 1
   * - 2, 6
     - Counter check: ``MISALIGNED_COUNT``, ``STALE_COUNT`` and ``LENGTH_ERROR_COUNT`` expected after a barrier
     - 2
   * - 3
     - End of an epoch
     - 1
   * - 15
     - End of file
     - 1
