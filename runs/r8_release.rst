Release 1.4 run (r8)
====================

Run r8 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 0308057, with an empty build folder, followed by ``make handoff``
in the same build. It is the release run of 1.4, and replaces run r7
(:doc:`r7_release`), whose top metal revision failed ``electrical``. Against
r7's commit it changes the top's spare mix, the top's metal fix and the
fix's handling of a tie net that loses every load (design review, H16; runs
s2 and s3). It built both levels from the RTL to GDS, ran the sign-off
command whole on each level and revision, made the timing ECO of each level
from its routed base and the metal fix of each level from its routed ECO,
built and signed off the speed grade at 0.869 ns, and ran the project's own
checks, flat timing of the four revisions included. ``make signoff`` ran
from 20:59 to 00:34, 3 hours 35 minutes, and ended::

   make signoff: every step passed

``make handoff`` ran from 00:34 to 00:59 and passed: all eight folders were
written, the top's abstract of every revision passed its check with the
``OVERLAP`` fragment (and failed, as it must, with the kit's LEF alone), and
``check-handoff-list``, ``check-shift-views`` and ``check-handoff-timing``
passed, each self-test failing on its bad input as it must. Every hand-off
folder lists its level's scan chains (``*_chains.txt``) and spare cells.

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
     - +41.4
     - +8.7
     - +7.4
     - +10.3
   * - Hold WNS at SS (ps)
     - +14.2
     - +14.2
     - +15.4
     - +12.2
     - +18.7
     - +18.7
     - +19.8
     - +15.1
   * - Setup WNS at FF (ps)
     - +55.1
     - +55.2
     - +56.0
     - +54.5
     - +300.0
     - +252.3
     - +250.3
     - +183.9
   * - Hold WNS at FF (ps)
     - +8.1
     - +8.1
     - +5.1
     - +7.2
     - +4.4
     - +9.6
     - +5.4
     - +5.1
   * - Static drop VDD/VSS (%)
     - 0.68/0.60
     - 0.71/0.62
     - 0.71/0.62
     - 0.77/0.67
     - 0.98/1.14
     - 1.02/1.19
     - 1.02/1.19
     - 1.20/1.29
   * - Workload power (mW)
     - 56.8
     - 59.2
     - 59.2
     - 64.2
     - 291.8
     - 303.9
     - 304.0
     - 329.0
   * - Placed cells
     - 36,028
     - 36,028
     - 36,028
     - 36,029
     - 37,266
     - 37,542
     - 37,542
     - 36,967

The worst setup at SS is ``im_ready`` into the output stage in the
partition's base and ECO revision, and ``u_queue.head_ctrl`` to
``u_alloc.fill_map`` in its metal revision. In the top it is the ranker's
credit count (``u_ranker.credits[15]`` to ``[16]``) in the base, and the salt
read from ``s_axis_tuser`` in the ECO and metal revisions. The worst hold at
FF of both metal revisions is the scan input of a flop that the fix stitched
into a chain (``spare_08_dff_0`` in the partition, ``spare_08_dff_1`` in the
top). The top's base has its worst hold at FF, +4.4 ps, on a register
file's write data (``u_hash5.key[14]`` to ``u_buffer5.u_ram.u_macro``).

The top's metal revision passed ``electrical`` with no pin over the slew
limit, as its fix's own report read, and ``signoff/pending`` is empty. From
its ``report.json``::

   slew/func/SS   0 pins over; worst spare_02_or_2/A 0.3046 ns (at most 0.32)
   slew/shift/SS  0 pins over; worst spare_02_or_2/A 0.3046 ns (at most 0.32)

The worst pin is the input of the ring's OR gate for bit 12, which reads its
response register's INVx1 from group 02, 15 ps under the limit; the flow
read 303.7 ps there (run s3).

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
     - +40.8
     - +41.4
     - +4.5
     - +4.4
   * - top, ECO
     - +7.0
     - +8.7
     - +10.1
     - +9.6
   * - top, metal
     - +7.0
     - +7.4
     - +5.4
     - +5.4
   * - top, fast
     - +10.6
     - +10.3
     - +5.1
     - +5.1

The top agrees within 1.7 ps on setup and 0.5 ps on hold, and the partition
within 0.1 ps on hold. The partition's setup reads 4.2 to 5.7 ps worse in
the flow than at sign-off, as in runs r6 and r7 (``tools/README.rst``). The
metal fix's starting figures equal the ECO round's final ones at both levels
(-2.1 ps and +7.0 ps).

Timing ECO, metal fix and scan
------------------------------

The timing ECO took one round at each level: 96 instances of the partition
(0.27% of 36,036, 15 resized and 81 swapped in threshold voltage) and 279 of
the top (0.75% of 37,278, 276 of them added buffers), from
``eco/*/summary.txt``. No spare cell changed (``check-spares-eco``).

.. list-table::
   :header-rows: 1

   * - Metal fix
     - Partition
     - Top
   * - gates on spare cells
     - 109
     - 125
   * - spares used
     - INV 9, NAND2 10, NOR2 8, AND2 36, OR2 19, AOI21 10, OAI21 7, SDFH 10
     - INV 16, NAND2 15, NOR2 5, AND2 21, OR2 46, AOI21 4, OAI21 4, AO22 4,
       XOR2 1, SDFH 9
   * - flops stitched into a chain
     - 10
     - 9 (chains of 503 and 504 flops)
   * - nets routed again (new and with changed pins)
     - 190 (109 and 81)
     - 208 (125 and 83)
   * - tie nets left with their tie cell alone
     - 0
     - 0
   * - untouched nets whose wiring changed
     - 0 of 36,285
     - 0 of 41,158
   * - layers changed
     - M1 to M5
     - M1 to M7
   * - setup at SS, fix's report, before and after
     - -2.1, -1.8 ps
     - +7.0, +7.0 ps
   * - pins over the slew limit after the fix
     - 0
     - 0

``check-metal-*`` found no cell added, removed, moved or resized at either
level. ``make metal-records`` found the forced flag on ``spare_11_dff_0``,
the one flop that the top's metal crossing names (design review, H13). The
metal revision's scan shift passed through all 14 and 71 chains, and its
floorplan checks passed. The top's fix gave the same figures as run s3 on a
copy of run r7's build, and its ECO round the same as run s2.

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
     - +4.5 ps, in the top
     - +18.6 ps
   * - ECO (0.952 ns)
     - +3.8 ps, inside a partition
     - +6.2 ps, top to a partition
     - +18.6 ps
   * - metal (0.952 ns)
     - +2.5 ps, inside a partition
     - +5.0 ps, inside a partition
     - +19.7 ps
   * - fast (0.869 ns)
     - +6.1 ps, inside a partition
     - +5.1 ps, in the top
     - +15.1 ps

Shift passed in every revision. The base's worst flat hold at FF, +4.5 ps,
is the register file's write data that the top's own sign-off also reads
worst (+4.4 ps). Run r7's flat hold of +2.2 ps at FF and +0.5 ps at SS on
the port path from ``s_axis_tvalid`` to ``u_input.count_stall`` is no
longer the worst.

Other checks
------------

``check-netlists`` found all four synthesized netlists equal to release
1.3's. ``check-spares-base``, ``-eco``, ``-metal`` and ``-fast`` passed,
with 109 and 125 spares used by the metal fix and every other spare tied;
the top's map holds 513 spare cells in 19 groups. The speed grade's
equivalence proofs, scan shift through all 14 and 71 chains, floorplan
checks and spare check passed, with SLVT at 13.0% of the partition's placed
cells, 15.9% of its routed cells and 5.3% of the top's (12.7% in run r7),
against the 25% limit. Its partition met timing at +5.5 ps on the readies,
as in run r7, and its top at +10.3 ps on the salt read from
``s_axis_tuser``, 12.5 ps less than in run r7: the top's richer spare groups
changed its placement, and the flow's figure after routing fell from
+21.7 ps to +10.6 ps, as run s2 had read on the same mix.
