Cell counts and the atomic slot count
=====================================

Both levels were synthesized by the flow (``make link-synth`` and
``make top-synth``) on the RTL of commit a4399a6, with the slow-corner
libraries and three threshold voltages. The counts below are
``reports/synth_stat.txt`` of each level. The partition count includes its
eight macros. The top's own count leaves out its two macros and the four
partition instances (14,920 cells in all).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - Cell area
   * - ``rru_link``
     - 25,000
     - 29,677
     - 6,252
     - 6,132 um2
   * - ``rru_top`` (own logic)
     - 16,000
     - 14,914
     - 4,351
     - 29,213 um2 with the partitions' views
   * - Whole design
     - 116,000
     - 133,622
     -
     -

The partition is 19% over its estimate. About half of it is the tag register
file: synthesized alone with the Yosys recipe below, ``rru_tag_file`` gives
14,524 cells, 2,944 of them flip-flops, so its four ports' multiplexers weigh
more than its storage. The partition's 6,252 flip-flops are the tag
register file (128 entries of 21 bits), the 128-bit registers of the response
and release pipelines, the port boundaries and the ring synchronizers. The
slot count does not change the partition.

The slot count sets most of the top's size, because the hazard match compares
the queue head with every held slot in one cycle. The hazard unit alone was
synthesized at three slot counts (Yosys with ``read_slang``, ``synth``,
``dfflibmap`` and ``abc -D 909`` on the RVT slow-corner libraries, under
``build/slots``):

.. list-table::
   :header-rows: 1

   * - ``ATOMIC_SLOTS``
     - Hazard unit cells
   * - 32
     - 3,010
   * - 64
     - 5,873
   * - 80
     - 7,360

Each slot costs about 90 cells. The four partitions together exceed their
plan by about 18,700 cells, more than six times what the fewest slots save at
the top, so the design stays above its planned 116,000 cells with every
permitted slot count. ``ATOMIC_SLOTS`` is therefore set to 32, the value in
the accepted range of 32 to 80 that comes nearest to 116,000. Adding match
logic to reach the top's own estimate would only move the whole design
further from it.

To see what 32 slots do to the whole top, the present RTL of the top (with
Gray counters that keep no binary copy) was synthesized twice with the same
Yosys recipe as the hazard unit above (``read_slang``, ``synth -flatten``,
``dfflibmap``, ``abc -D 909`` on the RVT slow-corner libraries, under
``build/verif/topsynth``). The partition was a black box, and the slot count
was set in a copy of ``rru_pkg``. This is not the flow's synthesis script, so
its counts differ from the flow's, but the difference between the two runs is
the slots' share. The counts below are Yosys's ``stat`` without the macros,
the partitions and one assertion cell.

.. list-table::
   :header-rows: 1

   * - ``ATOMIC_SLOTS``
     - Top's own cells
     - Flip-flops
   * - 64
     - 15,167
     - 4,336
   * - 32
     - 12,302
     - 3,376

Halving the slots removes 2,865 cells from the top, close to the 2,863 of the
hazard unit alone. Taken from the flow's 14,914, that leaves the top at about
12,050 cells, and the whole design at 4 x 29,677 + 12,050, about 130,760
cells, 13% over the plan. The sign-off ceilings (50,000 a partition, 32,000
at the top) hold with room.

Throughput pays for the smaller table. A slot is held for 10 cycles inside
the unit plus the link round trip R, so atomics alone run at 32 / (10 + R) a
cycle, 0.29 at R = 100 cycles where 64 slots would allow 0.58, and the reads
behind an atomic that waits for a slot wait with it. The interface specification
(Ordering at the top) states both limits, and the testbench's
``atomic_rate`` run measures them. Reads alone still run at the links' full
rate.
