Release 1.0 run (r1)
====================

Run r1 is one ``make signoff`` from a clean checkout of commit 977e120, with
an empty build folder. It built both levels from the RTL to GDS, ran the
sign-off command whole on each level and revision, ran the project's own
checks, and made the ECO of each level from its routed base. It took 69
minutes, from 08:27 to 09:36, and ended::

   make signoff: every step passed

Sign-off
--------

Every check of the four runs passed or did not apply (276 passed, 16 not
applicable, none failed). The record check held each run's figures to
``runs/signoff.csv``, written by the development runs p4, t7 and e3 of the
same commit, and every figure agreed.

::

   SIGNOFF PASS ddu_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddu_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ddu_partition-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ddu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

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
     - +5.7
     - +5.7
     - +26.1
     - +6.4
   * - Hold WNS at FF (ps)
     - +5.8
     - +5.8
     - +1.7
     - +1.6
   * - Die area (um2)
     - 14,136
     - 14,136
     - 148,291
     - 148,291
   * - Placed cells
     - 34,901
     - 34,901
     - 37,096
     - 37,096
   * - Power (mW)
     - 56.6
     - 59.0
     - 290.5
     - 302.6
   * - Worst IR drop
     - 0.68%
     - 0.71%
     - 1.17% (VSS)
     - 1.22% (VSS)
   * - Wire length (um)
     - 252,524
     - 252,530
     - 529,360
     - 529,410

The benches gave ``bench_readout_latency_cycles`` 9 at the partition, and at
the top ``bench_batch_cycles`` 32 and ``bench_batch_cycles_worst_order``
47.79, which is reported and not held to 32 (see ``signoff/pending``).

Project checks
--------------

::

   flat timing func slow: PASS
   flat timing func fast: PASS
   flat timing shift slow: PASS
   flat timing shift fast: PASS
   scan shift of ddu_partition: all 14 chains passed, 577 to 577 flops
   scan shift of ddu_top: all 71 chains passed, 53 to 577 flops
   reset X check: all passed
   PASS scan_en_glitch stopped by the test control check
   PASS utilization: 48.3%: 32895 standard cells, 2284 taps and 8 macros over a 111.8 x 121.8 um core, target 48% within 1 points
   NOTE utilization after routing: 50.0%: 34901 standard cells, 2284 taps and 8 macros over a 111.8 x 121.8 um core, the target is held on the placed database
   floorplan check of ddu_top: all passed
   equivalence of build/ddu_partition/final.v against the RTL of ddu_partition: exit 0
   equivalence of build/ddu_top/eco/final.v against build/ddu_top/route.v: exit 0
   check-macros: PASS, 8 macros keep their places, orientations and status
   check-macros: PASS, 12 macros keep their places, orientations and status
   eco-records: every round within both limits

The ECO records that the run wrote under ``eco/`` are identical to the
committed ones: the partition changed 44 instances (0.13%) and the top 147
(0.40%), each in one round.

Not run here
------------

``make handoff`` is not part of ``make signoff``. It was run on the
development build of the same layouts, and wrote every view of both
revisions and levels under ``build/handoff/``. CI (``.ci/run`` with an empty
``HOME``) was run on a clone of commit 05582b6, which differs from 977e120
only in the flat timing check, the ECO records, the recorded figures and the
open items, and passed in 21 minutes.
