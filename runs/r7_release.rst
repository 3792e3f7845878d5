Release 1.4 run (r7)
====================

Run r7 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit a986d3f, with an empty build folder, followed by ``make handoff``
in the same build. It is the release run of 1.4. It built both levels with
scan flops as spare cells from the RTL to GDS, ran the sign-off command whole
on each level and revision, made the timing ECO of each level from its
routed base and the metal fix of each level from its routed ECO, built and
signed off the speed grade at 0.869 ns, and ran the project's own checks,
flat timing of the four revisions included. ``make signoff`` ran from 16:24
to 19:25, 3 hours 1 minute, and ended::

   make signoff: failed: [signoff-top-metal]

``make handoff`` ran from 19:26 to 19:56 and passed: all eight folders were
written, the top's abstract of every revision passed its check with the
``OVERLAP`` fragment (and failed, as it must, with the kit's LEF alone), and
``check-handoff-list``, ``check-shift-views`` and ``check-handoff-timing``
passed, each self-test failing on its bad input as it must. Every hand-off
folder lists its level's scan chains (``*_chains.txt``) and spare cells.

Seven of the eight sign-off runs passed. ``ddu_top-metal`` failed
``electrical`` alone, on ten pins over the slew limit that its metal fix
left, which ``signoff/pending`` lists. Every other step of ``make signoff``
passed.

Sign-off
--------

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ddu_top-metal (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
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
     - +25.5
     - +7.8
     - +6.2
     - +22.8
   * - Hold WNS at SS (ps)
     - +14.2
     - +14.2
     - +15.4
     - +12.2
     - +15.7
     - +15.7
     - +16.8
     - +12.3
   * - Setup WNS at FF (ps)
     - +55.1
     - +55.2
     - +56.0
     - +54.5
     - +279.7
     - +243.0
     - +242.0
     - +180.1
   * - Hold WNS at FF (ps)
     - +8.1
     - +8.1
     - +5.1
     - +7.2
     - +5.0
     - +10.0
     - +5.6
     - +5.2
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
     - 329.5
   * - Placed cells
     - 36,028
     - 36,028
     - 36,028
     - 36,029
     - 37,630
     - 37,883
     - 37,883
     - 36,910

The worst setup at SS is ``im_ready`` or ``uk_ready`` into the output stage
in the partition's base, ECO and speed grade, and ``u_queue.head_ctrl`` to
``u_alloc.fill_map`` in its metal revision. In the top it is the salt read
from ``s_axis_tuser`` in the base, and the counters' own increment
(``u_regs.counters[96]`` to ``[127]``) in the ECO and metal revisions. The
worst hold at FF of both metal revisions is now the scan input of a flop
that the fix stitched into a chain (``spare_08_dff_0`` in the partition,
``spare_04_dff_0`` in the top).

The top's metal revision failed ``electrical``::

   FAIL  electrical   11 of 13 items passed, 124 s
           fail slew/func/SS: 10 pins over; worst spare_14_or_0/A 0.3824 ns (at most 0.32), _41599_/B1 0.3724 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst spare_14_or_0/A 0.3824 ns (at most 0.32), _41599_/B1 0.3724 ns (at most 0.32)

The fix's own report read the same ten pins (``eco/ddu_top/metal.txt``), as
did run s1 on a build of the same commit's code. The pins are inputs of
patch gates far from weak drivers: the response inverters that the ring's OR
gates read (INVx1, 107 and 154 um to the gate), an INVx1 of the patch 95 um
from its NOR and the forced flag's INVx1 133 um from the first buffer of its
tree. The fix places its gates on spares by wire length. With the scan
flops as spares it took every OR2x2 of the nine groups around the registers
block, and left two of the ring's OR gates 107 and 154 um from their
response inverters, though a group 75 um away kept three OR gates free,
because the wire cost weighs an input's distance from a weak driver no more
than the output's to the ring node.
Trials of the top's fix on run s1's build during this run, whose fix reads
the same ten pins, were judged on the fix's own report. None was kept:

.. list-table::
   :header-rows: 1

   * - Change to the top's fix
     - Setup at SS (ps)
     - Pins over the slew limit
   * - none (as released)
     - +6.2
     - 10
   * - wire past a driver's reach at 1000 per unit instead of 20, existing
       drivers with a 60 um reach
     - -108.3
     - 6
   * - existing drivers with a 60 um reach (run s1, two seeds)
     - not kept
     - 7 and 9
   * - the ring's OR gates weighing 12 instead of 3
     - +4.0
     - 13
   * - the same, and existing drivers with a 60 um reach
     - +5.6
     - 6
   * - the lowest cost of eight annealing seeds
     - +5.5
     - 13
   * - the same, and existing drivers with a 60 um reach
     - -53.5
     - 4
   * - a pass that puts a spare AND or OR as a buffer on every net past its
       driver's reach
     - +6.0
     - 28

The ring's 32 OR gates read response registers that lie within a 25 x 6 um
patch, and the eight spare groups within 100 um of it hold 32 OR2x2 gates in
all, which the four ``fell`` gates and the buffers also draw on. The free AND
and OR gates that a buffer would take are as scarce there. A placement that
sees slew, or more OR gates among the spares near the registers block, is
the remedy that remains, and both change the fix or the base beyond a
setting.

Flow against sign-off
---------------------

The flow's figure is the last one that its stage printed on the layout that
it saved: the repair after routing for the base and the speed grade, the
round's report for the ECO and the fix's report for the metal revision. The
metal fix's starting figures now equal the ECO round's final ones at both
levels (-2.1 ps and +7.8 ps), because the fix reads the constraints after the
parasitics (design review, H12); in run r6 the partition's read -0.2 ps
against the round's -3.6 ps.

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
     - +23.7
     - +25.5
     - +5.2
     - +5.0
   * - top, ECO
     - +7.8
     - +7.8
     - +10.0
     - +10.0
   * - top, metal
     - +6.2
     - +6.2
     - +5.5
     - +5.6
   * - top, fast
     - +21.7
     - +22.8
     - +5.2
     - +5.2

The top agrees within 1.8 ps on setup and 0.2 ps on hold, and the partition
within 0.1 ps on hold. The partition's setup reads 4.2 to 5.7 ps worse in
the flow than at sign-off, a pessimism of the router's timer on the port
paths as in run r6 (``tools/README.rst``).

Timing ECO, metal fix and scan
------------------------------

The timing ECO took one round at each level: 96 instances of the partition
(0.27% of 36,036, 15 resized and 81 swapped in threshold voltage) and 283 of
the top (0.75% of 37,642, 253 of them hold buffers), from
``eco/*/summary.txt``. No spare cell changed (``check-spares-eco``).

.. list-table::
   :header-rows: 1

   * - Metal fix
     - Partition
     - Top
   * - gates on spare cells
     - 109
     - 124
   * - spares used
     - INV 9, NAND2 10, NOR2 8, AND2 36, OR2 19, AOI21 10, OAI21 7, SDFH 10
     - INV 16, NAND2 15, NOR2 5, AND2 26, OR2 40, AOI21 4, OAI21 4, AO22 4,
       XOR2 1, SDFH 9
   * - flops stitched into a chain
     - 10 (chains of 566 to 580 flops)
     - 9 (chains of 503 to 505 flops)
   * - nets routed again (new and with changed pins)
     - 190 (109 and 81)
     - 209 (124 and 85)
   * - untouched nets whose wiring changed
     - 0 of 36,285
     - 0 of 41,594
   * - layers changed
     - M1 to M5
     - M1 to M7
   * - setup at SS, fix's report, before and after
     - -2.1, -1.8 ps
     - +7.8, +6.2 ps
   * - pins over the slew limit after the fix
     - 0
     - 10

``check-metal-*`` found no cell added, removed, moved or resized at either
level. ``make metal-records`` found the forced flag on ``spare_11_dff_0``,
the one flop that the top's metal crossing names (design review, H13). The
metal revision's scan shift passed through all 14 and 71 chains, and its
floorplan checks passed with the used spare flops on ``scan_en`` and in one
chain each (H14).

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
     - +2.2 ps, in the top
     - +0.5 ps, in the top
   * - ECO (0.952 ns)
     - +3.8 ps, inside a partition
     - +6.0 ps, in the top
     - +15.8 ps
   * - metal (0.952 ns)
     - +2.5 ps, inside a partition
     - +5.0 ps, inside a partition
     - +16.8 ps
   * - fast (0.869 ns)
     - +6.1 ps, inside a partition
     - +5.1 ps, in the top
     - +12.2 ps

Shift passed in every revision. The base's worst flat hold, +2.2 ps at FF
and +0.5 ps at SS, is the port path from ``s_axis_tvalid`` to
``u_input.count_stall``, which the flat check times against the mean clock
arrival of every register of the block, the partitions' included, where the
top's sign-off (+5.0 ps) takes the top's registers alone.

Other checks
------------

``check-netlists`` found all four synthesized netlists equal to release
1.3's. ``check-spares-base``, ``-eco``, ``-metal`` and ``-fast`` passed,
with 109 and 124 spares used by the metal fix and every other spare tied.
The speed grade's equivalence proofs, scan shift through all 14 and 71
chains, floorplan checks and spare check passed, with SLVT at 13.0% of the
partition's placed cells, 15.9% of its routed cells and 12.7% of the top's,
against the 25% limit. Its partition met timing at +5.5 ps on the readies,
and its top at +22.8 ps on the salt read, as in run f1.
