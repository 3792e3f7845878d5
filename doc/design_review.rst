Design review
=============

The plan of the unit was checked by working concrete cases through it step by
step. Every fault below was shown with a failing case and has been fixed in
the specification. R1 to R14 were found in the plan's first form and S1 to S4
in its second. Each row names the testbench run or flow run that covers it.
Testbench runs are selected with ``+test=NAME`` on the partition bench or the
top bench. A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-bit batch tag let a lane two batches ahead send a record of
       batch b + 2 into the half still holding open batch b, so the keys of
       two batches merged. One lane with all its keys in one stack shows it.
     - serious
     - Records carry batch numbers, and the ranker holds every record two or
       more batches after the oldest open batch.
     - top ``+test=skew`` (planned)
   * - R2
     - With one record a lane per cycle, a grant lost at full input rate was
       never made up, and balanced random traffic ran slower than one batch
       per 32 cycles.
     - serious
     - Each lane offers its buffer head and its new record, and the ranker
       grants up to four of the 16 candidates per shard.
     - top ``+test=workload``, ``bench_batch_cycles`` (planned)
   * - R3
     - Close tokens took queue entries without credits. With the queue full
       of records a close was dropped, the half never closed and the unit
       hung.
     - serious
     - A close takes a credit, the queue takes four records and a close in
       one cycle, and ``credit`` counts both kinds of entry.
     - top ``+test=full_queue`` (planned)
   * - R4
     - A stack with no records in a batch sent no beat, so its gather engine
       never saw the batch end.
     - serious
     - An empty batch gives one empty beat with [109] set, and [109] goes on
       the batch's last beat in stream order.
     - top ``+test=one_stack`` (planned)
   * - R5
     - Registered ready pins at the partition lost a beat when ready fell or
       sent one twice while it stayed high. Holding each beat for a
       confirmed ready halved the rate.
     - serious
     - ``uk_ready`` and ``im_ready`` drive the output enables through a
       buffer tree with a 250 ps budget inside the partition.
     - top ``+test=ready_random`` (planned), partition boundary budget
   * - R6
     - Pass-through beats merged at the output pushed a sub-bucket beat past
       11 cycles, or let a batch's last beat leave before its pass-through
       records.
     - serious
     - Pass-through beats take a D0 slot and follow a delay line, and a
       batch's pass-through beats precede its last beat.
     - top ``+test=duplicates``, partition ``+test=latency``,
       ``readout_latency_cycles`` (planned)
   * - R7
     - A serial chain of four bank choices in the one-cycle fill-map update
       was about 28 gate levels, 1.13 ns in LVT at SS.
     - serious
     - Records choose banks in parallel, and a record whose bank was taken by
       another sub-bucket retries, for about 16 levels.
     - partition ``+test=alloc`` (planned), placed timing of the fill-map
       loop (planned)
   * - R8
     - With synchronous handshake registers, a beat offered as ``rst_n``
       fell just before an edge was taken by the loader and lost inside. A
       ring reset dropped a packet the same way.
     - serious
     - The five handshake outputs are gated by the raw reset of their
       domain.
     - top ``+test=resets`` (planned)
   * - R9
     - With fixed 32-beat framing, one early TLAST misframed every later
       batch and mixed tables.
     - serious
     - A batch ends at TLAST or its 32nd beat, and the mismatch is counted.
     - top ``+test=framing`` (planned)
   * - R10
     - The ECO allowance was read as 3% per round, while it is counted
       against the frozen base. A base repaired to zero slack would need
       about 750 cells on the sorter alone.
     - serious
     - 3% of each level's instances over all rounds, and a setup margin in
       the base's repair.
     - ECO report per level and round with cumulative counts (planned)
   * - R11
     - Salts and counters in ``ring_clk`` were used by ``clk`` logic.
     - minor
     - Salts and counters are ``clk`` registers behind one handshake.
     - top ``+test=ring`` (planned)
   * - R12
     - Bit-pair recoding gives 13 non-zero digits for 0x9E3779B1 and six
       carry-save levels, not 11 and five.
     - minor
     - Canonical signed digits, 11 digits and five levels.
     - synthesis timing of the hash stage (planned)
   * - R13
     - Buses to partitions 2 and 3 ran over partitions 0 and 1, and the
       clock root at the centre of the L fell inside partition 1.
     - minor
     - Buses run along the strip and over partition 2 on M6, and the root
       sits in the strip near (184, 125).
     - first top placement and global route (planned)
   * - R14
     - One scan chain per partition held about 4,400 flip-flops against the
       600 limit.
     - minor
     - Chains per partition are the flip-flop count divided by 600, rounded
       up, 8 from the estimate and 13 from the first synthesis (7,561
       flip-flops), with 15 more at the top.
     - scan shift simulation through every chain (planned)
   * - S1
     - A lane's flagged last record was granted ahead of older records of
       its batch still in the buffer. The close went out, and the older
       records reached the partition after its half had drained.
     - serious
     - A lane is finished with a batch only when its flagged record has been
       granted and no record of the batch remains in its buffer, prefetch or
       heads.
     - top ``+test=tail_in_buffer`` (planned)
   * - S2
     - Batch numbers modulo 4 aliased when early TLAST made short batches, so
       a record four batches on passed the two-batch hold.
     - serious
     - Lane records carry 8-bit batch numbers, and the hold compares them
       modulo 256.
     - top ``+test=framing`` (planned)
   * - S3
     - A popular ID gave 32 pass-through records per shard, one beat each,
       which with 16 reads took 48 D0 slots per batch against 32.
     - serious
     - Up to eight passed-through records of a batch share one beat, and a
       partial beat is flushed at the close. The worst balanced batch needs
       22 slots.
     - top ``+test=duplicates`` (planned)
   * - S4
     - A partition with no records of a batch could not know its table for
       the empty beat.
     - serious
     - The close token carries ``close_table`` through the queue.
     - top ``+test=one_stack`` (planned)
