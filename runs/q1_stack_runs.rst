Run q1: the stack-run stream and the late close, at the top testbench
=====================================================================

Commit 0147500 (per-partition close tokens and drain hold), top testbench
``tb/ddu_top_tb.sv`` as locked, simulator build of ``tb/bench.mk``.

Bench runs
----------

Every run of the top bench (``workload skew full_queue one_stack
ready_random duplicates resets framing ring tail_in_buffer worst_order
conflict_random``) at ``+period_ns=1.0``, ``0.952`` and ``0.869``: 36 of 36
passed, from the repository root. The figures were equal at all three periods:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Cycles a batch
   * - ``batch_cycles`` (workload)
     - 32.00
   * - ``batch_cycles_worst_order``
     - 32.00
   * - ``batch_cycles_pairs_order``
     - 32.00
   * - ``batch_cycles_stack_runs``
     - 32.00, stalls 0 to 0
   * - ``batch_cycles_conflict_worst``
     - 32

The ``one_stack`` run ends with ``test_late_close`` (``uk2_ready`` low for
400 cycles): it passed with no assertion, 320 beats and 10 batches delivered.

The RTL of 449504f (release 1.4) built with the same testbench failed
``one_stack`` at 2193 ns on ``drain_follows_close`` in ``ddu_ranker`` and
measured ``batch_cycles_stack_runs`` at 46.13 in ``worst_order`` (period
1.000 ns), with the other two figures of that run at 32.00.

A first build of the change, without the bound on open batches at the input
stage, failed ``framing`` at every period: with one-beat batches the lanes
held more than four batches, the counts by batch number modulo four aliased,
and the run did not drain (not drained after 20000 cycles). The bound in
``ddu_input_stage`` mends it, and ``check-new-mutants`` holds it with the
mutant "no bound on the open batches", which ``framing`` kills.

Probe of the stack-run stream
-----------------------------

A copy of the RTL outside the repository, with the block below added to
``ddu_top`` before the ranker, ran ``+test=worst_order +period_ns=1.0``. The
probe only prints; the figures of the run were unchanged (32.00 for all
three).

.. code-block:: systemverilog

   int probe_cycle = 0;
   always @(posedge clk) begin
     probe_cycle <= probe_cycle + 1;
     for (int l = 0; l < LANES; l++) begin
       if (t3_valid & !t3_eligible[new_shard[l]]) $display("PROBE %0d held_new lane %0d batch %0d shard %0d", probe_cycle, l, t3_batch, new_shard[l]);
       if (head_valid[l] & !head_eligible[l]) $display("PROBE %0d held_head lane %0d batch %0d shard %0d", probe_cycle, l, head_batch[l], head_shard[l]);
     end
     for (int k = 0; k < STACKS; k++) begin
       if (ranker_close_valid[k]) $display("PROBE %0d token %0d batch %0d", probe_cycle, k, oldest_batch);
       if (drained_return[k]) $display("PROBE %0d drained %0d", probe_cycle, k);
     end
     if (t3_valid & (t3_beat == 5'd0)) $display("PROBE %0d first_beat batch %0d", probe_cycle, t3_batch);
     if (t3_valid & t3_last) $display("PROBE %0d last_beat batch %0d", probe_cycle, t3_batch);
   end

Read over the last 24 batches of the run (the stack-run stream, batches 206
to 229 by 8-bit number):

* Partitions 0 and 1 take their token of batch b three cycles after b's last
  beat is at T3, partition 2 five to ten cycles after and partition 3
  thirteen to eighteen (batches 224 to 229). For batches 224 to 229: last beats at cycles 14779, 14811,
  14843, 14875, 14907 and 14939; partition 0's tokens at 14782, 14814, 14846,
  14878, 14910 and 14942; its drain pulses at the top's return register at
  14812, 14844, 14879, 14908, 14943 and 14968.
* The drain hold keeps records back in stack 0 alone: 3 to 7 cycles at the
  start of each of batches 208 to 229 (3 in fifteen, 6 in six, 7 in one; none
  in 206 and 207),
  the cycles from the batch's first beat at T3 until partition 0's drain of
  batch b - 2 has passed the lag. No record of stacks 1 to 3 was held.
* ``s_axis_tready`` never fell in the stream.

The wait does not accumulate: each partition's token is timed by its own
records and the batch's last beat, so partition 0's drain of b starts at the
same point of every batch however large the backlog in the lanes.
