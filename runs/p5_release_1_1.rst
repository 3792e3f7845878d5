Release 1.1 closure (runs p5, t8 and e4)
========================================

Release 1.1 changes the RTL of both levels after the 1.0 freeze, for one
reason: a continuous stream of the allocator's worst record order ran at
47.79 cycles a batch against one batch in 32 (design review F1). Each record
of an allocator cycle now has candidate slots of its own, and the top holds
the records of batch b + 2 in its lanes until every partition has pulsed its
new output ``drained`` for batch b. Runs p5 (partition), t8 (top) and e4 (the
timing ECO of both) closed the changed design again. Every figure below is
the sign-off command's own, from the runs of commit 88c1977 or earlier
commits of the same RTL and layout scripts.

Throughput
----------

Top testbench, RTL, at the input's full rate with the gather engines always
ready unless stated:

.. list-table::
   :header-rows: 1

   * - Stream
     - 1.0
     - 1.1
   * - hashed keys (``bench_batch_cycles``)
     - 32.00
     - 32.00
   * - sub-bucket pairs s and s + 8, lanes trading every beat
     - 47.79
     - 32.00 (``bench_batch_cycles_pairs_order``)
   * - worst order found by ``model/alloc_order.py`` (``bench_batch_cycles_worst_order``)
     - not built
     - 32.00
   * - random conflict-heavy batches, random lane skew and readiness, longest batch
     - not built
     - 32 (``bench_batch_cycles_conflict_worst``)

Two trial builds of the top bench, each with one of the two changes taken
out again and not kept, ran the pairs at 34.00 (drain hold only) and 32.00
(candidate slots only). With every record of a batch queued, the model gives 34
cycles a batch for the pairs under the 1.0 rule and 17 under the new one;
its searches found 58 cycles (1.0 rule) and 21 (new rule).

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Partition cells in synthesis (sign-off's count)
     - 29,504
     - 30,504
   * - Partition cells in synthesis (the flow's count), registers
     - 29,512, 8,078
     - 30,607, 8,078
   * - Top's own cells in synthesis (sign-off's count)
     - 27,123
     - 27,298
   * - Top's own cells in synthesis (the flow's count), registers
     - 27,131, 7,075
     - 27,310, 7,091
   * - Partition outline
     - 114 x 124 um, 48.3% placed
     - 114 x 126 um, 48.5% placed, 50.0% routed
   * - Top bounding box
     - 501.1 x 295.9 um (148,291 um2)
     - 501.1 x 300.2 um (150,456 um2)

The new logic filled the 1.0 outline to 49.1%, past the one point of
tolerance (``check-floorplan-partition`` failed), so the partition grew by
2 um in height only.

Base at 1.000 GHz
-----------------

Run p5 gave ``SIGNOFF PASS ddu_partition-base: 28 passed`` with setup
+7.5 ps at SS, hold +9.2 ps at FF, 35,824 placed cells, 56.6 mW and static
IR drop of 0.68% on VDD and 0.60% on VSS. Its first whole run failed only
the lock (the top's new locked limits had not been copied yet) and the
record check (the synthesis count moved by 3.4% against 1.0's record).

Run t8 passed every check of the top but two: ``design`` (the bench had 13
runs, one more than sign-off allows; the former worst order now streams
inside the ``worst_order`` run) and ``levels`` (it read the partition's first
report above). Its figures: setup +12.3 ps at SS, hold +2.0 ps at FF, 37,636
placed cells, 290.4 mW, IR drop 1.05% on VDD and 1.14% on VSS. The top's
worst hold path runs from ``u_hash2.key[27]`` to the write data of lane 2's
register file (``u_buffer2.u_ram.u_macro/wdata_in[27]``), against 1.7 ps of
margin on a like path in 1.0. The register file's typical-only view asks
50 ps of hold. The constraints of this release derated the view's delays by
10% but not that requirement, so the 50 ps was checked as it stands (release
1.2 checks it as 55 ps).

ECO to 1.050 GHz
----------------

One round at each level (``eco/``):

.. list-table::
   :header-rows: 1

   * - Level
     - Resized
     - Threshold swapped
     - Moved
     - Changed
     - Share of instances
     - SLVT
     - Setup before and after, at 0.952 ns (flow's estimate)
   * - partition
     - 28
     - 113
     - 0
     - 141
     - 0.39%
     - 0.4%
     - -47.0 to +4.2 ps
   * - top
     - 25
     - 99
     - 8
     - 124
     - 0.33%
     - 0.2%
     - -36.9 to +4.0 ps

``SIGNOFF PASS ddu_partition-eco: 29 passed`` with setup +8.0 ps, hold
+8.9 ps, 59.0 mW and IR drop 0.71% on VDD and 0.62% on VSS. The top's ECO run
gave setup +11.6 ps at SS and hold +1.9 ps at FF at 0.952 ns, 302.5 mW, and
IR drop 1.10% on VDD and 1.19% on VSS, and passed 25 checks. It failed the
bench, coverage, mutant, gate-level and goal checks on one step of the
``worst_order`` run: the step that stopped the gather engines to show the
order reaching the allocators left some stacks without a retry at 0.952 ns.
That step now sends the order one stack at a time (11 to 33 retry cycles in
every stack at either clock), and the bench's figures were recorded again
with ``--only bench`` (all 32).

The project's own checks on these layouts all passed: both ECO netlists are
proved equal to the RTL and to their frozen bases, the macros kept their
places, flat timing across all five levels gave setup +10.2 ps (inside a
partition) and hold +2.1 ps (in the top) at 1.000 GHz, scan shift passed all
14 + 71 chains, and the floorplan, reset and scan-enable checks passed.

A first release run, from a clean checkout of commit 762a1a1, was stopped
after its project checks: both base runs gave SIGNOFF PASS (29 and 30
checks), and every project check passed but ``check-new-mutants``, where the
mutant that makes the oldest batch eligible with a lag of two survived. The
step of the ``worst_order`` run that had killed it (the stop of the gather
engines) had been replaced by the one-stack-at-a-time step. Commit c7c1bbf
runs both steps, and all twelve mutants are killed.
