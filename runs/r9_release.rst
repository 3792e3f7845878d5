Release 1.5 run (r9)
====================

Run r9 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 4fee68e, with an empty build folder, followed by ``make handoff``
in the same build. It is the release run of 1.5, whose top RTL gives each
partition its own close tokens and drain hold (design review, H17 and H18).

The checkout was fast-forwarded once while the run went on. At 11:13, during
the step ``eco-top equiv-top-eco``, it moved from 4fee68e to 6e649b2, which
changes the top's metal fix script (``flow/ddu_top/metal.tcl``) and the
crossing of the top's metal configuration (``signoff/ddu_top.metal.toml``),
and in between only documents (commit 8ec3842). Both files are read only by
the steps of the top's metal revision, which ran later, on 6e649b2: the fix
stopped on 4fee68e's script at FLW 1131 and then left two pins over the slew
limit, both seen on a copy of this run's build (development run d9b), and
6e649b2 mends both. Every earlier step, and every step of the speed grade,
reads neither file. Release 1.5 is therefore commit 6e649b2.

``make signoff`` ran from 09:36 to 13:17, 3 hours 41 minutes, and ended::

   make signoff: every step passed

``make handoff`` ran from 13:17 to 13:46 and passed: all eight folders were
written, the top's abstract of every revision passed its check with the
``OVERLAP`` fragment (and failed, as it must, with the kit's LEF alone), and
``check-handoff-list``, ``check-shift-views`` and ``check-handoff-timing``
passed for all eight, each self-test failing on its bad input as it must.

All eight sign-off runs passed, and every step of ``make signoff`` passed.

Sign-off
--------

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base
     - Partition ECO
     - Partition metal
     - Partition fast
     - Top base
     - Top ECO
     - Top metal
     - Top fast
   * - Period (ns)
     - 1.000
     - 0.952
     - 0.952
     - 0.869
     - 1.000
     - 0.952
     - 0.952
     - 0.869
   * - Setup WNS at SS (ps)
     - +2.7
     - +2.1
     - +2.7
     - +5.5
     - +49.0
     - +6.6
     - +4.5
     - +25.6
   * - Hold WNS at SS (ps)
     - +14.2
     - +14.2
     - +15.4
     - +12.2
     - +12.5
     - +20.7
     - +21.7
     - +7.9
   * - Setup WNS at FF (ps)
     - +55.1
     - +55.2
     - +56.0
     - +54.5
     - +289.4
     - +241.4
     - +241.4
     - +174.3
   * - Hold WNS at FF (ps)
     - +8.1
     - +8.1
     - +5.1
     - +7.2
     - +5.2
     - +10.0
     - +8.0
     - +5.1
   * - Static drop VDD/VSS (%)
     - 0.68/0.60
     - 0.71/0.62
     - 0.71/0.62
     - 0.77/0.67
     - 0.98/1.14
     - 1.02/1.19
     - 1.02/1.19
     - 1.11/1.29
   * - Workload power (mW)
     - 56.8
     - 59.2
     - 59.2
     - 64.2
     - 292.1
     - 304.2
     - 304.3
     - 329.5
   * - Placed cells
     - 36,028
     - 36,028
     - 36,028
     - 36,029
     - 39,293
     - 39,671
     - 39,671
     - 39,451

The partition's RTL, netlists and flow are those of release 1.4, and every
one of its sign-off figures above equals run r8's. Its metal fix gave the
same gates, nets and timing as in run r8, and routed its 81 nets with
changed pins with a slightly different shape count on four layers (M2 180
against 181, M4 168 against 167, M5 129 against 130, VIA34 161 against 160).

The top's bench figures at its base sign-off: ``bench_batch_cycles``,
``bench_batch_cycles_worst_order``, ``bench_batch_cycles_pairs_order`` and
``bench_batch_cycles_stack_runs`` 32.0, ``bench_batch_cycles_conflict_worst``
32, each at most 32.0. The top's mutants: 28 of 30 caught and 18 of 20 in
control logic (one proved equivalent), in every revision; the base's
survivors are 11, 19, 98 and 109 (design specification, Known weaknesses).

The worst setup at SS of the top is the salt read from ``s_axis_tuser`` into
``u_input.t0_salt`` in the base (+49.0 ps) and the speed grade (+25.6 ps),
and the counters' carry chain (``u_regs.counters[0]`` to ``[31]``) in the
ECO (+6.6 ps) and metal revision (+4.5 ps). The worst hold at FF of the top
is a scan input in every revision: ``u_regs.gen_salt[57].word[30]`` to
``gen_salt[7].word[26]`` in the base (+5.2 ps), the lane buffer's read
address into its register file in the ECO revision (+10.0 ps), a salt scan
input in the metal revision (+8.0 ps) and ``u_ranker.granted_new[6]`` to
``granted_new[0]`` in the speed grade (+5.1 ps).

The top's metal revision passed ``electrical`` with no pin over the slew
limit. From its ``report.json``::

   slew/func/SS   0 pins over; worst spare_02_oai_0/A1 0.3102 ns (at most 0.32)
   slew/shift/SS  0 pins over; worst spare_02_oai_0/A1 0.3102 ns (at most 0.32)

Flow against sign-off
---------------------

The flow's figure is the last one that its stage printed on the layout that
it saved: the repair after routing for the base and the speed grade, the
round's report for the ECO and the fix's report for the metal revision.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - partition, base
     - -2.1
     - +2.7
     - +8.1
     - +8.1
   * - partition, ECO
     - -2.1
     - +2.1
     - +8.1
     - +8.1
   * - partition, metal
     - -1.8
     - +2.7
     - +5.0
     - +5.1
   * - partition, fast
     - -0.2
     - +5.5
     - +7.2
     - +7.2
   * - top, base
     - +48.7
     - +49.0
     - +5.2
     - +5.2
   * - top, ECO
     - +5.9
     - +6.6
     - +10.0
     - +10.0
   * - top, metal
     - +3.8
     - +4.5
     - +8.0
     - +8.0
   * - top, fast
     - +26.7
     - +25.6
     - +5.0
     - +5.1

The top agrees within 1.1 ps on setup and 0.1 ps on hold. The partition's
setup reads 4.2 to 5.7 ps worse in the flow than at sign-off, as in runs r6
to r8 (``tools/README.rst``).

Timing ECO, metal fix and scan
------------------------------

The timing ECO took one round at each level: 96 instances of the partition
(0.27% of 36,036, 15 resized and 81 swapped in threshold voltage), as in run
r8, and 410 of the top (1.04% of 39,305; 378 buffers added, 25 cells
resized, 7 swapped in threshold voltage and 11 moved, some of them changed in
two ways), from ``eco/*/summary.txt``. No
spare cell changed (``check-spares-eco``).

.. list-table::
   :header-rows: 1

   * - Metal fix
     - Partition
     - Top
   * - gates on spare cells
     - 109
     - 126
   * - spares used
     - INV 9, NAND2 10, NOR2 8, AND2 36, OR2 19, AOI21 10, OAI21 7, SDFH 10
     - INV 16, NAND2 15, NOR2 6, AND2 27, OR2 40, AOI21 4, OAI21 4, AO22 4,
       XOR2 1, SDFH 9
   * - flops stitched into a chain
     - 10
     - 9 (chains of 517 and 518 flops)
   * - nets routed again (new and with changed pins)
     - 190 (109 and 81)
     - 213 (126 and 87)
   * - tie nets left with their tie cell alone
     - 0
     - 0
   * - untouched nets whose wiring changed
     - 0 of 36,285
     - 0 of 43,469
   * - layers changed
     - M1 to M5
     - M1 to M7
   * - setup at SS, fix's report, before and after
     - -2.1, -1.8 ps
     - +5.9, +3.8 ps
   * - pins over the slew limit after the fix
     - 0
     - 0

``check-metal-*`` found no cell added, removed, moved or resized at either
level. ``make metal-records`` found the forced flag on ``spare_07_dff_0``,
the one flop that the top's metal crossing names. The metal revision's scan
shift passed through all 14 and 71 chains, and its floorplan checks passed.
The top's fix gave the same figures as development run d9b on a copy of
this run's ECO database.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - base (1.000 ns)
     - +29.0 ps, inside a partition
     - +1.3 ps, top to a partition
     - +7.0 ps
   * - ECO (0.952 ns)
     - +3.8 ps, inside a partition
     - +7.7 ps, in the top
     - +8.3 ps
   * - metal (0.952 ns)
     - +2.5 ps, inside a partition
     - +5.0 ps, inside a partition
     - +10.7 ps
   * - fast (0.869 ns)
     - +6.1 ps, inside a partition
     - +4.9 ps, top to a partition
     - +7.9 ps

Shift passed in every revision. The base's worst flat hold at FF, +1.3 ps,
is the port path from ``uk3_ready`` to ``u_part3/u_uk_out.out_valid_n``,
whose input delay the flat check counts from the mean clock arrival of all
registers, the partitions' included; the top's own sign-off reads its worst
hold at +5.2 ps.

Other checks
------------

``check-netlists`` found all four synthesized netlists equal to the digests
of commit 0147500 (the partition's two equal to release 1.4's).
``check-new-mutants`` killed 65 of 65. ``check-spares-base``, ``-eco``,
``-metal`` and ``-fast`` passed, with 109 and 126 spares used by the metal
fix and every other spare tied; the top's map holds 513 spare cells in 19
groups. The speed grade's equivalence proofs, scan shift through all 14 and
71 chains, floorplan checks and spare check passed, with SLVT at 13.0% of
the partition's placed cells, 15.9% of its routed cells and 15.8% of the
top's routed cells, against the 25% limit. Its partition met timing at
+5.5 ps on the readies, as in run r8, and its top at +25.6 ps on the salt
read from ``s_axis_tuser``.
