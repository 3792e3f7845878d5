Delaware-DDU design specification
=================================

Delaware-DDU hashes sparse feature IDs and removes the duplicates within each
batch of 256 IDs, one shard for each of the chip's four HBM3E stacks. It sits
between the sparse-feature loader and the four gather engines. The loader
sends eight 64-bit IDs a cycle on one AXI4-Stream input. For every stack the
unit returns a stream of unique keys and a stream of inverse-map entries that
tell the gather engine where each ID of the batch finds its key.

The design has two levels. The top level, ``ddu_top``, contains the input
stage, eight hash lanes, eight lane buffers, the ranker, the shard crossbar,
the registers and the register ring node. It also contains four instances of
one hardened partition, ``ddu_partition`` (``u_part0`` to ``u_part3``).
Partition k serves stack k. The ports and registers of both levels, the beat
formats and the behaviour of the resets are given in the Delaware-DDU
interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Level
     - Function
   * - input stage
     - top
     - Registers the beat next to the west pins, frames batches, checks
       TLAST and TUSER, and latches the salt of each batch.
   * - hash lane (8)
     - top
     - Folds an ID to 32 bits, XORs the salt and multiplies by the hash
       constant with a carry-save tree and one final adder.
   * - lane buffer (8)
     - top
     - One ``ddu_lane_ram`` (64 x 64) per lane with a three-entry front
       queue (the head and two prefetched records) after its read port.
   * - ranker
     - top
     - Ranks 16 candidates within their shards, grants up to four records
       per shard and cycle, applies the two-batch hold, keeps the credit
       counters and issues close tokens.
   * - crossbar
     - top
     - Carries granted records and close tokens to the partitions through
       two register stages (X1 at the inner corner, X2 next to each
       partition).
   * - registers
     - top
     - The 64 salts and the top's counters in ``clk``, and the read and clear
       path to the partitions' counters.
   * - ring node
     - top
     - Decodes and forwards ring packets in ``ring_clk`` and reaches the
       ``clk`` registers through one request and acknowledge handshake.
   * - input queue
     - partition
     - Holds ``QUEUE_DEPTH`` (40) records and close tokens in arrival order.
   * - slot allocator
     - partition
     - Keeps the fill map, chooses banks for up to four records a cycle,
       decides pass-through and closes halves.
   * - slot banks (8)
     - partition
     - One ``ddu_slot_bank`` (32 x 46) per slot position.
   * - pass-through collectors
     - partition
     - Pack up to eight passed-through records of one batch into one beat,
       one collector for each half.
   * - drain sequencer
     - partition
     - Issues pass-through beats and sub-bucket reads at D0, clears fill
       bits, frees halves and sets the last-beat flag.
   * - sorter
     - partition
     - Eight-input bitonic network on ``{!valid, key, position}``.
   * - compactor
     - partition
     - Flags equal neighbours, counts unique keys and builds the uk and im
       beats.
   * - output stage
     - partition
     - A FIFO and an output register for each of the uk and im streams,
       with independent handshakes.

Data flow
---------

Lane i of the hash takes ID i of every beat. The position of an ID in its
batch is 8n + i on beat n. The lane turns the ID into a 32-bit key. Key bits
[31:30] select the shard, and so the stack and the partition, and bits
[29:26] select one of 16 sub-buckets within the shard.

Each lane offers two candidates to the ranker every cycle: the head of its
lane buffer and the record that has just left its hash pipeline. The ranker
grants up to four records to each shard per cycle. The crossbar delivers a
granted record to port ``rank`` of its shard's partition. A new record that
is not granted is written into its lane buffer. Because a lane can send two
records in one cycle, a lane that has fallen behind catches up while input
continues, so the full input rate holds when the shards are balanced.

A partition stores records in two halves. Each half has 16 sub-buckets of
eight slots, and slot b of every sub-bucket lives in bank b. A half fills
with one batch while the other half drains the previous batch. A record that
finds its sub-bucket full is not stored. It passes through undeduplicated and
is counted.

When every lane has finished with a batch, the ranker sends a close token for
it to each partition. The partition then reads the non-empty sub-buckets of
the batch's half in ascending order. Each read takes all eight banks in one
cycle, sorts the eight slots, removes equal neighbours and produces one beat
on each output stream.

Internal records
----------------

The output beats are defined bit by bit in the interface specification. The
records inside the unit are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Record
     - Bits
     - Fields
   * - lane record
     - 52 of 64
     - [31:0] key, [36:32] beat number, [42:37] table, [50:43] batch number
       modulo 256, [51] last record of this lane's batch, [63:52] zero, with
       the position rebuilt as 8 x beat + lane at the crossbar
   * - port record
     - 48
     - [31:0] key, [39:32] position, [45:40] table, [47:46] batch number
       modulo 4
   * - close token
     - 8
     - batch number modulo 4 and the batch's table, on ``close_valid``,
       ``close_batch`` and ``close_table``
   * - queue entry
     - 49
     - a port record, or a close token, and a flag telling them apart
   * - slot word
     - 46
     - [31:0] key, [39:32] position, [45:40] table

Batch numbers in the top are counted from the core reset and carried
modulo 256. The partitions receive them modulo 4 and report them modulo 16.

Top pipeline
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - T0
     - Input register next to the west pins. At the first beat of a batch the
       salt of the beat's table is read and latched for the batch. Fold
       (``id[63:32] ^ id[31:0]``) and salt XOR.
   * - T1
     - Signed-digit partial products and the carry-save tree.
   * - T2
     - Final adder.
   * - T3, R
     - The key register holds the lane record with its beat number, table,
       batch number and last flag. The record is a candidate, and the
       ranker (R) ranks the 16 candidates and grants in this cycle.
   * - T4
     - A record that was not granted is in the lane buffer, or in the front
       queue when the buffer is empty.
   * - X1
     - Crossbar output register at the inner corner of the L.
   * - X2
     - Port register next to the partition, which drives its north pins.

Hash
----

The key is ``((id[63:32] ^ id[31:0]) ^ salt) * 0x9E3779B1`` modulo 2^32. The
salt is the value of the salt register of the batch's table (see the
interface specification for when a salt write takes effect).

The constant multiply uses the signed-digit recoding of *Um levantamento de
alguns métodos e implementações de operações de multiplicação e divisão e sua
aplicabilidade em microprocessadores* (a survey of multiplication and
division methods), section 2.1, carried to the canonical form, in which no two
adjacent digits are non-zero. The partial products are summed in carry-save
form as in sections 2.4 and 2.5 of the same survey, with one carry-propagate
adder at the end.

The canonical signed-digit form of 0x9E3779B1 has 11 non-zero digits. Written
from bit 31 down to bit 0, with + for 1 and - for -1, it is::

   +0+000-00+00-000-000-0+00-0-000+

so the constant equals 2^31 + 2^29 - 2^25 + 2^22 - 2^19 - 2^15 - 2^11 + 2^9
- 2^6 - 2^4 + 2^0. The form can be checked with one line of Python::

   sum(s * (1 << b) for b, s in [(31,1),(29,1),(25,-1),(22,1),(19,-1),(15,-1),(11,-1),(9,1),(6,-1),(4,-1),(0,1)]) == 0x9E3779B1

Let x be the salted 32-bit value. A positive digit at bit b adds ``x << b``.
A negative digit adds ``(~x) << b``, truncated to 32 bits, and its missing
``2^b`` is collected into one correction constant, the sum of 2^b over the
negative digits, which is 0x02088850. The tree therefore adds 12 operands (11
shifted copies and the constant). Twelve operands need five levels of 3:2
carry-save adders (12, 8, 6, 4, 3, 2). Bit-pair recoding would give 13
non-zero digits, 14 operands and six levels. Only the low 32 bits are kept at
every level.

Ranking and grants
------------------

The 16 candidates are ranked within their shard. Heads come before new
records, and within each group the order starts from a rotating start lane,
which advances by one every cycle. A candidate is eligible when its batch
number b and the oldest open batch o satisfy (b - o) mod 256 < 2. A candidate
is granted when its rank among the eligible candidates of its shard is below
four and below the shard's credits left after this cycle's close token. A
head that is not granted stays the head. A new record that is not granted is
written into the lane buffer.

Two-batch hold
~~~~~~~~~~~~~~

A half of a partition holds one batch, so a record of batch o + 2 must not
reach a partition before the half of batch o has been closed. The hold above
keeps records of o + 2 and later in the lanes. The comparison is made on
8-bit batch numbers because early TLAST can make batches one beat long, so a
lane can hold records of many batches at once. A lane holds at most 64
buffered records, three in its front queue and the four of T0 to T3, so the
batches present in the top span fewer than 128 numbers and the modulo-256
difference is never ambiguous.

Close tokens
~~~~~~~~~~~~

A lane is finished with batch b when its record flagged last has been
granted and no record of b remains in its buffer, prefetch or head
registers. The buffer and front queue keep arrival order, so no record of b
remains when they are empty or when the head belongs to a later batch. A
record that leaves the hash pipeline can be granted ahead of older buffered
records of the same batch, so the last flag alone does not finish a lane.

When all eight lanes are finished with the oldest open batch, a close token
carrying its number modulo 4 and its table goes to each partition as soon as
that partition has a credit. A close token takes its credit before the
records of the same cycle. The batch is closed, and the oldest open batch
advances, when all four tokens have been sent. Close tokens follow the same
X1 and X2 stages as records, and within one cycle a partition enqueues its
records ahead of the close, so a token never overtakes a record of its own
batch.

Credits and queue depth
-----------------------

The top keeps one credit counter per partition. It starts at
``QUEUE_DEPTH`` after reset, is decreased by the records and the close token
granted to that partition in a cycle, and is increased by the partition's
``credit`` output, which reports the queue entries freed in a cycle (0 to 4).

The round trip from a grant to the reuse of its credit is seven cycles when
the partition takes every entry as soon as it arrives.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Where the entry or its credit is
   * - 0
     - R, the grant, with the counter decreased at the end of the cycle
   * - 1
     - X1, the crossbar output register
   * - 2
     - X2, the port register next to the partition
   * - 3
     - the partition's pin register
   * - 4
     - the input queue, where the allocator takes and frees the entry
   * - 5
     - the partition's ``credit`` output register
   * - 6
     - the top's credit register next to the partition, with the counter
       increased at the end of the cycle
   * - 7
     - the credit can be granted again

At most four records and one close token can be granted to a partition per
cycle, so up to 5 x 7 = 35 entries can be in flight or queued before the
first credit returns. ``QUEUE_DEPTH`` is set to 40, which covers the round
trip with one cycle to spare (for a return register at the ranker, should
the layout need one), so that credits never limit the ranker while the
partition keeps up. A partition that falls behind
holds entries in its queue, the credits run out, records wait in the lane
buffers and ``s_axis_tready`` is eventually deasserted.

The input stage deasserts ``s_axis_tready`` while any lane buffer has fewer
than six free entries, because up to six records of a lane can still be
written after the occupancy is sampled (the one written at the end of that
cycle, the four in T0 to T3 and the beat accepted at the edge at which the
registered ready falls).

Slot allocation
---------------

The allocator takes up to four queue entries a cycle, in queue order. A
record's half is bit 0 of its batch number, and its sub-bucket is
``key[29:26]``. The fill map has one bit per slot, 2 x 16 x 8 bits in all.

A record takes the r-th free bank of its sub-bucket's row, counted
cyclically from the start bank, which is the sub-bucket number modulo 8. The
count r is the number of earlier records of the same half and sub-bucket
taken in the same cycle. Records of one sub-bucket therefore never want the
same bank. A record for which r is at least the number of free slots
passes through. A record whose bank was already chosen in the same cycle by
a record of another sub-bucket waits. It and every later entry stay in the
queue for the next cycle, and the cycle is counted as an allocation retry. A
record whose half still holds an older batch that has not drained also
waits, and so does a record that would pass through while its half's
collector already holds eight records. Neither wait counts as a retry. A
close token is taken only as the first entry of a cycle, and it ends that
cycle's group. It closes the half of its batch, and waits while that half
still holds an older batch.

The fill-map update takes one cycle and is visible to the next cycle's
records. The bank choices of the four records are made in parallel from the
registered map, which keeps the loop at about 16 gate levels so that it
closes in LVT. A serial chain of four bank choices would be about 28 levels.

The partition keeps a 4-bit count of the closes it has taken. A record's
batch number modulo 16 is that count when its 2-bit number matches the count
modulo 4, and the count plus one otherwise, because the hold lets a partition
see only the oldest batch it has not closed and the next.

Pass-through packing
--------------------

Each half has a collector that packs passed-through records of its batch into
one beat of up to eight records, in the order they passed through. When the
collector holds eight records its beat is issued at D0 at the next free
slot, ahead of sub-bucket reads. When the half's close is taken, a partial
collector is flushed as a beat of one to seven records. Every pass-through
beat of a batch but the last therefore carries eight records, and a batch
with P passed-through records gives ceil(P / 8) pass-through beats.

Drain and latency
-----------------

When a close is taken, the drain sequencer flushes the half's collector and
then reads the non-empty sub-buckets of the half in ascending order, one a
cycle, clearing their fill bits. The half is free for the next batch of its
parity once its last read has been issued. The last beat of the batch on
each stream carries the last-beat flag. A record passes through only when its
sub-bucket is full, so a batch with pass-through records always has a stored
sub-bucket, and its last beat is a sub-bucket beat. A half that closes with
no records gives one empty beat.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - D0
     - The sequencer registers {half, sub-bucket}, or starts a pass-through
       beat. The banks sample the read address.
   * - D1
     - Bank read data, compare-exchange stage 1.
   * - D2 to D4
     - Compare-exchange stages 2 and 3, then 4 and 5, then 6.
   * - D5
     - Equal-neighbour flags and the unique prefix count.
   * - D6
     - Compaction and inverse-map entries.
   * - D7
     - Output FIFOs and output registers, ``uk_valid`` and ``im_valid`` at
       the port.

A pass-through beat takes the D0 slot and follows a delay line to D7, so it
never delays a read that has been issued. The sequencer counts the beats that
are outstanding on each stream (issued and not yet accepted) and issues only
when both streams have room. A beat counts from the edge after its issue
until the edge after its acceptance, so with the streams ready each place of
room can be used once in nine cycles. The room is seven beats per stream (a
FIFO of six entries and the output register), which lets the drain issue
7 x 32 / 9 = 24.9 beats in 32 cycles, above the 22 that the worst balanced
batch needs (see Throughput). Nine places would sustain one beat a cycle.

The read-out latency is counted from the edge at which ``close_valid`` is
sampled at the partition pins, with the queue otherwise empty, no
pass-through records in the batch and both streams ready, to the edge at
which the batch's first sub-bucket beat is valid at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - ``close_valid`` is sampled into the pin register.
   * - 1
     - The close is in the input queue's head registers. In the following
       cycle the allocator takes it, and the sequencer issues the first read
       of the half from the fill map.
   * - 2
     - D0, with the first non-empty sub-bucket registered.
   * - 3 to 8
     - D1 to D6.
   * - 9
     - D7, with the first beat valid on both streams.

The latency is 9 cycles against the limit of 11. The sub-bucket read alone
(D0 to D7) is 7 cycles.

Throughput
----------

The input runs at one beat a cycle, so a full batch arrives every 32 cycles.
With balanced shards each partition receives 64 records per batch, two a
cycle on average, against four ports.

Every beat a partition emits takes one D0 slot, so the drain keeps up when a
batch needs at most 32 slots. Let n be the number of non-empty sub-buckets
and P the number of passed-through records. The batch needs n + ceil(P / 8)
slots, or one slot when it is empty. Without pass-through n is at most 16. A
record passes through only when its sub-bucket already holds eight records,
so with P > 0 at least n + 7 of the 64 records are stored and P is at most
57 - n. The slots needed are then at most n + ceil((57 - n) / 8), which is
largest at n = 16 with 16 + 6 = 22 slots. The worst balanced batch therefore
needs 22 of its 32 slots. Without packing the same batch would need
16 + 41 = 57.

The drain's room of seven beats in nine cycles gives 24.9 slots in 32
cycles, so the worst balanced batch also fits the output loop. A half is free
once its last read has been issued. With balanced input the worst batch's
half is free about 2 + 22 x 9 / 7 = 30 cycles after its close is sampled,
before the records of the batch two later arrive, and any delay beyond that
is absorbed by the input queue and the credits.

The allocator takes at least one entry every cycle and up to four, and a
cycle ends early only on a bank conflict between different sub-buckets. The
sustained rate with hashed keys is measured by the workload run of the top
testbench (``bench_batch_cycles``, at most 32.0).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 16 40

   * - Macro
     - Count
     - Level
     - Size (um)
     - Use
   * - ``fakeregfile_64x64``
     - 8
     - top
     - 8.36 x 28.0
     - lane buffer, two batches of 32 records
   * - ``fakeregfile_32x46``
     - 8 per partition, 32 in all
     - partition
     - 6.08 x 16.8
     - slot bank b, address {half, sub-bucket}

Both macros are 1R1W with their read and write clocks on ``clk``. Read data
is registered in the macro and is valid the cycle after the address is
sampled. A read and a write of one address in one cycle return the old word.
The kit's views of these macros are typical only, so their timing is an
estimate carrying a 10% derate, and every figure that rests on it is marked
as an estimate. The kit's Verilog models have the wrong ports, so the
project simulates its own models behind the wrappers.

Size
----

``SLOTS`` sets the sorter width, the bank count and the beat widths. It is
8, and may be 4 to 16 if the first synthesis is far from the estimates
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Cells, estimate
     - Macros
   * - ``ddu_partition``
     - 25,000 (x4), 26,900 at the first synthesis
     - 8 (x4)
   * - ``ddu_top`` own logic
     - 17,000
     - 8
   * - total
     - 117,000
     - 40

Floorplan
---------

The top outline is an L. The die is its bounding box, and the northeast
quarter of the box is held by the chip-to-chip link engine. That quarter has
a hard placement blockage, a routing blockage on M1 to M7 and no pins. The
partition size and the die box are first estimated and then set again from
the first synthesis so that each partition is placed at 48% utilization. The
top floorplan derives the die box from the partition's size, so the two stay
consistent.

A partition is a rectangle at 48% placed utilization. At about 0.2 um2 per
cell, the estimated 25,000 cells take about 4,900 um2, which needs 10,200 um2
of placeable area. The eight banks add 8 x 6.08 x 16.8 = 820 um2, so the
first estimate of the partition is about 11,000 um2, drawn as 100 x 110 um.
The first synthesis gives 26,900 cells and 7,561 flip-flops, which with scan
flops and tap cells place at 48% in 110 x 120 um.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Estimate
     - From the first synthesis
   * - partition
     - 100 x 110 um
     - 110 x 120 um
   * - partition row
     - x = 6, 116, 226 and 336 um, channels of 10 um
     - x = 6.9, 127.9, 248.8 and 369.8 um, channels of 11.0 um
   * - strip
     - 18 um, y = 116 to 134 um
     - 18 um, y = 126.1 to 143.6 um
   * - bounding box
     - 442 x 268 um, notch at x >= 221 um, y >= 134 um
     - about 487.3 x 287.3 um, notch at x >= 243.6 um, y >= 143.6 um

The partitions stand in one row along the south edge in stack order,
partition 0 westmost, about 6 um from the west and south edges, which leaves
room for the port buffers. The channels between them are at most 12 um. The
die width is twice the edge margin plus four partitions and three channels,
and the half height is the south margin, a partition and the 18 um strip, all
rounded up or down to the placement and track grids. The northwest quarter
holds the rest of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - northwest quarter
     - input register, salts and ring node at the west edge, hash lanes
       west to east, the eight lane buffers in a row, ranker and X1 at the
       inner corner

The X1 register sits at the inner corner, nearest all four partitions.
Partitions 2 and 3 lie wholly under the notch, so their north pins are
reached only through the strip. Their port buses run east along the strip
and on M6 over partition 2. Inside a partition the eight banks stand in one
row across the middle with their pins facing the channels. The input queue,
allocator and fill map lie north of the banks, and the sorter, compactor and
output stage south of them, so data moves north to south.

Pins are on the west and south edges only. The loader input, the ring, the
clocks and resets and the test ports are on the west edge, with the test
pins below the loader pins. The stack outputs are on the south edge in stack
order, each stack's pins below its own partition. No pin is on the notch.
Each stack has 380 south pins (256 + 120 + 4) across its partition's width.
A partition has its records, credit, counter, clock, reset and test pins on
its north edge and its stream pins on its south edge.

Layers are M1 to M5 inside a partition and M1 to M7 at the top, signal and
supply alike. The partition grid has M1 and M2 rails and M5 straps, which are
its supply pins. The top grid has rails and M5 straps in its own area and M6
and M7 straps over the whole L except the notch. The chip grid lands on the
top's M7 straps. Static IR drop is limited to 3% per rail, shared as 1% inside
a partition and 2% in the top, because the drops of the two levels add. The
analysis takes 1.0 mW for each 32 x 46 macro (8 mW per partition) and 1.5 mW
for each 64 x 64 macro (12 mW at the top).

Clocking and resets
-------------------

``clk`` is the core clock, 1.000 ns in the base revision and 0.952 ns
(1.050 GHz) in the ECO revision. It enters at the west edge. The centroid of
the L lies at 5/12 of the die's width and height, inside partition 1, so the
top clock tree is rooted in the strip straight above it, at mid-strip. With
the estimated die this is near (184, 125) um, and with the die from the first
synthesis near (203, 135) um. The tree reaches each partition's clock pin at the
middle of its north edge, balanced against the partition's own insertion
delay. The macros' clock pins hang on the register tree.

``ring_clk`` runs at 200 MHz, asynchronous to ``clk``, and clocks only the
ring node. Every crossing between the two clocks is a request and
acknowledge handshake with held data, through the ``ddu_sync`` wrapper. The
crossings are the request (``ring_clk`` to ``clk``), the acknowledge (``clk``
to ``ring_clk``) and the core reset state (``rst_n`` to ``ring_clk``).
The request's address and data and the response's data are held stable while
they are sampled and are not synchronized.

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously and released through a two-stage
``ddu_reset_sync`` in their own clock. All other registers have a
synchronous reset or none. The core reset reaches the top's logic through
one pipeline register after the synchronizer, and each partition through one
pipeline register next to the partition, after which it is registered again
at the partition's ``rst_n`` pin. The ring node sees the core reset through
its own ``ddu_reset_sync`` on ``rst_n`` in ``ring_clk`` followed by a
``ddu_sync``. What each reset
does and its minimum length are given in the interface specification.

Clock gates are ICG cells behind ``ddu_clock_gate``, with the test enable on
``scan_en``.

Modes and scan
--------------

The unit has two modes. In ``func`` the clocks run at their own frequencies.
In ``shift`` every clock runs at 100 MHz, ``test_mode`` and ``scan_en`` are
high, and ports are constrained at 4.0 ns. ``test_mode`` bypasses the reset
synchronizers, so every flip-flop except the synchronizers' is a scan flop.

Chains are stitched by location after global placement, each in one clock
domain and at most 600 flip-flops long. A partition has ``PART_SCAN_CHAINS``
chains, the partition's flip-flop count divided by 600 and rounded up. The
estimate of about 4,400 flip-flops gave 8 chains (room for 4,800). The first
synthesis gives 7,561, which needs 13 chains, so ``PART_SCAN_CHAINS`` and
the scan port widths of both levels follow that count. The top has 15 chains
of its own, 14 in ``clk`` for about 7,500 flip-flops (salts, input register,
hash pipelines, heads, X1 and X2) against 8,400, and one in ``ring_clk``.
The top has 4 x ``PART_SCAN_CHAINS`` + 15 chains, 47 with 8 chains per
partition and 67 with 13.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Budget
     - Value
   * - period
     - 1.000 ns, then 0.952 ns by ECO, at SS 0.63 V 100 C with 5% OCV,
       hold also at FF
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - loader and stream ports
     - input delay 380 ps, output delay 475 ps against ``clk``
   * - ring ports
     - 2.5 ns against ``ring_clk``
   * - all ports in ``shift``
     - 4.0 ns
   * - partition boundary
     - pin to first register and last register to pin at most 150 ps inside
       the partition, 250 ps for ``uk_ready`` and ``im_ready``
   * - reset gating
     - ``rst_n`` and ``ring_rst_n`` through the gates to the five handshake
       outputs, a maximum delay of one period of the port's clock that
       includes the port's output delay (525 ps of pin to pin delay in
       ``clk`` at 1.000 ns), instead of a clocked path because the resets are
       asynchronous
   * - placed timing
     - within 5% of the period at SS with scan flops, clock gates, OCV and
       uncertainty
   * - SLVT
     - at most 25% of the cells of each level, with the base aiming at 10%
       so that the ECO has room
   * - ECO
     - at most 3% of each level's instances, counted over all rounds against
       the frozen base
   * - base repair margin
     - a setup margin in the base flow's repair, set from the first routed
       run

The port and boundary budgets leave the following for the top's own paths.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - 1.000 ns
     - 0.952 ns
   * - ``s_axis_*`` pin to T0 (period - 380 - 30)
     - 590 ps
     - 542 ps
   * - partition output pin to ``ukK_*``, ``imK_*`` pin (period - 475 - 30
       - 150)
     - 345 ps
     - 297 ps
   * - ``ukK_ready``, ``imK_ready`` pin to partition pin (period - 380 - 30
       - 250)
     - 340 ps
     - 292 ps
   * - X2 to partition pin, including clock to output (period - 30 - 150)
     - 820 ps
     - 772 ps

The ready pins are the only partition inputs that are not registered at the
pin. Each drives its stream's FIFO pop and output-register enables through a
buffer tree, because a registered ready would lose or repeat beats.

After netlist freeze, the ECO changes only sizes, threshold voltages, buffers
and placement, on at most 3% of each level's instances over all rounds, with
RTL, flip-flops, floorplan, pins, macros and clock tree frozen. That is about
800 instances in a partition of 26,900 cells and 510 in the top's own logic
of 17,000. A fix of 48 ps
spread over the sorter's near-identical stages alone would take about 750
cells, so the base is repaired with a setup margin, set from the first routed
run, that leaves only a few endpoints short of 0.952 ns.
