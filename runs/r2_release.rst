Release 1.1 run (r2)
====================

Run r2 is one ``make signoff`` from a clean checkout of commit c7c1bbf, with
an empty build folder, followed by ``make handoff`` in the same build. It
built both levels from the RTL to GDS, ran the sign-off command whole on
each level and revision, ran the project's own checks, and made the timing
ECO of each level from its routed base. ``make signoff`` took 80 minutes,
from 16:23 to 17:43, and ended::

   make signoff: every step passed

Sign-off
--------

Every check of the four runs passed or did not apply (120 passed, none
failed). The record check held each run's figures to ``runs/signoff.csv``,
written by the development runs p5, t8 and e4, and every figure agreed.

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
     - +7.5
     - +8.0
     - +12.3
     - +11.6
   * - Hold WNS at SS (ps)
     - +14.7
     - +15.0
     - +18.1
     - +14.6
   * - Setup WNS at FF (ps)
     - +54.5
     - +54.3
     - +286.1
     - +246.8
   * - Hold WNS at FF (ps)
     - +9.2
     - +8.9
     - +2.0
     - +1.9
   * - Die area (um2)
     - 14,364
     - 14,364
     - 150,456
     - 150,456
   * - Cells in synthesis (sign-off's count)
     - 30,504
     - 30,504
     - 27,298
     - 27,298
   * - Placed cells
     - 35,824
     - 35,824
     - 37,636
     - 37,636
   * - Power (mW)
     - 56.6
     - 59.0
     - 290.4
     - 302.5
   * - Static IR drop, VDD and VSS
     - 0.68%, 0.60%
     - 0.71%, 0.62%
     - 1.05%, 1.14%
     - 1.10%, 1.19%

The top's worst hold path, in both revisions, runs from ``u_hash2.key[27]``
to the write data of lane 2's register file
(``u_buffer2.u_ram.u_macro/wdata_in[27]``), whose view is typical only and
asks 50 ps of hold. The constraints of this release derated the view's
delays by 10% but not that requirement, so the 50 ps was checked as it stands
(release 1.2 checks it as 55 ps, and this path then reads -2.9 ps at FF in
the base). The partition's worst setup paths
are its output ports.

The benches gave ``bench_readout_latency_cycles`` 9 at the partition, and at
the top ``bench_batch_cycles`` 32, ``bench_batch_cycles_worst_order`` 32
(goal at most 32.0), ``bench_batch_cycles_pairs_order`` 32 and
``bench_batch_cycles_conflict_worst`` 32. The mutant checks caught 90% of
the partition's drawn mutants (100% in control logic) and 86.7% of the
top's (90%).

Project checks
--------------

::

   flat timing func slow: PASS (setup +10.2 ps inside u_part0, hold +5.8 ps)
   flat timing func fast: PASS (hold +2.1 ps in the top)
   flat timing shift slow: PASS
   flat timing shift fast: PASS
   scan shift of ddu_partition: all 14 chains passed, 565 to 578 flops
   scan shift of ddu_top: all 71 chains passed, 53 to 578 flops
   reset X check: all passed
   PASS scan_en_glitch stopped by the test control check
   PASS bench ports of ddu_partition_tb, ddu_top_tb and x_after_reset_tb
   new mutants: 12 of 12 killed
   PASS utilization: 48.5%: 33889 standard cells, 2316 taps and 8 macros over a 111.8 x 123.7 um core, target 48% within 1 points
   NOTE utilization after routing: 50.0%: 35824 standard cells, 2316 taps and 8 macros over a 111.8 x 123.7 um core, the target is held on the placed database
   floorplan check of ddu_partition: all passed
   floorplan check of ddu_top: all passed
   equivalence of build/ddu_partition/final.v against the RTL of ddu_partition: exit 0
   equivalence of build/ddu_partition/eco/final.v against the RTL of ddu_partition: exit 0
   equivalence of build/ddu_partition/eco/final.v against build/ddu_partition/final.v: exit 0
   equivalence of build/ddu_top/eco/final.v against the RTL of ddu_top: exit 0
   equivalence of build/ddu_top/eco/final.v against build/ddu_top/route.v: exit 0
   check-macros: PASS, 8 macros keep their places, orientations and status
   check-macros: PASS, 12 macros keep their places, orientations and status
   eco-records: every round within both limits

The ECO records that the run wrote under ``eco/`` are identical to the
committed ones: the partition changed 141 instances (0.39%) and the top 124
(0.33%), each in one round.

Hand-off
--------

``make handoff`` then ran in the same build in 59 seconds and ended with exit
status 0. It wrote, for each revision (``base``, ``eco``) and level, the
database, DEF, GDS, LEF, netlist, Liberty and SPEF at the slow, fast and
typical corners, the SDC of the ``func`` and ``shift`` modes, the pin order
(the partition's lists the new ``drained`` pin on its north edge beside
``credit``) and a SHA256SUMS file, and the ECO records in the ECO revision:
1.9 GB under ``build/handoff/``, not committed.

CI (``.ci/run`` with an empty ``HOME``) was run on a clone of commit 88c1977
and passed in 18 minutes, and again on commit 4c314de, which carries this
release's README, and passed in 13 minutes. The later commits up to c7c1bbf change the top
bench's ``worst_order`` run, the records and the documents; the release run
ran that bench in every sign-off check that uses it. The commits after
c7c1bbf change only records, documents and the text of ``make help``.
