Release 1.2 run (r3)
====================

Run r3 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 1760819, with an empty build folder, followed by ``make handoff``
in the same build. It built both levels from the RTL to GDS, ran the
sign-off command whole on each level and revision, ran the project's own
checks, made the timing ECO of each level from its routed base, and timed
both revisions flat. ``make signoff`` took 84 minutes, from 23:36 to 01:00,
and ended::

   make signoff: every step passed

Sign-off
--------

Every check of the four runs passed or did not apply. With ``--record`` the
record check does not apply, and the run wrote its figures to
``runs/signoff.csv``, which is committed from it. They equal those of the
development runs d1 (partition) and d2 (top).

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base
     - Partition ECO
     - Top base
     - Top ECO
   * - Period (ns)
     - 1.000
     - 0.952
     - 1.000
     - 0.952
   * - Setup WNS at SS (ps)
     - +3.6
     - +6.2
     - +13.0
     - +7.4
   * - Hold WNS at SS (ps)
     - +11.7
     - +13.7
     - +25.4
     - +25.4
   * - Setup WNS at FF (ps)
     - +56.2
     - +57.9
     - +282.1
     - +234.1
   * - Hold WNS at FF (ps)
     - +3.4
     - +5.1
     - +3.5
     - +3.5
   * - Die area (um2)
     - 14,364
     - 14,364
     - 150,456
     - 150,456
   * - Cells in synthesis (sign-off's count)
     - 30,529
     - 30,529
     - 27,162
     - 27,162
   * - Placed cells
     - 35,788
     - 35,788
     - 38,154
     - 38,154
   * - Power (mW)
     - 56.7
     - 59.1
     - 290.9
     - 303.0
   * - Static IR drop, VDD and VSS
     - 0.68%, 0.60%
     - 0.71%, 0.62%
     - 1.05%, 1.14%
     - 1.10%, 1.19%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The benches gave ``bench_readout_latency_cycles`` 9 at the partition, and at
the top ``bench_batch_cycles``, ``bench_batch_cycles_worst_order``,
``bench_batch_cycles_pairs_order`` and ``bench_batch_cycles_conflict_worst``
32 each. The surviving mutants are partition 17 and top 11, 19 and 98, which
the design specification lists under Known weaknesses. Sign-off proved the
partition's mutant 2 and the top's control mutant 99 equivalent, and set
aside the top's mutant 16 (a clock gate's enable). The top's mutants 4 and 20
hung the bench, which counts as caught.

Project checks
--------------

::

   flat timing func slow: PASS (setup +9.1 ps inside u_part0, hold +25.7 ps)
   flat timing func fast: PASS (hold +3.5 ps in the top)
   flat timing shift slow: PASS
   flat timing shift fast: PASS
   scan shift of ddu_partition: all 14 chains passed, 565 to 578 flops
   scan shift of ddu_top: all 71 chains passed, 53 to 578 flops
   reset X check: all passed
   PASS scan_en_glitch stopped by the test control check
   PASS bench ports of ddu_partition_tb, ddu_top_tb and x_after_reset_tb
   new mutants: 12 of 12 killed
   PASS utilization: 48.4%: 33866 standard cells, 2316 taps and 8 macros over a 111.8 x 123.7 um core, target 48% within 1 points
   NOTE utilization after routing: 50.0%: 35788 standard cells, 2316 taps and 8 macros over a 111.8 x 123.7 um core, the target is held on the placed database
   floorplan check of ddu_partition: all passed
   floorplan check of ddu_top: all passed (channels of 10.416 um)
   equivalence of build/ddu_partition/final.v against the RTL of ddu_partition: exit 0
   equivalence of build/ddu_partition/eco/final.v against the RTL of ddu_partition: exit 0
   equivalence of build/ddu_top/eco/final.v against the RTL of ddu_top: exit 0
   equivalence of build/ddu_partition/eco/final.v against build/ddu_partition/final.v: exit 0
   equivalence of build/ddu_top/eco/final.v against build/ddu_top/route.v: exit 0
   flat timing at 0.952 ns, func slow: PASS (setup +7.1 ps in the top, hold +23.4 ps)
   flat timing at 0.952 ns, func fast: PASS (hold +3.5 ps in the top)
   flat timing at 0.952 ns, shift slow and fast: PASS
   check-macros: PASS, 8 macros keep their places, orientations and status
   check-macros: PASS, 12 macros keep their places, orientations and status
   eco-records: every round within both limits

The ECO changed 183 instances of the partition (0.51%, SLVT 0.5%) and 189 of
the top (0.50%, SLVT 0.3%), each in one round, and the records that the run
wrote under ``eco/`` are committed from it.

Boundary timing
---------------

``report-boundary-timing`` ran as a step of the run. Its summary took the
first path group's worst path as the level's worst, which read the top's
setup from ``ring_clk`` (661 ps). The report was run again on the same build
from commit 2858733, which takes the worst over all groups. Its other
lines were unchanged, and the README gives them. The top's worst setup is
then +13.0 ps at 1.000 GHz and +7.4 ps at 0.952 ns, as in sign-off.

Hand-off
--------

``make handoff`` then ran in the same build in 106 seconds and ended with
exit status 0. It wrote both revisions of both levels, with ``shift`` Liberty
views beside the ``func`` ones and the top's abstract as the L, 1.9 GB under
``build/handoff/``, not committed. Its checks ended::

   top abstract: PASS      (base and ECO revisions)
   build/handoff/base/ddu_partition: 18 files, as listed
   build/handoff/eco/ddu_partition: 20 files, as listed
   build/handoff/base/ddu_top: 18 files, as listed
   build/handoff/eco/ddu_top: 20 files, as listed
   handoff-list: PASS

CI (``.ci/run`` with an empty ``HOME``) was run on a clone of commit 26d4a71,
which adds only the record of runs d1 and d2 to 1760819, and passed in 14
minutes. The commits after 1760819 change the boundary report's choice of
worst path, the records and the documents.

The picture ``ddu_top_r3_route.png`` was drawn from this run's routed top
after the run, with ``make build/ddu_top/route.png`` in the same checkout.
