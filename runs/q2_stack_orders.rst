Run q2: balanced batches with the stacks in changing orders, at the top testbench
===============================================================================

Commits 7eed859 and 827c913 (a queue for each shard in the lane buffers,
eight open batches, and the lane buffers made smaller to fit the top's cell
limit; 827c913 changes no behaviour), top testbench ``tb/ddu_top_tb.sv`` as
locked, simulator build of ``tb/bench.mk``, runs from the repository root.

Bench runs
----------

Every run of the top bench (``workload skew full_queue one_stack
ready_random duplicates resets framing ring tail_in_buffer worst_order
conflict_random``) at ``+period_ns=1.0``, ``0.952`` and ``0.869`` on 827c913:
36 of 36 passed. The figures were equal at all three periods:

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
   * - ``batch_cycles_stack_orders``
     - 32.00 (order reversed in every other pair of batches 32.00 and order
       drawn for each batch 32.00, stalls 0 to 0 in both)
   * - ``batch_cycles_conflict_worst``
     - 32

In ``skew``, ``s_axis_tready`` stayed high while two partitions took four
records a cycle, at every period.

The RTL of release 1.5 (6e649b2) with the same testbench measured
``batch_cycles_stack_orders`` at 47.87 (1.000 ns): 47.87 for the order reversed in every other
pair of batches and 41.67 for the order drawn for each batch.

Steps on the way
----------------

Each step was measured with the same ``worst_order`` run at 1.000 ns, and the
probe below where it says so. None of these builds was kept.

* One queue for each shard in a fixed region of 16 words of the register
  file: 33.33 and 33.20 for the two changing orders, 33.73 for the ascending
  one. A probe of the lanes showed ``s_axis_tready`` low on lane room: a
  region of 16 words with six records in flight held only ten.
* The same with the register file as four regions of 64 words (a model
  outside the design): 32.00 for the reversed and ascending orders, 33.20 for
  the drawn one, and two front entries a shard instead of three: 32.00 in all
  three. The queues need the whole register file, shared: hence the lists of
  pages.
* Lists of four-word pages: 32.80 for the drawn order, ``s_axis_tready`` low on
  room, with 31 records in the lane and 13 of 16 pages taken (partly filled
  first and last pages). Two-word pages: 32.33, low on the bound of four open
  batches.
* With the head of the oldest open batch taken first, two front entries a
  shard and four open batches, one of 276 streams of the probe below (seeds 3
  to 6) ran at 32.40. ``skew`` failed with two front entries (ready low for one
  cycle): a lane's room then sits 54 words and two entries above the six
  records in flight, against 58 words and three entries in release 1.5. With
  three front entries and four open batches one of 138 streams (seeds 1 and
  6) ran at 32.07, held by the bound of four open batches. With eight open
  batches, three front entries missed none of 552 streams (seeds 1 to 6, and
  7 and 8 with ``+uniform``), and two front entries missed one of 138 (32.40,
  on room).
* Commit 7eed859 synthesized the top to 56,395 cells, over sign-off's limit
  of 51,000 (development build d10). Without the records' shard bits and
  table, with three bits of the batch number and the page lookup shared by
  the shards, 827c913 synthesized to 50,291. A variant that also sent every
  record through the register file (no bypass into the front queues) came to
  47,798 cells but ran one stream of the probe at 32.13, on room; one that
  let a record bypass only while no read returned came to about 49,300 (from
  a synthesis of the lane buffer alone, 125 cells a lane fewer) and ran one
  at 32.47. Neither was kept.

Probe of the stack orders
-------------------------

A copy of the locked testbench outside the repository, with the change below,
added the run ``orders_probe``: for each seed it streams 24 batches with the
stacks in ascending order, 24 with the order reversed in every other pair of
batches, 24 with the order rotated by one stack a batch (batch b starts with
stack b mod 4), and 20 streams of 24 batches each with an order drawn for
every batch, all with stacks in runs of eight beats. ``+uniform`` draws each
stack's 64 sub-buckets uniformly instead of the worst drain's one of 49 and
fifteen of one. The rate of each stream is measured as in ``worst_order``.

.. code-block:: diff

   @@ -1104,9 +1104,13 @@
          logic [63:0] own[$];
          int heavy;
          heavy = random_source.below(16);
   +      if ($test$plusargs("uniform")) begin
   +        for (int i = 0; i < 64; i++) own.push_back(id_in(order[r], random_source.below(16), feature_table));
   +      end else begin
          for (int sub = 0; sub < 16; sub++) begin
            for (int i = 0; i < (sub == heavy ? 49 : 1); i++) own.push_back(id_in(order[r], sub, feature_table));
          end
   +      end
          shuffle(own);
          foreach (own[i]) ids.push_back(own[i]);
        end
   @@ -1608,6 +1612,41 @@
        end
      endtask
    
   +  task automatic test_orders_probe();
   +    real rate;
   +    int draws;
   +    int first;
   +    draws = 6;
   +    void'($value$plusargs("draws=%d", draws));
   +    for (int stream = 0; stream < 3 + draws; stream++) begin
   +      clear_counters();
   +      clear_bench_counts();
   +      tready_low_cycles = 0;
   +      first = batch_count;
   +      for (int b = 0; b < STACK_RUN_BATCHES; b++) begin
   +        int order[STACKS];
   +        for (int r = 0; r < STACKS; r++) order[r] = r;
   +        if (stream == 1) for (int r = 0; r < STACKS; r++) order[r] = (b / 2) % 2 == 1 ? STACKS - 1 - r : r;
   +        if (stream == 2) for (int r = 0; r < STACKS; r++) order[r] = (b + r) % STACKS;
   +        if (stream >= 3) begin
   +          for (int r = STACKS - 1; r > 0; r--) begin
   +            int j;
   +            int swap;
   +            j = random_source.below(r + 1);
   +            swap = order[r];
   +            order[r] = order[j];
   +            order[j] = swap;
   +          end
   +        end
   +        queue_stack_runs_in(6'(b % 8), order);
   +      end
   +      wait_drained(40000);
   +      rate = batch_rate(first + STACK_RUN_BATCHES / 3, batch_count - 1);
   +      $display("ORDERS stream %0d: %0.2f cycles per batch, tready low %0d", stream, rate, tready_low_cycles);
   +      check_counters("orders probe");
   +    end
   +  endtask
   +
      task automatic test_worst_order();
        real rate;
        real random_rate;
   @@ -2146,6 +2185,7 @@
          "ring": test_ring();
          "tail_in_buffer": test_tail_in_buffer();
          "worst_order": test_worst_order();
   +      "orders_probe": test_orders_probe();
          "conflict_random": test_conflict_random();
          "scan_en_glitch": test_scan_en_glitch();
          default: fail($sformatf("unknown test %s", test_name));

On 827c913, at ``+period_ns=1.0``, ``0.952`` and ``0.869``: seeds 1 to 8 with
the worst drain's sub-buckets and seeds 11 and 12 with ``+uniform``, 23 streams
each, 690 streams in all. Every stream ran at 32.00 cycles a batch and every
run passed. ``s_axis_tready`` fell in two streams, for one cycle and for two,
which the rate absorbed.

Free pages of the lanes
-----------------------

The same probe build bound a monitor into every lane buffer that kept the
fewest free pages the lane had in a run. Over the twelve top runs at 1.000 ns
(827c913): ``workload`` 32, ``skew`` 2, ``full_queue`` 1, ``one_stack`` 2,
``ready_random`` 4, ``duplicates`` 32, ``resets`` 15, ``framing`` 2, ``ring``
32, ``tail_in_buffer`` 1, ``worst_order`` 2 and ``conflict_random`` 32, the
fewest over the eight lanes. No run left a lane with no free page.
