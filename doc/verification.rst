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
     - Builds the bench with Verilator under ``build/bench`` and runs every test with ``+period_ns=0.909``, as sign-off does. It closes with ``N passed, N failed``. ``BENCH_DIR`` moves the build and ``BENCH_JOBS`` (4) sets Verilator's threads.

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
   * - ``atomic_rate``
     - 640 one-flit atomics alternating with 640 one-flit reads, each on a block of its own and spread over the links, with every port ready and a link round trip R of 100 cycles. Between the headers of the 64th atomic from the start and the 64th from the end it measures the atomics' rate, the reads' rate, the atomics' mean round trip and the cycles that a slot stays held inside the unit (see below), and prints them as ``FIGURE atomic_rate``, ``atomic_read_rate``, ``atomic_round_trip_cycles`` and ``atomic_hold_cycles``. It fails unless the atomic rate is within 1% of the model's ``ATOMIC_SLOTS`` / (10 + R), the round trip within one cycle of R, the hold equal to the model's 10 cycles, and every request reached its link after the request before it in fabric order.

Every run checks, at every port and in every cycle:

- order, source, status, ``length_error``, flit count, ``last`` and data of every response, against the model and against what its link model sent;
- that ``info`` is constant over a response, and that no flit is lost, duplicated or unexpected;
- the request header on each link: the request with ``source`` replaced by the tag, and the tag equal to the dispatch number modulo 128;
- that a tag comes back on a link only after the last flit of its previous response has left the client port;
- that at most ``ATOMIC_SLOTS`` (32) atomics lie between their header on a link and the last flit of their response;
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

``link<i>_rsp_ready`` must be high from the ninth edge after ``rst_n`` rises.
The interface has it rise on the fourth, so the edges in between are not
checked (see Known weaknesses).

A ring frame may be sent so that its first byte is sampled on the third
``ring_clk`` edge after ``ring_rst_n`` rises, the first edge at which the
synchronized reset is released. Every frame must take exactly ten
``ring_clk`` cycles through the five nodes, and ``ring_out_valid`` is held
to the reset window of the ring like a core output.

A level asked for BIST closes its ports and waits eight cycles before it decides. Wherever the
``bist`` run requests BIST with the fabric paused, every interval in which ``fab_req_ready`` or
``link<i>_rsp_ready`` is low must last at least eight cycles, and each of these ports must close
and reopen at least once.

The atomic rate is read at the link ports. R is the mean, over the atomics
in the window, of the cycles from the edge that takes an atomic's header on
``link<i>_req`` to the edge that takes the last flit of its response. The
link models return a one-flit response in two cycles, so the vectors' delay
of 98 cycles gives R = 100 wherever a link is not busy with another
response. The cycles H that a slot stays held inside the unit are read at
the same ports. A saturated stream puts an atomic on its link as soon as a
slot is free, so no atomic reaches its link while ``ATOMIC_SLOTS`` older
atomics took their last flit less than H cycles before, or have not taken
it yet. The run reports the largest H for which this holds, which is the 4
cycles from a slot's allocation to its header plus the 6 from the last flit
to the slot's release. With every
``link<i>_req_ready`` high the four partitions pass a dispatched request to
their link ports in the same number of cycles, so the fabric order holds at
the link ports, and a read that passed a waiting atomic would reach its link
first.

The macro model (``tb/models/fakeregfile_128x64.sv``) checks two rules of
the specification in every run and in the unit tests that use it. Every word
must be written again before it is read again (the rule that the partition
pipeline gives for payload words, the queue and March C-), and a write must
be taken on a rising edge of the macro's read clock, which the wrapper ties
to the same core clock. A failure stops the run with an assertion.
Sign-off's gate-level runs use the same model, and their results with these
checks are not recorded here.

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
   * - Slot fills: 32 slow atomics, then a read on every tag of every link, whose response arrives while all slots are held, then one more atomic
     - ``errors``
     - the last atomic reaches its link only after a done report, at most 32 atomics in flight
   * - Half the requests atomic, with a link round trip of 100 cycles
     - ``atomic_rate``
     - atomic rate within 1% of 32 / 110, reads at the same rate and never ahead of an older atomic, slot held 10 cycles inside the unit
   * - Tag groups: the tags of every group of eight answered with the oldest, then the youngest, last, wrong lengths and status codes alternating from tag to tag
     - ``errors``
     - ``info`` and ``length_error`` of every response, ``LENGTH_ERROR_COUNT``
   * - A duplicate response on every tag of every link
     - ``errors``
     - ``STALE_COUNT``
   * - 8,192 stale responses per link, to every tag in turn
     - ``errors``
     - ``STALE_COUNT`` past bit 13
   * - BIST requested while draining: each node's held response is answered 16 core cycles before or 48 after the ring edge on which the node takes its ``CONTROL`` write, then at offsets that halve the interval between the last run and the last refusal
     - ``bist``
     - ``STATUS`` shows a clean run (busy or done) or a clean refusal, never both, a run at the early end and a refusal at the late end
   * - A stuck-at-1 that appears during the final r0 element of March C-
     - ``bist``
     - ``bist_fail`` and the expected fail map bit at every node

Results
-------

The sign-off command was run on this revision's sources at both levels, each
with its own output folder:

.. code-block:: sh

   signoff run signoff/rru_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/verif/signoff_top
   signoff run signoff/rru_link.toml --only lock,design,bench,coverage,mutants -j 3 --out build/verif/signoff_link

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``rru_top``
     - ``rru_link``
   * - lock
     - PASS, 2 of 2
     - PASS, 2 of 2
   * - design
     - PASS, 14 of 14
     - PASS, 14 of 14
   * - bench
     - PASS, 10 runs, 413 s of simulation
     - PASS, 10 runs, 401 s of simulation, through the top as ``u_link0`` to ``u_link3``
   * - coverage
     - lines 100% (430 of 430), branches 100% (222 of 222)
     - lines 100% (335 of 335), branches 100% (169 of 169)
   * - mutants
     - 30 of 30 caught, 20 of 20 control mutants caught
     - 30 of 30 caught (one scan-mode mutant set aside and redrawn), 20 of 20 control mutants caught (two others proved equivalent)
   * - ``FIGURE link_gbps`` (workload)
     - 140.8
     - 140.8
   * - ``FIGURE atomic_rate`` (atomic_rate)
     - 0.2909, reads 0.2909, round trip 100.67 cycles, slot held 10 cycles
     - the same

Both runs end in SIGNOFF PARTIAL, because ``--only`` leaves the other
checks out, gate-level simulation among them. The top's run took 40 minutes
and the partition's 49, on three cores beside the flow. The model's rate for
R = 100 is 32 / 110 = 0.2909, so the measured rate is 0.00% off it. The
bench's runs take about 410 s together at each level, ten times the
command's advice of 40 s, which is what makes coverage and mutants slow.
``make units link-units top-units model-tests`` passed every unit test and
the model's 18 tests.

The bench was also seen to fail where it must, with the bad inputs kept in
copies under ``build/verif/bad``. With the model's rate in the
``atomic_rate`` vectors replaced by 32 / 100 (``+vectors=FILE``), the run
reports ``atomic rate 0.2909 a cycle is -9.09% off the model's 0.3200``.
With the drain sweep's late end moved to 10 cycles, every node ran BIST at
that end and the run failed. With the read enable of pair 1 inverted, the
workload run stopped on ``read word 0 again without writing it``, and with
the macros' write clock inverted on ``took a write at 79.170 ns, between read
clock edges``.

Known weaknesses
----------------

Two mutants change nothing that the ports show, and only the macro model's
checks (see Bench rules that read the specification) catch them. Both were
survivors before those checks, and both are caught in the runs above.

- Read enable of payload pair 1, 2 or 3 inverted (``read_pair == pair`` in
  ``rru_payload``). The pair is then read at every flit of a response except
  its own. Flit k is always released after flit k-1 of the same response,
  which reads the same tag, and no write reaches a complete tag, so the
  macro still holds the right data when flit k uses it. For pair 0 the client
  port shows data of an earlier response. The enable is needed so that a
  pair is read only for its own flit, which keeps the read ports of the other
  three pairs idle and leaves no read of another response's word in the
  macro's output register. The model stops the run at the second read of a
  word with no write between.
- Write clock of a payload macro inverted (``wclk`` in ``rru_sram_128x64``).
  The macro then writes on the falling edge, half a cycle early, with the
  same inputs, because every write input comes from a rising-edge flip-flop.
  A read could see the difference only in a cycle that writes the same
  address, which the partition never issues (its payload assertion) and
  March C- never does. The rising edge is needed because the write inputs
  are timed to it, and on the falling edge the payload registers would have
  half a period to reach the macro. The model stops the run at a write taken
  between two edges of its read clock.

No mutant survived at either level. The partition's draw had one mutant
that acts only in scan mode (the test enable of a clock gate stuck at 1),
which the command set aside by its own rule and replaced.

The high bits of the counts would survive if a draw picked them, because no
run reaches them: bits 14 and 15 of ``STALE_COUNT``, and bits 13 to 15 of
``LENGTH_ERROR_COUNT`` and ``MISALIGNED_COUNT``. The stale flood drives
every ``STALE_COUNT`` past bit 13 with 8,192 two-flit responses per link
(about 16,400 cycles), and bit 14 would double that. Every wrong length needs
a request of its own, so 8,192 per link take 32,768 fabric cycles, and
``MISALIGNED_COUNT`` would need 8,192 requests with their responses, about
8,200 cycles of full traffic on top of the flood.

The late fault rests on the design's latencies rather than on the
specification. It assumes one March operation per cycle and an engine that
starts about 44 cycles after its node's write edge, so an engine with another
schedule shows up as a missing fail map bit.

The drain sweep finds its own window. Its two ends follow from the rule that
a level closes its ports at a BIST request and decides eight cycles later: a
level answered 16 cycles before its request is idle when it decides, and one
answered 48 cycles after cannot be, because a closed partition takes no
response and the top's done report cannot come before its answer. The seven
repeats that follow halve, for each node, the interval between its last run
and its last refusal, so the level turns idle ever closer to the cycle in
which it decides. The run prints the offsets that it reached. On the present
RTL the top ran when answered 22 cycles after its write edge and refused at
23, and every partition ran at 18 and refused at 19 (the runs above).
Both ends lie more than 25 cycles from these offsets, so a pipeline change of
a few cycles moves only the offsets that the sweep reaches.

A read's done report, which a partition must never make, is visible at the
top's ports only when the read carries the number of a held atomic slot.
The slot fills hold all 32 slots while the reads arrive, so any slot number
from 0 to 31 is caught, but a read that carried 32 to 127 would free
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

After a core reset the bench checks ``link<i>_rsp_ready`` high only from
the ninth edge after ``rst_n`` rises, and it does not check on which edge
``fab_req_ready`` rises. The interface has ``link_rsp_ready`` rise on the
fourth edge and lets ``fab_req_ready`` rise on the third, so a level that
opened its ports up to four edges late would pass. This was found by reading
the bench's reset rules against the interface; no mutant was run for it.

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
   * - 9
     - Rate check: the model's atomic rate in millionths of a request per cycle, the round trip R, the tolerance in tenths of a percent, the slot count and the cycles held inside the unit
     - 1
   * - 3
     - End of an epoch
     - 1
   * - 15
     - End of file
     - 1
