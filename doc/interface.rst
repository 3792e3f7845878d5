Delaware-DDU interface specification
====================================

This document specifies what is seen at the ports and registers of
``ddu_top`` and of the hardened partition ``ddu_partition``. Units are bits
and ``clk`` cycles unless stated. A transfer on a valid and ready pair takes
place at a rising edge of its clock at which both are high.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - loader beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - ID i in [64i+63:64i], i = 0 to 7
   * - ``s_axis_tuser``
     - in
     - 6
     - ``clk``
     - feature table of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a batch
   * - ``ukK_valid`` (K = 0 to 3)
     - out
     - 1
     - ``clk``
     - unique-key beat of stack K valid
   * - ``ukK_ready``
     - in
     - 1
     - ``clk``
     - gather engine K takes the unique-key beat
   * - ``ukK_data``
     - out
     - 256
     - ``clk``
     - unique-key beat
   * - ``imK_valid``
     - out
     - 1
     - ``clk``
     - inverse-map beat of stack K valid
   * - ``imK_ready``
     - in
     - 1
     - ``clk``
     - gather engine K takes the inverse-map beat
   * - ``imK_data``
     - out
     - 120
     - ``clk``
     - inverse-map beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring packet valid
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - ring packet accepted
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring packet valid
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - next node takes the packet
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - ring packet
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - C
     -
     - chain inputs
   * - ``scan_out``
     - out
     - C
     -
     - chain outputs

C is ``TOP_SCAN_CHAINS``, 4P + 25, where P is ``PART_SCAN_CHAINS``. Scan bit
Pk + j is chain j of partition k (k = 0 to 3, j = 0 to P - 1). Bits 4P to
4P + 23 are the top's ``clk`` chains and bit 4P + 24 its ``ring_clk`` chain.
P is 14, so C is 81, bits 56 to 79 are the ``clk`` chains and bit 80 is the
``ring_clk`` chain. The RTL drives the top's own ``scan_out`` bits to zero,
and the chains are stitched in the layout.

``scan_en`` and ``test_mode`` change only from a rising ``clk`` edge, and each
value stands over at least two rising ``clk`` edges. Two changes of one signal
therefore have at least two rising edges between them, and neither changes at
a rising edge. The layout constraints rely on this when they give paths from
these ports two cycles of setup with the hold check at the launch edge. The
top testbench asserts it in every run.

Handshake rules
---------------

Every valid and ready pair follows these rules.

* A source that has raised valid keeps valid high and its data stable until
  the transfer, except when its reset is asserted.
* After a transfer, the unit's ``ukK_data`` and ``imK_data`` (the
  partition's ``uk_data`` and ``im_data``) hold the last beat shown for as
  long as valid stays low. A reset ends this. The output registers have no
  reset, so from the fall of the reset pin until the stream's next beat the
  data is undefined.
* The unit never waits for ready before raising valid, and none of its ready
  outputs depends combinationally on a valid input.
* A sink may raise and lower ready at any time.
* ``ukK`` and ``imK`` are independent streams. Each carries the beats of
  stack K in the same order, so the n-th beat of one pairs with the n-th beat
  of the other, and either may be accepted first.
* The five handshake outputs ``s_axis_tready``, ``ring_in_ready``,
  ``ring_out_valid``, ``ukK_valid`` and ``imK_valid`` are each the AND of a
  register and the raw reset pin of their domain (``rst_n``, or
  ``ring_rst_n`` for the ring). No transfer is completed at an edge that
  comes one period of the port's clock or more after the reset pin falls. A
  transfer at an earlier edge may complete, and what it carried is then
  discarded by the reset. The period covers the delay from the reset pin to
  the port, which the constraints bound to one period of the port's clock.
  In simulation without delays no transfer completes at an edge at which
  the reset pin is low.

Input stream
------------

A batch starts at the first beat accepted after reset or after the end of a
batch. It ends at the beat with ``s_axis_tlast`` high or at its 32nd beat,
whichever comes first. The batch belongs to the table given by
``s_axis_tuser`` on its first beat and keeps it to its end. The ID in lane i
of beat n (n counted from 0) has position 8n + i in the batch.

A batch's salt is the salt register of its table as it stands at the edge
that accepts the batch's first beat. A salt write that lands on that same
edge applies from the next batch. The key of an ID is
``(((id[63:32] ^ id[31:0]) ^ salt) * 0x9E3779B1)`` modulo 2^32. Key bits
[31:30] give the stack and bits [29:26] the sub-bucket.

``s_axis_tready`` is low while a lane buffer is short of room, and while the
beat that it would accept could belong to the eighth batch after the oldest
batch whose close token has not yet gone to every partition, or a later one.

Protocol errors are counted as follows, and neither changes the framing or
the table of the batch.

* A batch that ends with TLAST on a beat other than its 32nd, or that reaches
  its 32nd beat without TLAST, counts one error.
* A beat whose TUSER differs from its batch's table counts one error.

Output beats
------------

Each stack's streams carry three kinds of beat: sub-bucket beats, pass-through
beats and empty beats.

uk beat (256 bits)
~~~~~~~~~~~~~~~~~~

Lane j is bits [32j+31:32j]. A sub-bucket beat carries the distinct keys of
the stored records of one sub-bucket in ascending order from lane 0. A
pass-through beat carries the key of record i of the beat in lane i. Lanes
past the beat's count are zero, and an empty beat is zero.

im beat (120 bits)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - [12i+11:12i], i = 0 to 7
     - entry i: [12i+11] valid, [12i+10:12i+8] unique lane, [12i+7:12i]
       position, all zero when not valid
   * - [99:96]
     - unique count, 0 to 8
   * - [103:100]
     - record count, 0 to 8
   * - [107:104]
     - sub-bucket, zero in pass-through and empty beats
   * - [108]
     - pass-through beat
   * - [109]
     - last beat of this batch for this stack
   * - [115:110]
     - table of the batch
   * - [119:116]
     - batch number modulo 16, counted from 0 at the core reset

Entries 0 to record count - 1 are valid and the rest are zero.

In a sub-bucket beat the entries are the stored records sorted in ascending
order of {key, position}, and entry i is record i of that order. The unique
lane of an entry is the uk lane that holds its key. The beat is therefore
determined by the set of stored records.

In a pass-through beat entry i is record i of the beat, its unique lane is i,
and the unique count equals the record count, which is 1 to 8. Records that
pass through are not deduplicated.

An empty beat is sent for a batch that leaves no record in this stack. Its
im beat is zero except [109], the table and the batch number.

Order of beats
~~~~~~~~~~~~~~

The beats of batch b on a stack's streams follow these rules.

* Its sub-bucket beats come in ascending sub-bucket order, one per non-empty
  sub-bucket.
* Its pass-through beats come before its last beat. Every pass-through beat
  of the batch but the last carries eight records.
* Exactly one beat of the batch carries [109], and it is the batch's last
  beat, either its last sub-bucket beat or its empty beat.
* Beats of batch b + 1 that come before the last beat of b are pass-through
  beats. All other beats of b + 1, and every beat of b + 2, come after the
  last beat of b.

Apart from these rules the order of pass-through beats against other beats is
free, and [119:116] tells the batches apart.

Without backpressure, a sub-bucket beat is valid at the partition's outputs
7 cycles after its sub-bucket is read at D0, against the limit of 11. Seen
from the pins, the first sub-bucket beat of a batch is valid 9 cycles after
the batch's close token is sampled, when the close reaches the head of an
otherwise empty queue, no earlier batch has reads or full collectors pending,
the batch has no pass-through records and every place of output room is free
(``readout_latency_cycles``). Bank retries of records queued with the close,
reads of an earlier batch and pass-through beats lengthen the time from the
close to the first beat, but not the 7 cycles from the read. The time from the
batch's last beat on ``s_axis`` to its close token at the partitions is not
specified; it depends on the lane buffers and the credits.

Register ring
-------------

The ring carries 48-bit packets in ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [47:46]
     - op: 00 empty, 01 read request, 10 write request, 11 response
   * - [45]
     - error
   * - [44:40]
     - node
   * - [39:32]
     - address
   * - [31:0]
     - data

The node number of the unit is 2. The node turns a request (op 01 or 10)
that carries node 2 into a response (op 11) with the same node and address.
The response to a successful read carries the read data, and the response to
a successful write carries the write data unchanged. A failed request gives a
response with the error bit set and the data unchanged. The error bit of a
successful response is clear. Every other packet, including empty packets,
responses and requests for other nodes, is forwarded unchanged. The node
holds at most one packet, and ``ring_in_ready`` is low while it holds one.
Whether a new packet can be accepted at the edge at which the held packet, or
its response, leaves on ``ring_out`` is free. Packets leave in the order they
arrived. With ``ring_out_ready`` high, the response to a request for this node
leaves ``ring_out`` at most seven ``ring_clk`` cycles after the request is
accepted.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Address
     - Register
     - Access
   * - 0x00 to 0x3F
     - salt of table n (address n), reset to zero
     - read, write
   * - 0x40
     - beats accepted
     - read, write clears
   * - 0x41
     - batches framed
     - read, write clears
   * - 0x42
     - stall cycles
     - read, write clears
   * - 0x43
     - protocol errors
     - read, write clears
   * - 0x48 + 8k + i, k = 0 to 3, i = 0 to 4
     - counter i of partition k
     - read, write clears
   * - every other address
     - none
     - error response

A write to a counter clears it whatever its data. Every counter is 32 bits
wide and is zero after the core reset. What a counter does at 2^32 - 1
depends on the revision.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Revision
     - ``clk`` period
     - Counter past 2^32 - 1
   * - base
     - 1.000 ns
     - wraps, and reads the count modulo 2^32
   * - ECO
     - 0.952 ns
     - wraps, and reads the count modulo 2^32
   * - metal
     - 0.952 ns
     - saturates, and reads 0xFFFF_FFFF until it is cleared or reset, also
       where one increment would carry it past the top

The partition's counters behave in the same way at ``stat_rdata``. In the
metal revision the count itself keeps wrapping, and two registers beside it
find the wrap one cycle later. A read in that cycle already returns
0xFFFF_FFFF, so at the ports a counter holds at its top from the step that
would carry it past, with no cycle of a wrapped value. The logic is described
in the design specification, section Counters.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Increment
   * - beats accepted
     - 1 at each ``clk`` edge at which a beat is accepted on ``s_axis``
   * - batches framed
     - 1 at each accepted beat that ends a batch
   * - stall cycles
     - 1 at each ``clk`` edge from the fourth after ``rst_n`` rises (the
       fifth when the synchronizer resolves late) at which ``s_axis_tvalid``
       is high and ``s_axis_tready`` is low
   * - protocol errors
     - the number of errors (0, 1 or 2) of each accepted beat, as defined
       under Input stream
   * - partition counter 0, records in
     - the number of records written into the partition's input queue in a
       cycle (0 to 4), close tokens excluded
   * - partition counter 1, unique keys out
     - the unique count of each sub-bucket beat, when the beat enters the
       output stage at D7, before either stream has accepted it
   * - partition counter 2, pass-through records
     - the number of records that the allocator passes through in a cycle
   * - partition counter 3, batches drained
     - 1 when the beat carrying [109] is issued at D0
   * - partition counter 4, allocation retry cycles
     - 1 in each cycle in which the allocator stops because a record's bank
       was taken by a record of another sub-bucket

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the pin
   * - ``rec_valid``
     - in
     - 4
     - record valid, one bit per port
   * - ``rec_data``
     - in
     - 192
     - port p in [48p+47:48p]: [31:0] key, [39:32] position, [45:40]
       table, [47:46] batch number modulo 4
   * - ``close_valid``
     - in
     - 1
     - close token
   * - ``close_batch``
     - in
     - 2
     - batch number modulo 4 of the closing batch
   * - ``close_table``
     - in
     - 6
     - table of the closing batch
   * - ``credit``
     - out
     - 3
     - queue entries freed in the cycle, 0 to 4
   * - ``drained``
     - out
     - 1
     - high for one cycle each time a half becomes free, once for every
       batch that the partition has drained
   * - ``stat_addr``
     - in
     - 3
     - counter select, 0 to 4, with 5 to 7 reading zero
   * - ``stat_clear``
     - in
     - 1
     - clears the counter selected in the same cycle
   * - ``stat_rdata``
     - out
     - 32
     - selected counter
   * - ``uk_valid``, ``uk_ready``, ``uk_data``
     - out, in, out
     - 1, 1, 256
     - unique-key stream
   * - ``im_valid``, ``im_ready``, ``im_data``
     - out, in, out
     - 1, 1, 120
     - inverse-map stream
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - P, P
     - chain j on bit j, with ``scan_out`` driven to zero in the RTL

Every input except ``uk_ready`` and ``im_ready`` is registered at the pin,
and every output leaves a register. The two ready inputs act in the cycle in
which they are sampled, and ``ukK_valid``, ``ukK_ready``, ``imK_valid`` and
``imK_ready`` of the top are the partition's own signals apart from the
reset gates.

The top sends the records of a cycle on ports 0 to n - 1, and the partition
enqueues valid records in port order and then the close token. The top never
sends more records and closes than it holds credits for, starting from 40
after reset. A close token is sent only after every record of its batch.
The top sends a record of batch b only after ``drained`` has been high for
batch b - 2 (counted from the reset), so that a record never reaches the
head of the queue while its half still holds an older batch.

The partition's ``rst_n`` is synchronous and must be held low for at least
two cycles, one for the pin register and one for the registers behind it.
While it is low, ``uk_valid``, ``im_valid``, ``credit``, ``drained`` and
``stat_rdata`` are zero from the second edge that samples it, and the record, close and
counter inputs are ignored. Records and a close token sampled at the first
edge that samples ``rst_n`` high are taken.

``stat_rdata`` shows the counter selected by ``stat_addr`` two cycles after
``stat_addr`` changes at the pin. A ``stat_clear`` sampled with
``stat_addr`` clears that counter at the next edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - salt write and a batch's first beat
     - A write whose response has left ``ring_out`` before the first beat
       is accepted applies to the batch. A write never applies to a batch
       whose first beat was accepted before the write's request was accepted
       on ``ring_in``. Because the request crosses two ``clk`` synchronizer
       stages, a write accepted late in batch b may first apply to b + 2.
       For the batches in between the order is free.
   * - salt write during a batch
     - applies from the next batch of that table
   * - counter read and an increment
     - The read returns the counter at one edge between the request's
       acceptance and its response. Whether an increment in that window is
       included is free. No increment is lost.
   * - counter clear and an increment
     - A clear and an increment at the same edge leave the counter at that
       edge's increment. Increments between the request and the response may
       fall before or after the clear.
   * - several records of one sub-bucket in one cycle
     - They take different banks and are all stored while the sub-bucket has
       room. Those past its free slots pass through.
   * - records of two sub-buckets in one cycle whose free slots share banks
     - Each record takes a free slot of its own sub-bucket that no earlier
       record of the cycle may take, as the design specification's Slot
       allocation states. A record left without one waits, with every entry
       after it, for one cycle, and the retry counter counts the cycle.
       Which bank and slot a stored record takes is not seen at the ports:
       a sub-bucket beat is determined by the set of its stored records.
   * - records of batch b + 2 before the half of batch b is free
     - They wait in the top's lanes until their own partition has drained
       batch b. A lane holds its later records of the same stack behind them,
       and records of the other stacks pass them. ``s_axis_tready`` falls once
       a lane buffer runs short of room, as it does for any partition that
       falls behind.
   * - which records of an overflowing sub-bucket are stored
     - Exactly eight are stored, the first eight in the partition's queue
       order, and the rest of the batch's records of that sub-bucket pass
       through. Queue order depends on lane skew and ranking, so at the top's
       ports any eight of them may be the stored ones.
   * - uk and im accepted in different cycles
     - Each stream keeps its own order and takes its beats independently.
       One stream can run up to seven beats ahead of the other before the
       partition stops issuing beats.
   * - beats of two batches on one stream
     - as under Order of beats
   * - records and a close token at a partition in one cycle
     - the records are enqueued first and belong to the closing batch or the
       next
   * - ring packet while the node holds another
     - ``ring_in_ready`` stays low until the held packet has left
   * - core reset and a transfer on ``s_axis``, ``ukK`` or ``imK``
     - as under Handshake rules, with everything accepted before the reset
       discarded
   * - core reset and a ring request to a core register
     - as under Core reset alone
   * - ring reset and a ring transfer or a core-register request in flight
     - as under Ring reset alone
   * - core reset and ring reset together
     - each acts as it does alone

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. The two resets are independent and either can
be asserted at any time. While a reset is asserted the handshake outputs of
its domain are low at the pins. After its release they stay low until the
logic behind them has left reset and raises them, so no port accepts a
transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears every ``clk`` control register of the top and the
partitions, including the salts, the counters, the batch count, the credits
and the queues. The held ring response data has no reset, so a response
that the ring node samples across a core reset is a value that the register
held, never a mix of old bits and zeros. Beats, records and output beats in flight are discarded, and the
first beat accepted after the reset starts batch 0 with batch number 0. A
partition leaves reset one cycle after the top's own logic. No record can
reach it earlier, because a record reaches the partition's pin register six
cycles after its beat is accepted.

``s_axis_tready`` is first high after the fourth ``clk`` edge that follows
the rise of ``rst_n``, or the fifth when the first synchronizer stage
resolves late, so the first beat can be accepted at the next edge.

The ring node keeps running. Requests for other nodes and packets that are
not requests are forwarded as usual. A request to a core register gets an
error response while the ring node sees the core in reset. A request that is
in flight when ``rst_n`` falls gets an error response unless its acknowledge
reached the ring node before the core reset did, in which case it gets its
normal response. A request that gets an error response is never executed
after the core reset ends. The ring node sees the assertion of ``rst_n``
within three ``ring_clk`` periods and its release four ``ring_clk`` edges
after ``rst_n`` rises, or five when a synchronizer stage resolves late.
A request to a core register accepted after ``rst_n`` falls, up to and
including the edge at which the ring node sees the release, gets an error
response; one accepted later is executed.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the ring node. A packet held in the node is lost, and
no response is sent for it. A core-register request that was in flight is
executed at most once, and whether it is executed is free, and it is
executed, if at all, before ``ring_rst_n`` rises. The core keeps
running with its salts and counters. ``ring_in_ready`` is first high after
the third ``ring_clk`` edge that follows the rise of ``ring_rst_n``, or the
fourth when the first synchronizer stage resolves late.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held long enough for every stage that it clears to take it,
and for every handshake across the clocks to return to idle. The two
synchronizer stages are counted in full although the assertion is
asynchronous, which gives a margin.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_n``
     - Length
   * - wait for the first ``clk`` edge
     - 1 cycle
   * - reset synchronizer
     - 2 cycles
   * - reset pipeline to the partitions
     - 1 cycle
   * - partition pin register
     - 1 cycle
   * - partition registers take the reset
     - 1 cycle
   * - sum in ``clk``
     - 6 cycles
   * - the ring node's view: its copy of ``rst_n`` is asserted
       asynchronously and released at the second ``ring_clk`` edge after
       ``rst_n`` rises, so it sees every core reset whatever its length
     - none

``rst_n`` must be held low for at least 16 ``clk`` cycles, above the 6
cycles of the core. That is 16.0 ns in the base revision, 15.2 ns in the ECO
revision and 13.9 ns in the speed grade (``clk`` at 1.000, 0.952 and
0.869 ns).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``ring_rst_n``
     - Length
   * - wait for the first ``ring_clk`` edge
     - 1 period
   * - reset synchronizer
     - 2 periods
   * - the dropped request through the core's request synchronizer (2
       ``clk`` cycles) and acknowledge register (1 cycle), 3 ns
     - 1 period
   * - the dropped acknowledge through the ring's acknowledge synchronizer
     - 2 periods

``ring_rst_n`` must be held low for at least 6 ``ring_clk`` periods (30 ns).
