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
     - Registers the folded beat next to the west pins, frames batches,
       checks TLAST and TUSER, and latches the salt of each batch.
   * - hash lane (8)
     - top
     - Folds an ID to 32 bits, XORs the salt and multiplies by the hash
       constant with a carry-save tree and one final adder.
   * - lane buffer (8)
     - top
     - One ``ddu_lane_ram`` (64 x 64) per lane, shared by four shard
       queues, each a list of two-word pages in the register file with a
       three-entry front queue (the head and two prefetched records) after
       the read port. The lane offers the head of one shard's queue a
       cycle.
   * - ranker
     - top
     - Ranks 16 candidates within their shards, grants up to four records
       per shard and cycle, applies the two-batch hold and the drain hold,
       keeps the credit counters, the records of each batch in the lanes and
       the table of each batch, and issues each partition's close tokens.
   * - crossbar
     - top
     - Carries granted records and close tokens to the partitions through
       two register stages (X1 at the inner corner, X2 next to each
       partition).
   * - registers
     - top
     - The 64 salts and the top's counters in ``clk``, and the read and clear
       path to the partitions' counters, which returns through a register
       at the inner corner.
   * - ring node
     - top
     - Decodes and forwards ring packets in ``ring_clk`` and reaches the
       ``clk`` registers through one request and acknowledge handshake.
   * - input queue
     - partition
     - Holds ``QUEUE_DEPTH`` (40) records and close tokens in arrival order.
   * - slot allocator
     - partition
     - Keeps the fill map, gives each of up to four records a cycle
       candidate slots of its own, decides pass-through and closes halves.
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
       bits, frees halves, pulses ``drained`` and sets the last-beat flag.
   * - sorter
     - partition
     - Eight-input bitonic network on ``{!valid, key, position}``.
   * - compactor
     - partition
     - Flags equal neighbours, counts unique keys and builds the uk and im
       beats.
   * - output stage
     - partition
     - A six-entry FIFO and an output register for each of the uk and im
       streams, with independent handshakes.

Data flow
---------

Lane i of the hash takes ID i of every beat. The position of an ID in its
batch is 8n + i on beat n. The lane turns the ID into a 32-bit key. Key bits
[31:30] select the shard, and so the stack and the partition, and bits
[29:26] select one of 16 sub-buckets within the shard.

Each lane offers two candidates to the ranker every cycle: the head of one
of its lane buffer's shard queues and the record that has just left its hash
pipeline. The ranker grants up to four records to each shard per cycle. The
crossbar delivers a granted record to port ``rank`` of its shard's
partition. A new record that is not granted is written into its shard's
queue in its lane buffer, so a record that waits in a lane holds back only
later records of its own shard. Because a lane can send two records in one
cycle, a lane that has fallen behind catches up while input continues, so
the full input rate holds when the shards are balanced.

A partition stores records in two halves. Each half has 16 sub-buckets of
eight slots, and slot b of every sub-bucket lives in bank b. A half fills
with one batch while the other half drains the previous batch. A record that
finds its sub-bucket full is not stored. It passes through undeduplicated and
is counted.

Once every record of a batch for a partition has been granted and the
batch's last beat has left the hash pipeline, the ranker sends that
partition its close token for the batch. The partition then reads the non-empty sub-buckets of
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
     - 38 of 64
     - [29:0] key without its shard bits, [34:30] beat number, [37:35] batch
       number modulo 8, [63:38] zero. The shard is that of the record's
       queue, the table is that of its batch, which the ranker keeps, and
       the position is rebuilt as 8 x beat + lane at the crossbar.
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
modulo 256 in the pipeline and the ranker, and modulo 8 in the lane buffers,
since the batches in the top span eight numbers at most. The partitions
receive them modulo 4 and report them modulo 16.

Top pipeline
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - T0
     - Input register next to the west pins. Each ID is folded to 32 bits
       (``id[63:32] ^ id[31:0]``) in front of the register. The edge that
       accepts the first beat of a batch also loads the salt register with
       the salt of the beat's TUSER. Salt XOR.
   * - T1
     - Signed-digit partial products and the carry-save tree.
   * - T2
     - Final adder.
   * - T3, R
     - The key register holds the lane record with its beat number, table,
       batch number and last flag. The record is a candidate, and the
       ranker (R) ranks the 16 candidates and grants in this cycle.
   * - T4
     - A record that was not granted is in its shard's queue in the lane
       buffer: in the register file, or in the front queue when the shard
       has no word in the register file.
   * - X1
     - Crossbar output register at the inner corner of the L.
   * - X2
     - Port register next to the partition, which drives its north pins.

The salt store has two read multiplexers. One is addressed by TUSER at the
pins and feeds only the input stage's salt register. The other is addressed
by the held address of a ring request, so a ring read of a salt never holds
``s_axis_tready`` low.

Hash
----

The key is ``((id[63:32] ^ id[31:0]) ^ salt) * 0x9E3779B1`` modulo 2^32. The
salt is the value of the salt register of the batch's table at the edge that
accepts the batch's first beat (see the interface specification for when a
salt write takes effect).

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
head that is not granted stays at the head of its shard's queue. A new record
that is not granted is written into its shard's queue.

Shard queues
~~~~~~~~~~~~

Each lane buffer keeps one queue for each shard. The queues share the
lane's register file, whose 64 words form 32 pages of two words. A map
marks the free pages, and each shard's records form a list of pages, with
the page that follows each page in a register. A record is written into the
next word of its shard's last page, or into the first word of the lowest
free page once that page is full, and a read that takes the last word of a
page frees it. A shard keeps its last page while the page has a free word,
also when its queue is empty. A new record that is not granted goes straight
into its shard's front queue when the shard has no word in the register file,
no read under way and room in the front queue. The write takes place in every
cycle with a record, and only the list's tail moves when the record was not
granted, so no grant reaches a macro pin. A queue keeps neither the shard nor
the table of its records: the ranker keeps the table of each batch in the
top, written at each of its beats (every beat of a batch carries the table of
its first), and the crossbar takes a head's table from there by the head's
batch number.

One read a cycle refills the front queue of one shard: a shard whose front
queue is empty first, then any with room, each in an order of the shards that
turns by one every cycle and starts from a different shard in neighbouring
lanes. The head that the lane offers is the first entry of one shard's front
queue. It is chosen a cycle ahead, for each outcome of the cycle's two
grants, which select the choice last: a head of the oldest open batch that
passes its hold test first, then any head that passes it, then any head,
and among equals the first in the turning order. Heads of the oldest open
batch go first because every later batch waits for its close tokens, and the
turning order spreads the lanes' heads over the shards, so that a backlog of
several shards drains at up to eight heads a cycle while new records of
another shard are granted beside them.

Two-batch hold
~~~~~~~~~~~~~~

A half of a partition holds one batch, so a record of batch o + 2 must not
reach a partition before the half of batch o has been closed. The hold above
keeps records of o + 2 and later in the lanes. Early TLAST can make batches
one beat long. The input stage takes a beat only while it belongs to the
oldest open batch or one of the next seven (Close tokens), so the batches in
the top span eight numbers at most and the modulo-256 difference is never
ambiguous. The lane buffers' hold tests compare the low three bits of the
batch numbers, which tell the eight open batches apart.

Drain hold
~~~~~~~~~~

A record of batch b is stored in the half that batch b - 2 used, which stays
busy until the drain of b - 2 has issued its last read. Each partition
pulses its ``drained`` output for one cycle each time a half becomes free,
once for every batch. The pulses are registered at the partition's pin,
beside it in the top (X2) and again beside the ranker, as the credits are.
For each partition the ranker keeps a lag of two bits, the number of close
tokens that the partition has taken and not drained yet: its own token adds
one and a pulse takes one away. Let s be 1 once the partition has its token
of the oldest open batch o, and 0 before. A record of o in the partition's
shard is eligible only while the lag is at most 1 + s (the partition has
drained o - 2), and a record of o + 1 only while the lag is at most s (it has
drained o - 1). Each shard is held by its own partition's drains alone. The
lane buffers and the input stage register the test, one for each shard, with
the batch test above, so a test made a cycle early can only be more
cautious.

Without this hold, records of batch b + 2 could reach the head of a
partition's queue while their half still drained batch b, and the records of
b + 1 behind them waited too (see Throughput). With it, records of b + 2 wait
in their shard's queues in the lanes, where they hold back only later records
of the same shard, and no record waits for its half in the allocator. An assertion in the top's RTL
fails any run in which a record at the head of a partition's queue waits for
its half.

A lag never exceeds two: a partition's token of o waits until its lag is at
most one (it has drained o - 2), so only o - 1 and o can be left. From
the cycle in which a half becomes free to the cycle in which a record of the
batch two later can reach the allocator takes nine cycles: the pulse's pin
register, X2 and the ranker's register (3), the lag (4), the lane's head
register (5), the grant (6), X1 (7), X2 (8) and the partition's pin register
(9).

Close tokens
~~~~~~~~~~~~

Each partition takes its own close token of each batch. For every batch in
the top and every shard the ranker counts the records that have left the
hash pipeline and have not been granted, and it flags a batch once its last
beat has left the pipeline. The counts are kept by batch number modulo
eight, because the input stage holds ``s_axis_tready`` low while the beat
that it would take next could belong to the eighth batch after the oldest
open one or later. Entries and grants are counted a cycle after they happen, the flag
with the entries, so a count is never below the records that it stands for.

A partition's token of the oldest open batch is due once the batch is
flagged and its count in the partition's shard is zero, so no record of the
batch for that partition remains in the lanes or the pipeline. The token
carries the batch number modulo 4 and the batch's table,
and goes to the partition as soon as the partition has a credit and has
drained the batch two before (Drain hold). A partition with no record in the
batch takes its token once the last beat has left the pipeline. A close
token takes its credit before the records of the same cycle. The batch is
closed, and the oldest open batch advances, when all four tokens have been
sent. Close tokens follow the same X1 and X2 stages as records, and within
one cycle a partition enqueues its records ahead of the close, so a token
never overtakes a record of its own batch.

Credits and queue depth
-----------------------

The top keeps one credit counter per partition. It starts at
``QUEUE_DEPTH`` after reset, is decreased by the records and the close token
granted to that partition in a cycle, and is increased by the partition's
``credit`` output, which reports the queue entries freed in a cycle (0 to 4).

The round trip from a grant to the reuse of its credit is eight cycles when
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
     - the top's credit register next to the partition
   * - 7
     - the credit register beside the ranker, with the counter increased at
       the end of the cycle
   * - 8
     - the credit can be granted again

The register beside the ranker keeps the returned credit of the eastern
partitions, which crosses about 200 um, off the credit adder in the same
cycle (run t1 found that path short). At most four records and one close token can be granted to a
partition per cycle, so up to 5 x 8 = 40 entries can be in flight or queued
before the first credit returns. ``QUEUE_DEPTH`` is 40, which covers the round
trip exactly, with no spare cycle. Another register anywhere in the loop
would let the credits limit the ranker while the partition keeps up, and must
come with a deeper queue. A partition that falls behind holds entries in its
queue, the credits run out, records wait in the lane buffers and
``s_axis_tready`` is eventually deasserted.

The input stage deasserts ``s_axis_tready`` while any lane buffer has fewer
than five free pages, because up to six records of a lane can still be
written after the free pages are counted (the one written at the end of that
cycle, the four in T0 to T3 and the beat accepted at the edge at which the
registered ready falls), and six records need five new pages at most: three
in one shard and one in each other shard, each shard's last page full. A lane
of one shard therefore holds at least 54 records in its register file before
ready falls. The input stage also deasserts ``s_axis_tready`` while the beat
that it would take next could belong to the eighth batch after the oldest
open one or later (Close tokens): the count of batches ends at the pin
register and the beat taken in this cycle each add one, since either may end
a batch. With full batches this never binds, because the lanes hold about two
batches.

Slot allocation
---------------

The allocator takes up to four queue entries a cycle, in queue order. A
record's half is bit 0 of its batch number, and its sub-bucket is
``key[29:26]``. The fill map has one bit per slot, 2 x 16 x 8 bits in all.

The free slots of a row are numbered from 0, counted cyclically from the
row's start bank, which is the sub-bucket number modulo 8. Within a cycle's
group (the four head entries), let r be the number of earlier records of the
same half and sub-bucket (the record's rank) and m the number of records of
that row in the group. The record at place p (0 to 3) has candidate slots of
its own: free slots r, r + m, r + 2m and so on, p + 1 of them at most, so the
records of one row never share a candidate. It takes the first candidate
whose bank is not a candidate of an earlier stored record of another row. A
record for which r is at least the number of free slots passes through and
has no candidates.

Because each record excludes the whole candidate sets of the records before
it, and not their choices, the banks taken in a cycle differ without a chain
from one record's choice to the next, and the parallel choice of release 1.0
keeps its depth apart from the wider exclusion. Place 0 always finds a bank,
and place p has p + 1 candidates against at most p(p + 1)/2 excluded banks.
A record with every candidate excluded waits. It and every later entry stay
in the queue for the next cycle, and the cycle is counted as an allocation
retry. Records of one row never wait for each other.

A record whose half still holds an older batch that has not drained also
waits, and so does a record that would pass through while its half's
collector already holds eight records. Neither wait counts as a retry; the
drain hold of the top keeps the first from happening there. A close token is
taken only as the first entry of a cycle, and it ends that cycle's group, so
the entries behind it wait for the next cycle and are checked against the
half state that the close leaves. This wait does not count as a retry. A
close closes the half of its batch, and waits while that half still holds an
older batch.

The fill-map update takes one cycle and is visible to the next cycle's
records. The candidate slots of the four records are found in parallel from
the registered map with free counts as saturating thermometers of seven
bits, which keeps the loop within the clock. A serial chain of four bank
choices would be about 28 gate levels.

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

The limit of 11 cycles applies from the sub-bucket read at D0 to its beat
at the port, which takes 7 cycles whatever else is queued. The testbench
sees the read only through the pins, so it measures from the edge at which
``close_valid`` is sampled, with the close alone at the head of an empty
queue, no earlier batch with reads or full collectors pending, no
pass-through records in the batch and all output room free, to the edge at
which the batch's first sub-bucket beat is valid at the port. Outside these
conditions the close can wait behind bank retries of records queued with it
(two retries give 12 cycles) and behind an earlier batch's reads (up to 16
reads at seven in nine cycles), which lengthens the time from the close but
never from the read.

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
(D0 to D7) is 7 cycles. The partition testbench measures it in its
``latency`` run (``readout_latency_cycles``).

Output stage
------------

Each stream has a FIFO of six entries in front of its output register. A beat
that leaves D6 goes straight into the output register when the register is
free or is being accepted and the FIFO is empty, and into the FIFO otherwise.
A FIFO entry is written whenever a beat arrives, through its own clock gate,
so that ready never reaches an entry's gate.

The ready inputs have 250 ps inside the partition and are the only inputs
that are not registered at the pin. A registered ready would lose a beat when
ready falls or repeat one while it stays high. The output stage meets the
budget as follows.

* Every bit of the output register is loaded through a multiplexer whose
  select is driven by ready through a buffer tree. A clock gate in its place
  would have its clock pin about 100 ps ahead of the registers and need 44 ps
  of enable setup, which left the ready paths short in run p1.
* The next values of the FIFO pointers, the FIFO count, the output valid and
  the drain sequencer's outstanding counts are computed from registers for
  both outcomes, a taken and a held beat, and ready only selects between
  them.
* The registers that drive ``uk_data``, ``uk_valid``, ``im_data``,
  ``im_valid``, ``credit`` and ``stat_rdata`` hold the complement of the
  port's value. The kit's flip-flops have only an inverted output, so that
  output drives the port buffer directly and the inverter moves to the data
  input, out of the 150 ps output budget (run p1 missed it by 29.3 ps with the
  inverter after the flip-flop).

None of this is visible at the ports, which behave cycle for cycle as the
interface specification states.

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
cycle ends early when a record finds every candidate excluded or at a close.

Release 1.0 gave each record one bank only, the r-th free slot of its row,
and made it wait when an earlier record of another row had chosen that bank.
Sub-buckets s and s + 8 share a start bank, so eight records in each of the
eight such pairs, sent alternately, conflicted in every cycle and allocated
two records a cycle: 33 cycles a batch, or 34 with the close. A continuous
stream of that order, with the two lanes of each stack trading s and s + 8 at
every beat, ran at 47.79 cycles a batch at the top: records of batch b + 2
reached the head of a partition's queue while their half still drained batch
b, allocation waited for them in order, and the records of b + 1 behind them
lost about 19 cycles a batch. The candidate slots (Slot allocation) remove
the first cause and the drain hold (Two-batch hold) the second. Two trial
builds of the top testbench, each with one of the changes taken out again
and not kept, ran that stream at 34.00 cycles a batch (the hold alone) and
32.00 (the candidate slots alone); both together give 32.00.

Worst order
~~~~~~~~~~~

The model of the allocator in ``model/alloc_order.py`` follows the rule of
Slot allocation cycle by cycle, and the partition testbench checks the RTL
against the same rule record by record. With every record of a batch queued,
the allocator takes a balanced batch (64 records in 16 sub-buckets) in 17
cycles for the sub-bucket pairs above, in 18.05 cycles on average over 2,000
random batches (20 at most), and in 21 cycles for the worst order found: a
simulated-annealing search over such batches from 24 random starts, 40,000
steps each, judging each order at its best over the ways in which the top
may swap the two records of a beat. The worst order found, as sub-bucket
numbers in arrival order for one stack, is::

   12  2  9  1  7 15 11  5  3  6  5  2  1 10  8 15
   14 10  9  3 15  8  9  8 15  1  3 10  8  2  4  3
   13  1  9  1  1  3  0  3  4  8  2  9 12 11  7 12
    5  9 14  2  8  1  5  7 13 14  1  3  8 13  9  8

The search writes it into the top testbench as well. It is not a proof: no
order has been shown to take longer, and none has been shown impossible.

The rest of the path shapes the order that the allocator sees. The ranker
grants a stack's records in the order of its rotating start lane, so the two
records of a beat may reach the partition in either order; the crossbar's X1
and X2 stages keep the grant order; the partition's queue takes them in port
order; and the 40 credits bound the backlog that can wait in the queue, the
rest waiting in the lane buffers. The bank mapping (start bank = sub-bucket
modulo 8) is the one of release 1.0: it sets where each row's free slots
are counted from, and the search above was run for it.

In a continuous stream the input delivers 64 records of each stack in 32
cycles, two a beat, and the ranker grants up to four a cycle. The bound of 32
cycles a batch for every balanced order rests on three parts:

* Allocation: even with every record queued, the worst order found takes 21
  cycles, so the allocator keeps up with two records a cycle and clears a
  backlog at about three a cycle (64 / 21).
* Drain: a balanced batch needs at most 22 slots (above), issued at up to
  seven in nine cycles, so its half is free at most 2 + 22 x 9 / 7 = 30.3
  cycles after its close, before the input has delivered the batch two
  later.
* Hold: the records of batch b + 2 reach the allocator at the earliest nine
  cycles after the half of b is free in their own partition. Until then they
  wait in their shard's queues in the lanes, which hold 54 records or more
  each, while the records of the other shards pass them, and they then come
  at up to four a cycle. A partition's token of b goes once its own records of b have
  been granted and the last beat of b has left the hash pipeline, so its
  drain of b does not wait for the other partitions.

These parts were composed in a cycle model of one partition fed by the
input (``Stream`` in the same script), which was searched over orders from
six starts as well: every order reached 32.0 cycles a batch, with a close
at most 37 cycles after the batch's first record. The top testbench's
``worst_order`` run streams the worst order found, in every stack, with each
stack's two lanes trading the records of a beat at every beat, and measures
32.00 cycles a batch (``bench_batch_cycles_worst_order``, at most 32.0). The
same run then streams the former worst order and holds it to 32 as well
(``bench_batch_cycles_pairs_order``, 32.00), and the ``conflict_random`` run
draws batches whose records fall in
two to four pairs of sub-buckets that share a start bank, gives each stack
two lanes chosen at random on every beat and lets the gather engines stall
at random; its longest batch is reported (``bench_batch_cycles_conflict_worst``).

At the input's rate the allocator sees about two records a cycle and seldom
waits: the worst order gives no retry at all in the stream. The ``worst_order``
run therefore also sends eight batches of the order one stack at a time
(beats 8k to 8k + 7 carry all 64 records of stack k), so that each partition
takes four records a cycle from a backlog in the lanes, and fails unless
every allocator then waits on banks (11 to 33 retry cycles a stack at either
clock). A first form of this step, which stopped the gather engines for a
while instead, left some stacks without a retry at 1.050 GHz (run e4). The
stop stays as a last step, without a retry count: with the gather engines
stopped for 300 cycles and six batches queued, the partitions fall two
batches behind the lanes, and the top's assertion shows that no record
reaches a half that still drains.

The ``worst_order`` run ends with three continuous streams of 24 balanced
batches whose stacks come in runs of eight beats (beats 8r to 8r + 7 carry
all 64 records of one stack), each stack with the worst drain's sub-buckets,
one of 49 records and fifteen of one: the stacks in ascending order, then in
the reverse order in every other pair of batches, so that the last stack of
batch b is the first of batch b + 2, and then in an order drawn for each
batch. During a stack's run eight of its records arrive a cycle and its
partition takes four, so the lanes keep half of the run's records in that
shard's queues, and the lanes offer them as heads during the next runs,
beside the new records of the next stack, which take the other grants.

A partition's records of batch b + 2 can arrive before its drain of b is
done. At worst its stack is the last of b and the first of b + 2, whose runs
start 40 cycles apart, while the partition's token of b waits for its
records of b and for b's last beat, and its drain (22 slots) reaches the
ranker 30 to 35 cycles after the token. The records of b + 2 then wait in
their own shard's queues, up to eight in each lane, the records of every
other shard pass them, and once the drain hold lets them go the lanes offer
them at up to four a cycle while the next stack's records arrive. The run
measures 32.00 cycles a batch in the ascending order
(``bench_batch_cycles_stack_runs``) and in the slower of the other two
(``bench_batch_cycles_stack_orders``), both at most 32.0, with
``s_axis_tready`` never low, at 1.000, 0.952 and 0.869 ns (run q2). With one
queue for each lane instead (release 1.5) the held records blocked every
later record of their lanes, and the second and third streams ran at 47.87
and 41.67 cycles a batch.

A probe of the top testbench (run q2) ran 690 such streams, each of 24
batches: at each of the three clock periods, for each of ten random seeds,
the ascending order, the order reversed in every other pair of batches, the
order rotated by one stack a batch, and 20 orders drawn at random, with the
worst drain's sub-buckets for eight seeds and sub-buckets drawn uniformly
for two. Every stream ran at 32.00 cycles a batch. In two of them
``s_axis_tready`` fell for one and two cycles, which the rate absorbed. The
probe is not a proof: no order has been shown to take longer than 32 cycles
a batch, and none has been shown impossible.

The sustained rate for hashed
keys is measured by the workload run of the top testbench
(``bench_batch_cycles``, at most 32.0).

Counters
--------

The top keeps four 32-bit counters in its registers and every partition keeps
five. The interface specification lists them with their increments. At every
edge a counter adds its increment, and a clear (a ring write at the top,
``stat_clear`` at a partition) loads that edge's increment instead. In the
base and ECO revisions every counter wraps at 2^32.

The metal revision saturates every counter at 2^32 - 1, where it stays until
it is cleared or reset. At 1.050 GHz a counter that steps once a cycle wraps
in about 4.1 s, and a partition counter that steps by four or eight a cycle
wraps in about 1.0 s or 0.5 s at its peak rate. Software that reads less
often than that cannot tell a wrapped count from a small one.

The metal revision is made on the routed database with a few spare gates, so
the saturation leaves the count registers and their adders as they are. Each
count keeps wrapping internally, and two registers beside it detect the wrap
without waiting for the adder. ``top_was_high`` holds bit 31 of the count
from the cycle before, and is loaded low at a clear or a reset. The count has
wrapped when ``top_was_high`` is high and bit 31 of the count is low
(``counter_fell``), because an increment is at most 8 and bit 31 can only
fall by a carry out of the count. The flag ``counter_saturated`` is set at
the edge after the fall and cleared by a clear of its counter or by the
reset. A counter reads all ones while its flag or its fall is high, so the
read in the cycle after the wrap, before the flag is set, is all ones as
well. Seen at the ports, a counter therefore holds at 2^32 - 1 from the step
that would carry it past that value. A clear at the edge of an increment
leaves the count at that increment and the counter not saturated, as in the
other revisions.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 16 18

   * - Level
     - Registers
     - Set by
     - Cleared by
     - Read through
   * - ``ddu_partition``
     - ``gen_saturate.top_was_high[i]`` and
       ``gen_saturate.counter_saturated[i]``, i = 0 to 4
     - ``counter_fell[i]``
     - the reset, or ``stat_clear`` with ``stat_addr`` = i
     - ``stat_rdata_n``, selected by ``stat_addr``
   * - ``ddu_top``
     - ``u_regs.gen_saturate.top_was_high[n]`` and
       ``u_regs.gen_saturate.counter_saturated[n]``, n = 0 to 3
     - ``counter_fell[n]``
     - the core reset, or a ring write to 0x40 + n
     - ``response_forced``, loaded in the decode state and ORed into
       ``response_data``

The macro ``DDU_SATURATING_COUNTERS`` selects the metal revision. It sets the
package parameter ``SATURATING_COUNTERS``, which is the default of the
``SATURATE`` parameter of ``ddu_partition`` and ``ddu_regs``. Without the
macro none of this logic is generated, and both levels synthesize to exactly
the netlists of the base RTL. With it, a partition has two more registers a
counter, and the top two a counter and ``response_forced``.

The sign-off testbenches expect saturating counters when the macro is
defined, but no run is long enough for a counter to reach its top. Two
deposit testbenches, one for each level, load counts into the RTL and check
every counter through ``stat_rdata`` and through the ring. A deposit is made
at a falling edge, and never in a cycle where it would hide or make a fall of
bit 31, since ``top_was_high`` takes the deposited bit 31 only at the next
edge. The testbenches cover the crossing of 2^31, which is no wrap, wraps by
single and by wide steps, the read in the cycle after a wrap, a second wrap
behind a saturated read, clears at the top, at the edge of an increment and
below the top with bit 31 high, a clear of one counter at the edge where
another wraps, and the resets. The partition's reset is also pulsed for a
single cycle with bit 31 high, which its ``rst_n`` allows. Built without the
macro, the same testbenches check that the counts wrap. Line, branch and
toggle coverage of the saturation logic must be complete, and every mutant of
its conditions, constants and registers must be killed, except one that no
port can show: ``top_was_high`` of the top without its reset term, because
the core reset reaches ``ddu_regs`` low at two edges or more in a row.

A netlist cannot take a deposit. The saturation logic of the metal netlists
is covered by the equivalence proof against the RTL built with the macro.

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
     - lane buffer, four shard queues in 32 pages of two words
   * - ``fakeregfile_32x46``
     - 8 per partition, 32 in all
     - partition
     - 6.08 x 16.8
     - slot bank b, address {half, sub-bucket}

Both macros are 1R1W with their read and write clocks on ``clk``. Read data
is registered in the macro and is valid the cycle after the address is
sampled. A read and a write of one address in one cycle return the old word.
The kit's views of these macros are typical only, so their timing is an
estimate carrying a 10% derate on delays and on setup and hold requirements
(see Timing budgets), and every figure that rests on it is marked
as an estimate. The kit's Verilog models have the wrong ports, so the
project simulates its own models behind the wrappers.

Size
----

``SLOTS`` sets the sorter width, the bank count and the beat widths. It is
8, and may be 4 to 16 if the first synthesis is far from the estimates
below. The first synthesized counts are those of runs p1 and t1, and the
current ones those of the release 1.3 run r6, by sign-off's count. Release
1.3 synthesizes byte for byte as release 1.2 did, and the flow compares the
digests of both levels' netlists with those of run r6 on every sign-off. The
spare cells are added in the layout and are not counted here. The RTL
grew with the allocator and drain hold of release 1.1, and the top's count
moves with the constraints that synthesis reads.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 12 16

   * - Level
     - Cells, estimate
     - Cells, first synthesis
     - Cells, run r6
     - Flip-flops, run r6
     - Macros
   * - ``ddu_partition``
     - 25,000 (x4)
     - 28,518 (x4), run p1
     - 30,529 (x4)
     - 8,079
     - 8 (x4)
   * - ``ddu_top`` own logic
     - 17,000
     - 26,093, run t1
     - 27,162
     - 7,091
     - 8
   * - total
     - 117,000
     - 140,165
     - 149,278
     - 39,407
     - 40

The partition was 14% over its estimate at the first synthesis and is 22%
over in run r6. Three quarters of its flip-flops are
in the 40-entry input queue (1,960), the two output FIFOs with their output
registers (2,652, with six entries each) and the sorter pipeline (1,407).
``SLOTS`` stays at 8, because 4 would halve the sorter but double the
sub-bucket reads per batch, and 16 would double the banks and the sorter.

The top's own logic was 53% over its estimate at the first synthesis (60%
in run r6), while its flip-flops are close
to the 7,500 assumed for its scan chains. The excess is combinational. The
crossbar has sixteen port multiplexers, each selecting one of sixteen 42-bit
candidates, and the salt store has 2,048 flip-flops behind a 64-to-1 read
multiplexer of 32 bits. Run t1 synthesized one salt multiplexer shared by the
input stage and the ring. The ring's own multiplexer, which replaced the
sharing, adds to the count, and the next top run records it.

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
The first synthesis, with 7,561 flip-flops, placed at 48% in 110 x 120 um,
and the RTL as built, with 28,518 cells and 8,078 flip-flops, at 48% in
112 x 122 um (run p1). Port, load and repair buffers then filled that outline
to 49.9% (run p3). Release 1.0 sized the partition from the placed area of run
p3, 6,553 um2 of cells, taps and banks, which filled a 114 x 124 um partition
to 48.3% (run p4). The candidate slots and the drain pulse of release 1.1
added about 1,000 cells (30,504 in synthesis against 29,504 by the sign-off
command's count), which filled that outline to 49.1%, past the tolerance.
The partition grew by 2 um in height, to 114 x 126 um (14,364 um2), which it
fills to 48.5% placed (run p5). The width stays, so the top's channels and
partition pitch stay as well.

Utilization is the area of the standard cells, taps and banks over the area
of the core rows, on the placed database after placement's repair and before
the clock tree. The target is 48% within one point. The clock tree and hold
repair come on top of it, and the routed partition of run p4 read 50.0%.

Run t1 laid out the top against an abstract of the 110 x 120 um partition.
Run t4 laid it out around the 114 x 124 um partition of release 1.0, and run
t8 around the 114 x 126 um partition of release 1.1, which adds 4 um to the
height of the box.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Item
     - Estimate
     - Run t1
     - Run t4
     - Run t8
   * - partition
     - 100 x 110 um
     - 110 x 120 um
     - 114 x 124 um
     - 114 x 126 um
   * - partition row
     - x = 6, 116, 226 and 336 um, channels of 10 um
     - x = 6.9, 127.9, 248.8 and 369.8 um, channels of 10.96 um
     - x = 6.9, 131.3, 255.7 and 380.2 um, channels of 10.42 um
     - as in run t4
   * - strip
     - 18 um, y = 116 to 134 um
     - 17.5 um, y = 126.1 to 143.6 um
     - 17.82 um, y = 130.1 to 148.0 um
     - 17.98 um, y = 132.1 to 150.1 um
   * - bounding box
     - 442 x 268 um, notch at x >= 221 um, y >= 134 um
     - 487.3 x 287.3 um, notch at x >= 243.6 um, y >= 143.6 um
     - 501.1 x 295.9 um (148,291 um2), notch at x >= 250.6 um, y >= 148.0 um
     - 501.1 x 300.2 um (150,456 um2), notch at x >= 250.6 um, y >= 150.1 um

The partitions stand in one row along the south edge in stack order,
partition 0 westmost, 6.9 um from the west edge and 6.1 um from the south
edge, which leaves room for the port buffers. Partition origins lie on a
1.728 um grid, which the site and the tracks of every routing layer share, so
that the partitions' pins fall on the top's tracks. The partition pitch is the
partition width plus 10 um, rounded up to that grid, so a channel is 10 to
11.7 um wide, within the 12 um limit. The die width is twice the west margin
plus four partitions and three channels, rounded up to 0.864 um, and the half
height is the south margin, a partition and an 18 um strip, rounded down to
0.54 um, which leaves the strip slightly under 18 um. The northwest quarter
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
reached only through the strip. Their port buses run east along the strip.
Run t1 routed them in the strip alone, without the M6 crossing over
partition 2 that the floorplan allows for. The X2 port registers of each partition stand in a fence 4.32 um
deep along its north edge, so every partition input leaves a register a few
microns from its pin. Inside a partition the eight banks stand in one
row across the middle, in pairs that face each other over four channels. The input queue,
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
supply alike. The partition grid has M1 and M2 rails and M5 straps at a
2.16 um pitch, which are its supply pins, so that every bank lies under two
straps or more. The top grid has rails and M5 straps at a 5.4 um pitch in its
own area, M5 straps at 1.08 um over each lane buffer, and M6 straps (5.4 um)
and M7 straps (10.8 um) over the whole L except the notch. A lane buffer draws
7 mW through its M4 bars, and at the 5.4 um pitch only one or two straps
crossed its 8.4 um width. The M6 strap pairs stand symmetrically about the
partitions' north and south edges, about 2.3 um from each, so that the wires
to the partition pins there can drop from M6 and no top M5 strap ends beside
a pin. The top's M6 straps join the partitions' M5 straps, and the chip grid
lands on the top's M7 straps. Every level uses the LVT tap cell, so that the
merged layout's well check counts the partitions' taps.

Static IR drop is limited to 3% per rail, shared as 1% inside a partition and
2% in the top, because the drops of the two levels add. Sign-off takes each
level's power from a simulated workload, adds 1.0 mW for each 32 x 46 macro
and 1.5 mW for each 64 x 64 macro, and feeds the grid from the level's supply
pins. The routed partition drops 0.68% (run p4). The top dropped 1.99% in run
t3, nearly all of it at the lane buffers, and 0.98% on VDD and 1.17% on VSS
once each buffer had straps of its own (run t4).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for a fix in metal alone after tapeout. They
stand in groups, each group at one spot of the standard-cell area, and the
groups are spread evenly by farthest-point picks: over the whole core of the
partition, and over the northwest area and the strip of the top. The
partition has 18 groups of 22 cells (396) and the top 19 groups of 27
(513), about 1.1% and 1.4% of each level's placed cells. A top group carries
two more ``AND2x2`` and ``OR2x2`` and one more ``INVx1`` than a partition
group, because the top's fixes go through the registers block: the response
fix of release 1.4 needs 36 ``OR2x2`` there, and with four a group it took
every one near the block and left patch gates up to 154 um from ``INVx1``
drivers (runs r7 and s2).

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Per group
     - Use in a fix
   * - ``AND2x2``, ``OR2x2``
     - 4 each (top 6)
     - masking or forcing one bit of a 32-bit register word, so that the
       groups nearest any word hold its 32 gates
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - address and state decode
   * - ``INVx1``
     - 2 (top 3)
     - inverters beside the registers that a fix reads
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - set and clear terms of a new state bit
   * - ``AO22x1``
     - 1
     - two-way select with both select polarities, since the kit has no
       multiplexer cell
   * - ``XOR2x1``
     - 1
     - a compare or a count bit
   * - ``SDFHx1``
     - 2
     - new state bits, stitched into a scan chain
   * - ``TIELOx1``
     - 2
     - every spare input, about half of them on each

The spares are added after global placement and legalized with the rest.
Their inputs are tied low, so that no spare switches. The gates and ties are
dont_touch, so that no repair sizes or removes them. The flops stay
touchable, because the clock tree builder stops on a dont_touch sink. Their
clock pins are on the core clock before the tree is built, so a fix needs no
clock wiring. Every spare keeps its name (``spare_NN_KIND_K``) through the
timing ECO, which leaves them alone.

The spare flops are scan flops with their data, scan input and scan enable
tied low, and a free spare flop stays off the chains. A fix that takes a
spare flop stitches it into the nearest chain of its clock, in metal alone.
The net into the scan input of the chain element after the insertion point
then feeds the flop's scan input, the flop's output drives that element's
scan input, and the flop's scan enable joins that element's scan-enable net.
The chain grows by one flip-flop and one inversion. A link on a path with
less than 10 ps of setup is not used, because the fix routes the nets of its
links again. Every revision is therefore full scan.

The base's routed layout fixes each spare's cell, threshold voltage
included, its place and orientation, and which of its pins are tied. The
spare flops, being touchable, leave placement as ``SDFHx1`` in RVT. Every
revision must keep all of this for every spare, and only a spare that the
revision's metal fix records as used may leave its ties.

Clocking and resets
-------------------

``clk`` is the core clock, 1.000 ns in the base revision, 0.952 ns
(1.050 GHz) in the ECO and metal revisions and 0.869 ns (1.150 GHz) in the
speed grade. It enters at the west edge. The centroid of
the L lies at 5/12 of the die's width and height, inside partition 1, so the
top clock tree is rooted in the strip straight above it, at mid-strip. With
the estimated die this is near (184, 125) um, and in run t4 at about
(209, 139) um. The tree reaches each partition's clock pin at the middle of
its north edge, balanced against the partition's own insertion delay, which
is 213 ps at the slow corner with 50 ps of skew in run p4. The macros' clock pins hang on the register tree, the lane
buffers' on the leaf that clocks most of their own lane's registers and the
slot banks' on the nearest ungated leaf.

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
synchronizers, so every flip-flop except the synchronizers' is a scan flop
on a chain. Free spare flops are the one exception (Spare cells).

Chains are stitched by location after global placement, each in one clock
domain and at most 600 flip-flops long. A partition has ``PART_SCAN_CHAINS``
chains, its flip-flop count divided by 600 and rounded up. The 8,078
flip-flops of run p1 need 14 chains, so ``PART_SCAN_CHAINS`` is 14, and the
chains are stitched 577 flip-flops each. Each chain's ports stand on the
partition's north edge over the column of flip-flops that it runs through.

The top has ``TOP_OWN_SCAN_CHAINS`` = 25 chains of its own, 24 in ``clk`` and
one in ``ring_clk``. The 24 ``clk`` chains have room for 14,400 flip-flops
against the 13,050 of run d10 (salts, input register, hash pipelines, lane
buffers' shard queues, ranker, X1 and X2). They are stitched in bands that
run east and back, so that every chain starts and ends beside its scan pins
on the west edge. ``TOP_SCAN_CHAINS`` is 4 x 14 + 25 = 81, numbered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Top chain
     - Flip-flops
   * - 14k + j (k = 0 to 3, j = 0 to 13)
     - chain j of partition k, 0 to 55
   * - 56 to 79
     - the top's ``clk`` flip-flops
   * - 80
     - the ring node's ``ring_clk`` flip-flops

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Budget
     - Value
   * - period
     - 1.000 ns, then 0.952 ns by ECO, and 0.869 ns in the speed grade, at
       SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - loader and stream ports
     - input delay 380 ps on the loader's inputs, output delay 475 ps on
       every output, against ``clk``
   * - stream ready inputs
     - input delay 475 ps on ``ukK_ready`` and ``imK_ready``, the budget of
       the stream outputs, because the gather engines that drive them sit
       across the die (the port limit of 380 ps is the floor)
   * - register files
     - typical views only, so their delays and their setup and hold
       requirements are derated by 10% at every corner and in every mode
       (a hold requirement of 50 ps is checked as 55 ps)
   * - ring ports
     - 2.5 ns against ``ring_clk``
   * - all ports in ``shift``
     - 4.0 ns
   * - partition boundary
     - pin to first register and last register to pin at most 150 ps inside
       the partition, 250 ps for ``uk_ready`` and ``im_ready``, from the mean
       clock arrival, and a minimum input delay of 20 ps on the north inputs
   * - test controls
     - ``scan_en`` and ``test_mode`` held by case analysis in sign-off (0 in
       ``func``, 1 in ``shift``), and given two cycles in the layout flow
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
     - a setup margin in the base flow's repair, set from the routed runs
       (run p1 repaired with none)

The port and boundary budgets leave the following for the top's own paths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - 1.000 ns
     - 0.952 ns
     - 0.869 ns
   * - ``s_axis_*`` pin to T0 (period - 380 - 30)
     - 590 ps
     - 542 ps
     - 459 ps
   * - partition output pin to ``ukK_*``, ``imK_*`` pin (period - 475 - 30
       - 150)
     - 345 ps
     - 297 ps
     - 214 ps
   * - ``ukK_ready``, ``imK_ready`` pin to partition pin (period - 475 - 30
       - 250)
     - 245 ps
     - 197 ps
     - 114 ps
   * - X2 to partition pin, including clock to output (period - 30 - 150)
     - 820 ps
     - 772 ps
     - 689 ps

The north inputs of a partition (records, close token, counter select and
clear, and ``rst_n``) come from the X2 registers beside it, so their data
cannot change earlier than a register's clock-to-output after the clock. The
partition's constraints give them a minimum input delay of 20 ps for that
reason. With no minimum, hold repair at the fast corner padded the record
inputs past their 150 ps setup budget at the slow corner. The top must keep
these inputs driven straight from its fenced X2 registers, with no logic
between, so that the 20 ps holds. The ready inputs meet their 250 ps budget
as described under Output stage.

After netlist freeze, the ECO changes only sizes, threshold voltages, buffers
and placement, on at most 3% of each level's instances over all rounds, with
RTL, flip-flops, floorplan, pins, macros and clock tree frozen. That is about
1,000 instances in the routed partition of run p1 (33,639 cells). The top's
allowance is taken from its routed base, since run t1 carried 14,132 hold
buffers from the abstract's clock spread. A fix of 48 ps
spread over the sorter's near-identical stages alone would take about 750
cells, so the base is repaired with a setup margin, set from the first routed
run, that leaves only a few endpoints short of 0.952 ns.

Speed grade
-----------

The speed grade ``fast`` runs ``clk`` at 0.869 ns (1.150 GHz), an eighth of
the 9.2 Gb/s pin rate of the HBM3E bin that it serves. It is a base of its
own, a mask set apart from the other revisions, built by the base flow under
``build/fast`` with the sign-off configurations ``ddu_partition-fast`` and
``ddu_top-fast``. Its outline, pins and pin order, floorplan, macros, power
grid, spare cells, scan and clock structure are those of the base, and every
other target holds as for the base. Its port budgets follow the rules above
at the shorter period (150 ps inside the partition, 250 ps for the readies).

Its RTL is that of the metal revision, selected by the macro
``DDU_SATURATING_COUNTERS`` (``rtl/revision/saturating_counters.sv`` ahead of
the sources), so the counters saturate natively as described under Counters.
No logic is generated for the grade alone. The flow differs from the base's
in two settings:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Speed grade
   * - threshold voltages in repair
     - LVT, RVT and SLVT at both levels (``ASAP7_USE_VT``, ``TOP_VTS``),
       with LVT first, so flops, clock buffers, taps and ties start in LVT
       and repair takes SLVT only where a path misses; run r9 ended with
       15.9% SLVT in the routed partition and 15.8% in the top, against
       the 25% limit
   * - bank clock buffer
     - a BUFx16f beside each slot bank (``BANK_CLOCK_BUFFER``) in place of
       the nearest leaf's size, because the BUFx8 of the base drove the two
       clock pins (50 fF) with an 88 ps edge and clocked the banks 72 ps
       after the sorter's registers, on the read path that set the period

Known weaknesses
----------------

Sign-off draws mutants of the RTL and requires the testbenches to catch most
of them. The drawn mutants below survive both testbenches, because they
cannot change what the ports show under any input that the interface
specification allows. No testbench can catch them, and the design is not
changed to remove them. The numbers are those of the sign-off draw, which is
the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Mutant
     - Why the ports cannot show it
     - Basis
   * - partition 17, a constant of ``u_queue.bank_offset`` inverted
     - The constant is used only for bank 4 while ``tail_bank`` is above 4,
       and ``tail_bank`` never exceeds 4 after a reset.
     - a k-induction proof of the bound, run once outside the project's
       checks (the same proof with a bound of 3 fails)
   * - top 11, ``u_part2.u_compactor.compact_lane[11]`` stuck at 1
     - The compare of entry 3 with lane 0 matters only if entry 3 is a fresh
       key in lane 0. The sorter puts valid entries first, so entry 0 is a
       valid fresh key whenever entry 3 is, and entry 3's lane is at least 1.
     - reasoning, and a monitor over the twelve top runs of an earlier
       release that never met the case; no proof
   * - top 101, ``u_part3.u_alloc.is_record[0]`` stuck at 1 in ``row_mate``
     - The term matters only when head 0 of the allocator is a close token,
       and the records behind a close are then held, so no store or pass
       changes.
     - a SAT miter over all states and inputs for places 1 to 3, run once
       outside the project's checks

Top mutant 19 of the same draw, ``u_buffer6.u_ram.write_enable`` stuck at 1,
survives both testbenches as well, although the ports could show it. A write with
nothing to store writes a word that no list holds: the free word at the tail
of the shard that T3's key names, or the first word of the lowest free page,
and a word is written again whenever a record is committed to it. Only with
no page free does the address fall on page 0, which a list may hold. The
room limit keeps five pages free while ``s_axis_tready`` is high, and the six
records in flight when it falls take all five only if three fall in one shard
and one in each other, with every shard's last page full. A monitor of the
lanes' free pages over the twelve top runs (run q2's probe build) saw one
free page at least, in ``full_queue`` and ``tail_in_buffer``; no run reaches
a lane with none, and the top testbench is the locked one.
