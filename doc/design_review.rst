Design review
=============

The plan of the unit was checked by working concrete cases through it step by
step. Every fault below was shown with a failing case and has been fixed in
the specification, and the RTL carries every fix that concerns the design.
R1 to R14 were found in the plan's first form and S1 to S4 in its second.
C1 to C5 were found in a review of the changes that the RTL and the first
layouts brought (the eight-cycle credit loop, the counter read register, the
ring's own salt mux, the deeper output FIFOs and the close ending its group).
F1 was found by the top testbench's own worst-order run on release 1.0 and is
the reason for release 1.1; it supersedes C5, whose row is kept as it was
found. H1 to H5 were found by reading the hand-off of release 1.1 as chip
integration takes it (constraints, flow, views and records), and are the
reason for release 1.2. None of them changes the RTL. H6 to H10 were found by
reading the hand-off of release 1.2 in the same way, and are part of release
1.3 with the spare cells and the metal fix of the counters. H11 was found by
the first two release runs of 1.3 (runs r4 and r5), whose top metal revision
failed sign-off. H12 to H15 were found by reading the metal revision of
release 1.3 as a chip of its own, for its constraints, crossings, test and
timing, and are part of release 1.4 with the speed grade. H16 was found by
release 1.4's first release run (run r7), whose top metal revision failed
sign-off. H17 and H18 were found at the top's ports on release 1.4 and are
the reason for release 1.5.

Each row names what covers it. Testbench runs are selected with
``+test=NAME`` on the partition bench or the top bench. Runs p1 and t1 are
the first layout passes of the partition and the top. ``check-floorplan-*``,
``check-scan-*`` and ``check-x-reset`` are the project's own make targets
beside sign-off.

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
     - top ``+test=skew``, ``+test=framing``
   * - R2
     - With one record a lane per cycle, a grant lost at full input rate was
       never made up, and balanced random traffic ran slower than one batch
       per 32 cycles.
     - serious
     - Each lane offers its buffer head and its new record, and the ranker
       grants up to four of the 16 candidates per shard.
     - top ``+test=workload``, ``bench_batch_cycles``
   * - R3
     - Close tokens took queue entries without credits. With the queue full
       of records a close was dropped, the half never closed and the unit
       hung.
     - serious
     - A close takes a credit, the queue takes four records and a close in
       one cycle, and ``credit`` counts both kinds of entry.
     - top ``+test=full_queue``
   * - R4
     - A stack with no records in a batch sent no beat, so its gather engine
       never saw the batch end.
     - serious
     - An empty batch gives one empty beat with [109] set, and [109] goes on
       the batch's last beat in stream order.
     - top ``+test=one_stack``, partition ``+test=halves``
   * - R5
     - Registered ready pins at the partition lost a beat when ready fell or
       sent one twice while it stayed high. Holding each beat for a
       confirmed ready halved the rate.
     - serious
     - ``uk_ready`` and ``im_ready`` drive the output registers' load
       selects through a buffer tree with a 250 ps budget inside the
       partition, and only select between next states built from registers.
     - top ``+test=ready_random``, partition ``+test=halves`` and
       ``+test=random``, run p1 (ready and output paths short, fixed in the
       RTL), sign-off of the partition in every run since, where the ready
       paths are the worst setup paths (run r3: +3.6 ps base, +6.2 ps ECO)
   * - R6
     - Pass-through beats merged at the output pushed a sub-bucket beat past
       11 cycles, or let a batch's last beat leave before its pass-through
       records.
     - serious
     - Pass-through beats take a D0 slot and follow a delay line, and a
       batch's pass-through beats precede its last beat.
     - top ``+test=duplicates``, partition ``+test=latency``
       (``readout_latency_cycles``)
   * - R7
     - A serial chain of four bank choices in the one-cycle fill-map update
       was about 28 gate levels, 1.13 ns in LVT at SS.
     - serious
     - Records choose banks in parallel, and a record whose bank was taken by
       another sub-bucket retries, for about 16 levels.
     - partition ``+test=alloc``, run p1 (no fill-map path among the
       failing endpoints after routing)
   * - R8
     - With synchronous handshake registers, a beat offered as ``rst_n``
       fell just before an edge was taken by the loader and lost inside. A
       ring reset dropped a packet the same way.
     - serious
     - The five handshake outputs are gated by the raw reset of their
       domain.
     - top ``+test=resets``, ``check-x-reset``
   * - R9
     - With fixed 32-beat framing, one early TLAST misframed every later
       batch and mixed tables.
     - serious
     - A batch ends at TLAST or its 32nd beat, and the mismatch is counted.
     - top ``+test=framing``
   * - R10
     - The ECO allowance was read as 3% per round, while it is counted
       against the frozen base. A base repaired to zero slack would need
       about 750 cells on the sorter alone.
     - serious
     - 3% of each level's instances over all rounds, and a setup margin in
       the base's repair.
     - the ECO report of each level and round with cumulative counts
       (``eco/``, written by ``eco-records`` in every ``make signoff``)
   * - R11
     - Salts and counters in ``ring_clk`` were used by ``clk`` logic.
     - minor
     - Salts and counters are ``clk`` registers behind one handshake.
     - top ``+test=ring``
   * - R12
     - Bit-pair recoding gives 13 non-zero digits for 0x9E3779B1 and six
       carry-save levels, not 11 and five.
     - minor
     - Canonical signed digits, 11 digits and five levels.
     - run t1 (no hash-lane path among the worst at placement)
   * - R13
     - Buses to partitions 2 and 3 ran over partitions 0 and 1, and the
       clock root at the centre of the L fell inside partition 1.
     - minor
     - Buses run along the strip, and the root sits in the strip above the
       centroid, at (203, 135) in run t1.
     - run t1 (routed with the buses in the strip alone),
       ``check-floorplan-top``
   * - R14
     - One scan chain per partition held about 4,400 flip-flops against the
       600 limit.
     - minor
     - Chains per partition are the flip-flop count divided by 600, rounded
       up, 14 for the 8,078 flip-flops of run p1, with 15 more at the top,
       71 in all.
     - ``check-scan-partition``, ``check-scan-top``
   * - S1
     - A lane's flagged last record was granted ahead of older records of
       its batch still in the buffer. The close went out, and the older
       records reached the partition after its half had drained.
     - serious
     - Fixed. A lane is finished with a batch only when its flagged record
       has been granted and its head holds a later batch or the lane is
       empty.
     - top ``+test=tail_in_buffer``
   * - S2
     - Batch numbers modulo 4 aliased when early TLAST made short batches, so
       a record four batches on passed the two-batch hold.
     - serious
     - Fixed. The input stage keeps the batches in the top within eight
       numbers, and lane records carry the batch number modulo 8, which the
       hold tests compare (design specification, Two-batch hold).
     - top ``+test=framing`` (one-beat batches while lane 0 lags)
   * - S3
     - A popular ID gave 32 pass-through records per shard, one beat each,
       which with 16 reads took 48 D0 slots per batch against 32.
     - serious
     - Fixed. Up to eight passed-through records of a batch share one beat,
       and a partial beat is flushed at the close. The worst balanced batch
       needs 22 slots.
     - top ``+test=duplicates``, partition ``+test=alloc`` and
       ``+test=random``
   * - S4
     - A partition with no records of a batch could not know its table for
       the empty beat.
     - serious
     - Fixed. The close token carries ``close_table`` through the queue.
     - top ``+test=one_stack``, partition ``+test=halves``
   * - C1
     - The read-out bound was stated from the close at the pins. A close
       queued with records whose banks conflict (12 cycles), a close right
       behind an earlier batch's 16 reads (28 cycles), or a close behind
       records that wait for a draining half breaks it, though every read
       still reaches the port in 7 cycles.
     - serious
     - The bound is stated from the read at D0 (7 cycles against 11), as the
       requirement gives it. The measurement at the pins names the
       conditions under which it equals the read's latency plus two.
     - partition ``+test=latency``
   * - C2
     - A salt write accepted late in batch b lands after batch b + 1 has
       taken its salt, so a rule that it applies from the next batch fails
       a correct design.
     - minor
     - The interface states that the write never applies to a batch already
       started, and that the order is free until its response has left.
     - top ``+test=ring``
   * - C3
     - The partition's 20 ps minimum input delay leaves no margin for an
       LVT port register at FF with OCV, and is 3.7 ps short for an SLVT one.
     - minor
     - The port registers beside the partitions stay off SLVT, also in the
       ECO. Hold from those registers to the partition's pin registers is
       judged across the hierarchy by the flat timing check.
     - ``check-flat-timing``
   * - C4
     - A core reset during a ring read could clear the held response data
       while the ring node samples it.
     - minor
     - Already held in the RTL: the response data register has no reset. The
       interface now says so.
     - top ``+test=resets``
   * - C5
     - Records of the eight sub-bucket pairs that share a start bank, sent
       alternately, conflict every cycle and take 34 allocation cycles per
       batch.
     - minor
     - None in the design. One such batch stalls the input two cycles. A
       continuous stream of them runs at 47.79 cycles a batch, and nothing
       is lost. The specification states the rate for hashed keys and this
       worst case, which stays an open item.
     - top ``+test=worst_order`` (``bench_batch_cycles_worst_order``),
       ``+test=workload`` (hashed keys)
   * - F1
     - Release 1.0 ran a continuous stream of the sub-bucket pairs that share
       a start bank, with each stack's two lanes trading s and s + 8 at every
       beat, at 47.79 cycles a batch against one batch in 32 with balanced
       shards. Two causes: a bank conflict held the rest of a cycle's group,
       so the allocator took two records a cycle (34 cycles a batch with the
       close), and records of batch b + 2 reached the head of a partition's
       queue while their half still drained b, holding back the records of
       b + 1 behind them (about 19 cycles a batch). The allocator's model,
       searched under the 1.0 rule (``model/alloc_order.py --rule 1.0
       --seeds 8 --iterations 20000``), found an order that took 58 cycles a
       batch with every record queued, against 34 for the pairs.
     - serious
     - Each record of a cycle has candidate slots of its own and takes the
       first that no earlier record of another row may take (design
       specification, Slot allocation). Each partition pulses ``drained``
       when a half is free, and the ranker makes a batch eligible only once
       every partition has drained the batch two before it (Two-batch hold).
       The same stream now runs at 32.00 cycles a batch; trial builds with
       one fix each (not kept) gave 34.00 (the hold) and 32.00 (the
       candidate slots). The worst
       order found for the new allocator takes 21 cycles queued and 32.00 in
       the stream.
     - top ``+test=worst_order`` (``bench_batch_cycles_worst_order`` and
       ``bench_batch_cycles_pairs_order``), ``+test=conflict_random``, the
       top RTL's assertion that no record waits for its half, partition
       ``+test=alloc`` (the rule record by record), ``check-new-mutants``
   * - H1
     - The constraints derated the register files' delays by 10% but not
       their setup and hold requirements, a flat 50 ps in the kit's
       typical-only views. With the requirement 10% larger, the top of
       release 1.1 misses hold at FF on the write data of a lane buffer
       (``u_hash2.key[27]`` to ``u_buffer2.u_ram.u_macro/wdata_in[27]``),
       -2.9 ps in the base and -3.1 ps in the ECO revision, where sign-off had
       read +2.0 and +1.9 ps.
     - serious
     - Both levels' constraints derate the register files' checks
       (``set_timing_derate -cell_check``) by 10%, early and late, in every
       mode, so the flow, sign-off and flat timing check 55 ps. Both levels
       were closed again under them.
     - sign-off of both levels and revisions, ``check-flat-timing``,
       ``check-flat-timing-eco``, ``report-boundary-timing``
   * - H2
     - ``ukK_ready`` and ``imK_ready`` had the loader's 380 ps input delay,
       although the gather engines that drive them sit across the die, where
       the stream outputs get 475 ps. The chip had 95 ps less to bring ready
       back than to send data out.
     - minor
     - Both ready inputs have 475 ps in ``func``, stricter than the locked
       floor of 380 ps. The top's share from the ready pin to the partition
       pin is period - 475 - 30 - 250 (design specification, Timing budgets).
     - sign-off of the top in both revisions, ``report-boundary-timing``
   * - H3
     - The flat timing check read the base sign-off runs at the base period
       only. The ECO revision, whose cells changed at the boundary at both
       levels, had no flat timing, although C3 names that check for hold from
       the top's port registers into the partition. Timed flat under the
       constraints of release 1.1, its ECO revision misses hold at SS by
       1.7 ps on ``s_axis_tuser[2]`` to ``u_input.t0_user[2]``, an input
       whose two buffers the ECO had swapped to SLVT. The top's own sign-off
       read +14.6 ps there, since it counts the port budget from the mean
       clock arrival of the top's registers alone.
     - serious
     - ``check-flat-timing-eco`` times all five levels from the ECO sign-off
       runs' netlists and parasitics at 0.952 ns, in ``func`` and ``shift``
       at SS and FF, as a step of ``make signoff`` after the ECO sign-off.
     - ``check-flat-timing-eco``
   * - H4
     - The top's abstract was a rectangle with the link engine's quarter
       obstructed on M1 to M7, so the chip could not place the link engine
       there without editing the view. Liberty views existed only in
       ``func`` while the ``shift`` constraints were handed over, and the
       integration notes listed an ECO round of the top that never ran.
     - serious
     - The top's abstract is the L, with its outline as an ``OVERLAP``
       polygon and nothing over the quarter. Both levels and revisions have
       ``shift`` Liberty views at every corner. The notes list what
       ``make handoff`` writes, and a check compares the two.
     - ``check-top-abstract`` (fails on the abstract of release 1.1 with 219
       obstructions over the stand-in), ``check-handoff-list``
   * - H5
     - Drawn mutants survived the benches at both levels, among them a
       fill-map bit of the drain's occupancy test, an output data bit of the
       unique-key stage, a constant of the queue's bank offset, a lane
       buffer's write enable stuck at 1 and its bypass condition stuck at 0.
     - minor
     - The benches were given stimulus and checks that kill five of the
       nine, without any change to the design, one of them through the
       interface's new rule that stream data holds while valid is low. The
       other four cannot change what the ports show and are listed as known
       weaknesses in the design specification.
     - sign-off's mutants step at both levels
   * - H6
     - The hand-off SDC was written once a mode from the slow libraries and
       no parasitics, so the port budgets' reference register
       (``at_mean_arrival``) was chosen on clock latencies without wires. It
       chose ``u_alloc.write_bank[10]`` in the partition, where sign-off
       chose ``u_queue.g_bank[3]`` at SS and ``u_sorter.g_stage[6]`` at FF
       and TT. With the delivered SDC the partition's worst hold in
       ``func`` at SS read 18.809 ps against sign-off's 11.662 ps (run r3).
       The delivered SPEF was the flow's own extraction, on which setup read
       1.004 ps against 3.625 ps.
     - serious
     - Each level's SDC is written per mode and corner from its sign-off
       run's database and parasitics, so the reference is sign-off's at
       every corner, and the delivered SPEF is the sign-off run's.
     - ``check-handoff-timing`` re-times every delivered level from its
       delivered netlist, SPEF, SDC and Liberty in ``func`` and ``shift`` at
       SS and FF, and compares with sign-off within 1 ps. It fails on the
       partition's slow SDC with the fast corner's reference (setup 7.504 ps
       against 3.625 ps).
   * - H7
     - The shift views were written by the router with the kit's sequential
       libraries, which sign-off does not read: with ``scan_en`` held at 1,
       OpenROAD passes no clock through a clock gate in those libraries, and
       two of the partition's fourteen chains lose their ``scan_in`` and
       ``scan_out`` arcs. The router happened to time them. The hand-off list
       check compared file names only.
     - minor
     - Every hand-off session reads the sequential libraries as sign-off
       and the flat check read them. The top's own shift sign-off times the
       partitions with their ``func`` views, and the flat check is what times
       the partitions' chain ends in ``shift`` (integration notes, Views).
     - ``check-shift-views`` requires setup and hold arcs on every
       ``scan_in`` and a clock-to-output arc on every ``scan_out`` of every
       shift view, and fails on a partition view written from the kit's
       libraries (12 of 14).
   * - H8
     - The top's abstract draws its L on the ``OVERLAP`` layer, which the
       kit's technology LEF does not define. The abstract check passed only on
       a patched copy of that LEF that was not handed over, and with the kit's
       LEF alone an integrator gets the full 501.12 x 300.24 um box, the
       failing case of H4.
     - serious
     - A one-layer technology LEF fragment with the ``OVERLAP`` layer is in
       every top hand-off folder and in the hand-off list. The integration
       notes say that the layer must join the chip's technology LEF, since
       OpenROAD reads no second technology.
     - ``check-top-abstract`` runs with the fragment, where it must pass,
       and reports what the kit's LEF alone gives. It fails on a folder
       without the fragment and on a fragment of another layer.
   * - H9
     - Hold after routing did not correlate with sign-off. The router's own
       extraction splits each wire into pieces of at most 50 ohm where
       sign-off keeps one resistor a segment, and read the register files'
       write data 4.5 to 7 ps better (the top's ECO round +10.1 ps against
       sign-off's +3.5 ps in run r3). Any later round could meet the flow's
       figure and miss sign-off.
     - serious
     - Every extraction of the flow (the hold repair after routing at both
       levels, each ECO and metal-fix round, the views and the reports) runs
       OpenROAD's extractor on the layout's DEF with the platform's rules,
       which gives sign-off's SPEF line for line. Each timing session reads
       the constraints after the parasitics, so the port budgets' reference
       is chosen as sign-off chooses it. The top repairs hold on that
       extraction with a margin of 5 ps instead of 10.
     - the flow-against-sign-off table of run r6 (README): the top within
       0.4 ps on setup and 0.1 ps on hold, the partition's hold within
       0.1 ps; the partition's setup reads 3.7 to 8.5 ps worse in the flow,
       on output ports that the router times harsher, so that gap is
       pessimistic only and stays open
   * - H10
     - The flat timing check took the layout flow's netlists and SPEF,
       without saying so, whenever a sign-off run's files were missing.
     - minor
     - It reads the sign-off runs' files only, lists every file that it
       reads, and fails when one is missing. A developer can ask for the
       flow's files by name.
     - ``check-flat-timing`` fails with a partition run folder missing
   * - H11
     - The metal fix's router moved the wires of untouched nets to make way
       for its new ones (51 in the partition and 102 in the top in run r4),
       and the partition's fix put new wires on M5 in the gaps where the top
       routes its own nets and lands its supply on the partitions' M5
       straps. The partition's metal revision passed sign-off alone, and the
       top's failed LVS (supply shorts at three partitions) and routing. In
       run r5, with the new wires clear of the top's metal, the top's
       routing still read five supply shorts to the partition's metal
       abstract, whose cover, written anew, grew the new M5 wires into
       blocks over the top's supply drops.
     - serious
     - The touched nets are routed in a router session of their own, with
       every other net held as fixed special shapes of the same geometry,
       at twice each layer's spacing, and their wires are laid into the
       database. The partition's fix takes the top's wires, vias and supply
       shapes on M5 over the partitions, from the top's timing-ECO layout,
       as routing blockages. The partition's new logic was rebuilt to meet
       0.952 ns among the fixed wires (run r5, Development). The partition's
       metal abstract is its ECO abstract with the fix's new shapes added as
       drawn.
     - ``check-metal-partition`` and ``check-metal-top`` (every changed wire
       on a net whose pins changed), which failed on run r4's fix and passed
       on run r5's; the ``ddu_top-metal`` sign-off of run r6;
       ``tests/test_metal_markers.py`` for the count of the fix's own routing
       violations and ``tests/test_metal_abstract.py`` for the abstract
   * - H12
     - The metal fix read the constraints once, before the parasitics, so
       the port budgets took their reference register from clock latencies
       without wires, the failing case of H9 in the metal stage. The routed
       partition ECO read -3.6 ps at the end of the ECO round and -0.2 ps as
       the metal fix's starting point, so the fix chose its protected paths
       and weights on another reference than sign-off's, and its +0.2 ps was
       not sign-off's figure.
     - minor
     - The fix reads the constraints again after each extraction, as the
       timing ECO and sign-off do. Both levels' fixes were made again with
       it (runs s1 and r7).
     - the metal records of run r7, whose starting figures equal the ECO
       round's final ones; ``report-metal-paths``, which reproduced sign-off's
       slack of the top's metal revision (run m9)
   * - H13
     - The top's metal sign-off listed the crossing of the forced flag into
       ``u_ring_node.packet`` as qualified from ``spare_*_dff_*``, all 38
       spare flops of the top, while the fix of release 1.3 held the flag on
       ``spare_09_dff_0`` alone. A later fix that drove a free spare flop into
       the packet would have passed the crossings check unsynchronized.
     - minor
     - The crossing names the one flop that holds the flag,
       ``spare_11_dff_0`` since the spare flops became scan flops (run s1).
       ``make metal-records`` fails when the fix's record puts the flag on
       another flop, or when the crossing names a pattern or more than one
       flop.
     - ``make metal-records``, which failed in run s1 while the crossing
       still named ``spare_09_dff_0``; ``tests/test_metal_flag.py`` (a wrong
       flop, a pattern, two flops and a record without the flag fail)
   * - H14
     - The metal revision was not full scan. The spare flops were
       ``DFFHQNx1`` without scan, and the fix of release 1.3 made 49 of them
       functional (10 in each partition, 9 in the top), none of them on a
       chain. The forced flag reached the ring node's scan flops from a flop
       that no pattern could load, and stuck faults on the counters' new
       flops were untestable. The floorplan check exempted spare flops by
       name whether used or not, and the scan checks ran on the base alone.
       Run on release 1.3's metal netlists, the scan check now fails on 10
       flops without scan in the partition and 9 in the top, and the
       floorplan check fails on the 10 of the partition's metal layout.
     - serious
     - The spare flops are ``SDFHx1`` scan flops with data, scan input and
       scan enable tied low. The metal fix stitches every flop that it takes
       into the nearest chain of its clock by rewiring alone (design
       specification, Spare cells). The scan and floorplan checks exempt a
       spare flop only while nothing reads it, and fail on any other flop
       without scan but the synchronizer stages. The metal revision has scan
       and floorplan checks of its own in ``make signoff``, and every
       hand-off folder lists its chains.
     - ``check-scan-partition-metal``, ``check-scan-top-metal``,
       ``check-floorplan-partition-metal``, ``check-floorplan-top-metal``;
       ``tests/test_scan_shift.py`` and ``tests/test_check_floorplan.py`` (a
       used spare flop off the chains and a used flop without scan fail)
   * - H15
     - The top's setup fell from +2.2 ps in the ECO revision to +0.6 ps in
       the metal revision at sign-off (+0.2 ps flat), on the crossbar's paths
       to the port registers, whose cells the fix does not touch, and the
       loss was not traced.
     - minor
     - Traced (run m9): the fix's new response and flag wires on M6 and M7
       run two tracks from three nets of the clock trunk that clock the
       crossbar's registers (``clknet_4_2_0``, ``clknet_8_10_0``,
       ``clknet_9_27__f``) and add 0.8 to 2.1 fF of coupling each, so the
       launch clock arrives 1.5 to 1.8 ps later, while the port registers'
       capture branch has no new neighbour. The data paths add at most
       0.4 ps. Keeping the trunk clear, or the fix on M2 to M5, cost 2 to
       7 ps more elsewhere and broke the slew limit in the flow, so the
       settings stand and the README lists the loss as a weakness. A keep-out
       on those trunk nets alone was not tried.
     - ``report-metal-paths`` (ECO against metal per stage, clock arrival,
       skew, wire and coupling), ``tests/test_metal_paths.py``
   * - H16
     - The top's metal revision failed sign-off's ``electrical`` check in
       release run r7: ten pins over the 320 ps slew limit at SS, worst
       382.4 ps. With four ``OR2x2`` a spare group, the fix took every one
       around the registers block and left four patch gates 95 to 154 um
       from ``INVx1`` drivers, among them the forced flag's first trunk
       buffer 133 um from the flag's loop inverter.
     - serious
     - Each top spare group carries six ``AND2x2`` and ``OR2x2`` and three
       ``INVx1`` (a base change of the top alone); the flag's loop inverter
       drives a root buffer, which drives the trunk; and the top's fix gives
       existing nets a reach of 40 um in its placement cost (runs s2 and
       s3). A tie net whose every load the fix takes is no longer sent to
       the router, which had stopped the fix on the richer mix.
     - sign-off ``electrical`` of ``ddu_top-metal`` (release run r8), the
       metal record's count of pins over the slew limit
   * - H17
     - With ``uk2_ready`` low for 400 cycles, a batch all in stack 0 and the
       next all in one sub-bucket of stack 2, partition 2 had no credit for
       the first batch's close token. Partitions 1 and 3 took theirs and
       drained the batch before it was closed, their lags, raised only when
       all four tokens had gone, became 3, and ``drain_follows_close`` and
       ``lag_in_range`` fired on legal input.
     - serious
     - Each partition's lag counts the tokens that it has taken, and the
       eligibility thresholds rise by one once it has its token of the
       oldest open batch; a token also waits until its partition has
       drained the batch two before, so a lag never exceeds two (design
       specification, Drain hold).
     - top ``+test=one_stack`` (``test_late_close``), the ranker's
       ``lag_in_range`` and ``drain_follows_close``, ``check-new-mutants``
       (the lag raised at the batch's close)
   * - H18
     - Balanced batches whose stacks come in runs of eight beats, each stack
       with the worst drain's sub-buckets, ran at 46.13 cycles a batch: one
       close of each batch to all four partitions came only after the last
       stack's backlog in the lanes had been granted, every partition's drain
       started there, and the records of batch b + 2 waited for the slowest
       drain of b at the head of every lane.
     - serious
     - Each partition takes its own close token once its records of the
       batch have been granted and the batch's last beat has left the hash
       pipeline, counted by the ranker for each batch and shard; the drain
       hold is tested per shard; and the input stage bounds the batches in
       the top (eight numbers since H19), so the counts by batch number
       modulo that bound never alias (design specification, Close tokens,
       Drain hold, Two-batch hold, Throughput). The stream runs at 32.00
       cycles a batch (run q2).
     - top ``+test=worst_order`` (``bench_batch_cycles_stack_runs``),
       ``+test=framing`` (one-beat batches), ``check-new-mutants`` (a token
       with records left, a token before the last beat, grants not counted,
       no bound on open batches)
   * - H19
     - The same stream with the order of the stacks changing from batch to
       batch ran at 47.87 cycles a batch when the order was reversed in
       every other pair of batches, and at 41.67 with an order drawn for
       each batch. A record that the drain hold kept at the head of a lane
       held back every later record of the lane, whatever its shard, and a
       backlog of one shard at the lanes' heads drained at four grants a
       cycle, no faster than the next stack's records arrived.
     - serious
     - Each lane buffer keeps a queue for each shard, as lists of two-word
       pages in its register file with a three-entry front queue each, and
       offers one shard's head a cycle: a head of the oldest open batch that
       passes its hold test first, the shards in an order that turns every
       cycle and differs between neighbouring lanes. The window of open
       batches is eight, and the top has 25 scan chains of its own for its
       flip-flops (design specification, Shard queues, Throughput, Modes and scan).
       Both streams run at 32.00 cycles a batch at 1.000, 0.952 and
       0.869 ns, and so did 690 streams of a probe (run q2).
     - top ``+test=worst_order`` (``bench_batch_cycles_stack_orders``),
       ``check-new-mutants`` (lane heads ignore the hold, a head offered
       whatever its hold test, a bypass into a queue with words in the
       register file, room without the pages in flight, a page freed at its
       first word, a page linked in the same cycle not followed, an emptied
       list starting a new page)
