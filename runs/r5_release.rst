Release 1.3 run (r5)
====================

Run r5 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit a71e7d1, with an empty build folder, followed by ``make handoff``
in the same build. It is the second release run of 1.3, after run r4, whose
top metal revision failed sign-off (design review, H11). It built both levels
from the RTL to GDS, ran the sign-off command whole on each level and
revision, ran the project's checks, made the timing ECO and the metal fix of
each level, and timed all three revisions flat. ``make signoff`` ran from
08:34 to 11:09, 2 hours 35 minutes, and ended::

   make signoff: failed: [signoff-top-metal]

``make handoff`` then ran from 11:09 to 11:28 and passed. No target was made
out of turn: every step ran inside ``make signoff`` in its order.

Sign-off
--------

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ddu_top-metal (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

The top's metal revision passed LVS, which it had failed in run r4, and
failed routing on five shorts, all of the top's supply to the partition's
obstructions on M5::

   fail shorts: 5 shorts: VDD to the obstruction of u_part0 on M5 at 77.172 128.592 um,
   VDD to the obstruction of u_part1 on M5 at 233.772 128.682 um, VDD to the obstruction
   of u_part2 on M5 at 330.972 123.126 um, VSS to the obstruction of u_part1 on M5 at
   206.580 122.790 um, VSS to the obstruction of u_part3 on M5 at 476.580 125.532 um

Each short lies on one of the top's supply drops that reach down into the
partition's north rows on M5, in a gap of the ECO revision's abstract. The
partition's metal abstract was written anew from the metal revision by the
layout tool, whose cover grows every routed shape and merges shapes that lie
close into blocks. The fix's new M5 wires, which keep 0.072 um or more from
every shape of the top, grew into blocks up to 18 um wide over those gaps:
at the second short, the new wire of ``metal_masked23`` at x = 102.828 um in
the partition became a block from 101.568 to 104.328 um, over the top's drop
at 102.384 to 102.504 um. The real metal does not touch, which LVS confirms.
The metal revision's abstract is now the ECO revision's, with the shapes
that the fix added laid into its cover as drawn (run r6).

The figures of the six runs, from their ``report.json`` (the top's metal
revision is not signed off):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base
     - Partition ECO
     - Partition metal
     - Top base
     - Top ECO
     - Top metal
   * - Setup WNS at SS (ps)
     - +4.2
     - +4.9
     - +3.9
     - +7.5
     - +2.2
     - +0.6
   * - Hold WNS at FF (ps)
     - +7.8
     - +7.8
     - +7.8
     - +4.3
     - +9.9
     - +9.4
   * - Static IR drop, VDD and VSS (%)
     - 0.68, 0.60
     - 0.71, 0.62
     - 0.71, 0.62
     - 1.05, 1.15
     - 1.10, 1.19
     - 1.10, 1.19

The base and ECO revisions came out as in run r4, figure for figure, with
the same ECO records. The metal fix of each level (``eco/*/metal.txt`` as
this run wrote it, and ``check-metal-*``):

.. list-table::
   :header-rows: 1

   * - Metal fix
     - Partition
     - Top
   * - gates on spares
     - 109
     - 124
   * - nets touched and routed again
     - 175 (109 new, 66 with changed pins)
     - 197 (124 new, 73 with changed pins)
   * - untouched nets whose wiring changed
     - 0 of 36,314
     - 0 of 41,974
   * - setup at SS, flow, before and after (ps)
     - -0.2, +0.2
     - +1.8, +0.2
   * - setup at SS, sign-off (ps)
     - +3.9
     - +0.6

``check-metal-partition``, ``check-metal-top``, the macro checks and the
flat timing of all three revisions passed. The metal revision timed flat
at +0.2 ps of setup at SS (in the top) and +7.8 ps of hold at FF (inside a
partition).

After the run
-------------

In the build of run r5, the partition's metal abstract was written again as
the ECO revision's with the fix's drawn shapes (3,221 shapes on M2 to M5,
and 551 shapes that the fix took away left under the ECO cover), the top's
GDS was streamed again with it, and ``signoff run`` of ``ddu_top-metal`` with
``--only routing,lvs`` gave ``routing`` 6 of 6 and ``lvs`` 7 of 7 passed.
That partial run signs nothing off; run r6 is the whole one.

Development
-----------

The metal fix of release 1.3 was developed again after run r4, on copies of
that run's build that started from its timing-ECO databases, in runs m1 to m8.
The findings that shaped run r5:

* m1: routing the touched nets in a router session of their own, with every
  other net held as special shapes of its own geometry, left no routing
  violation and moved no untouched net. With the partition's new nets kept
  to M2 to M4, their vertical runs moved from M5 to M3, a mask net carried
  19 fF where it had carried 13, and the partition missed setup by 112.2 ps
  in the flow.
* m2: twice each layer's spacing for the new nets took the partition to
  -104.8 ps and the top from -8.9 to +0.2 ps. In the partition the router
  gave up the wider spacing on 145 to 155 nets a run, where it had no room.
* m3: routing the partition's new nets on M2 to M5, with the top's wires,
  vias and supply shapes on M5 over the partitions as blockages, took the
  partition to -67.2 ps. Its longest patch path had ten gates, three of them
  AO22.
* m4: bit 31 read through a buffer, the fall found by a NAND and two enable
  gates took the partition to +0.2 ps in the flow. Its sign-off passed every
  group but ``electrical``: a slew of 322.1 ps against the 320 ps limit at a
  mask gate 117 um from its OA331 driver.
* m5: a charge on wire beyond 60 um from an existing driver left a NAND2x1
  driving 14.7 fF at a slew of 194 ps, and -29.3 ps.
* m6: AOI terms per counter, an OR tree and OAI enables gave eight levels to
  a mask instead of ten, and -0.4 ps in the flow. Sign-off read -0.18 ps at
  ``u_alloc.fill_map[91]``, which had +4.75 ps after the ECO: a new wire
  beside its D net cost 3.1 ps, and coupling to the clock trunk 2.5 ps at
  launch and 2.0 ps at capture.
* m7: keeping the new wires one pitch off the clock trunk and off the nets of
  paths with under 10 ps of setup. Holding every clock net so left 1,634
  routing violations, and the trunk alone 1,683, since one gate's input pin
  was walled in; with no halo within 0.5 um of a touched net's pin, none, and
  +0.2 ps in the flow. The partition's metal sign-off then passed, with setup
  +3.9 ps at ``fill_map[69]`` and hold +7.9 ps; ``check-metal-partition``
  passed (66 changed nets, every one with changed pins), and equivalence held.
* m8: at the top, the same protection with the reach charge read +0.5 ps and
  3 pins over the slew limit in the flow, protection alone -3.8 ps and 7
  pins, the clock trunk alone -1.9 ps and 2 pins, and no protection +0.2 ps
  with no pin over the limit and hold +9.4 ps. The top keeps twice the
  spacing and no protection. ``check-metal-top`` passed (73 changed nets,
  every one with changed pins).
