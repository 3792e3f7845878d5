Release 1.3 run (r6)
====================

Run r6 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 5b80579, with an empty build folder, followed by ``make handoff``
in the same build. It is the release run of 1.3. It built both levels with
their spare cells from the RTL to GDS, ran the sign-off command whole on each
level and revision, ran the project's own checks, made the timing ECO of
each level from its routed base and the metal fix of each level from its
routed ECO, and timed all three revisions flat. Every step ran inside
``make signoff`` in its order, and nothing was made out of turn.
``make signoff`` ran from 11:31 to 13:52, 2 hours 21 minutes, and ended::

   make signoff: every step passed

``make handoff`` ran from 13:52 to 14:11 and passed.

Commit 5b80579 differs from run r5's a71e7d1 in the partition's metal
abstract alone (design review, H11): it is now the ECO revision's abstract
with the shapes that the fix added laid into its cover as drawn, 739 on M2,
973 on M3, 986 on M4 and 523 on M5, where r5's abstract, written anew, grew
the new M5 wires into blocks over the top's supply drops. The base and ECO
revisions and both metal fixes came out as in run r5, figure for figure.

Sign-off
--------

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base
     - Partition ECO
     - Partition metal
     - Top base
     - Top ECO
     - Top metal
   * - Period (ns)
     - 1.000
     - 0.952
     - 0.952
     - 1.000
     - 0.952
     - 0.952
   * - Setup WNS at SS (ps)
     - +4.2
     - +4.9
     - +3.9
     - +7.5
     - +2.2
     - +0.6
   * - Hold WNS at SS (ps)
     - +13.5
     - +13.3
     - +15.9
     - +10.3
     - +18.3
     - +19.8
   * - Setup WNS at FF (ps)
     - +54.7
     - +54.7
     - +55.3
     - +284.8
     - +236.8
     - +236.8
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
   * - Power, workload (mW)
     - 56.8
     - 59.2
     - 59.2
     - 292.2
     - 304.3
     - 304.4
   * - Cells
     - 36,056
     - 36,056
     - 36,056
     - 38,054
     - 38,263
     - 38,263

The worst setup paths at SS: in the partition ``u_queue.head_ctrl`` to
``u_alloc.fill_map`` in every revision, and in the top the crossbar's
``x1_valid`` or ``x1_port`` to a port's ``record`` register. The worst hold at
FF is ``u_alloc.fill_map[78]`` to the scan input of ``fill_map[98]`` in the
partition, and in the top a lane buffer's write data (base),
``u_hash2.key[2]`` (ECO) and the ranker's scan input (metal).

Flow against sign-off
---------------------

Every extraction of the flow is sign-off's (design review, H9), and each
flow session reads the constraints after the parasitics. The flow's figure
is the last one that its stage printed on the layout that it saved: the
repair after routing for the base, the round's report for the ECO and the
fix's report for the metal revision. Setup is at SS in ``func``, hold at FF.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - partition, base
     - -3.6
     - +4.2
     - +7.8
     - +7.8
   * - partition, ECO
     - -3.6
     - +4.9
     - +7.8
     - +7.8
   * - partition, metal
     - +0.2
     - +3.9
     - +7.8
     - +7.8
   * - top, base
     - +7.3
     - +7.5
     - +4.4
     - +4.3
   * - top, ECO
     - +1.8
     - +2.2
     - +9.9
     - +9.9
   * - top, metal
     - +0.2
     - +0.6
     - +9.4
     - +9.4

The top agrees within 0.4 ps on setup and 0.1 ps on hold, and the
partition within 0.1 ps on hold. The partition's setup reads 3.7 to 8.5 ps
worse in the flow than at sign-off, outside the 2 ps asked of it. The worst
setup ends in the flow are the partition's output ports, where the router's
timer takes the reference register's early arrival with reconvergence credit
for an output delay against a reference pin, while sign-off takes the late
arrival, so the flow reads those ports 22 to 32 ps harsher
(``tools/README.rst``). The flow is pessimistic there, never optimistic.

Timing ECO and metal fix
------------------------

The timing ECO took one round at each level, as in runs r4 and r5: 138
instances of the partition (0.38% of 36,064, 133 SLVT cells) and 262 of the
top (0.69% of 38,066, 209 of them hold buffers, 18 SLVT cells), from
``eco/*/round1.txt``. No spare cell changed.

.. list-table::
   :header-rows: 1

   * - Metal fix
     - Partition
     - Top
   * - gates on spares
     - 109
     - 124
   * - spares used, by cell
     - INV 9, NAND2 10, NOR2 8, AND2 35, OR2 20, AOI21 10, OAI21 7, DFF 10
     - INV 16, NAND2 15, NOR2 5, AND2 27, OR2 39, AOI21 4, OAI21 4, AO22 4,
       XOR2 1, DFF 9
   * - spares left
     - INV 27, NAND2 26, NOR2 28, AND2 37, OR2 52, AOI21 8, OAI21 11,
       AO22 18, XOR2 18, DFF 26, and the 36 ties
     - INV 22, NAND2 23, NOR2 33, AND2 49, OR2 37, AOI21 15, OAI21 15,
       AO22 15, XOR2 18, DFF 29, and the 38 ties
   * - pins moved to new nets
     - 32
     - 42
   * - nets touched and routed again
     - 175 (109 new, 66 with changed pins)
     - 197 (124 new, 73 with changed pins)
   * - untouched nets whose wiring changed
     - 0 of 36,314
     - 0 of 41,974
   * - layers with changed shapes, by nets
     - M1 143, M2 166, M3 165, M4 147, M5 109, and the vias between them
     - M1 174, M2 194, M3 192, M4 181, M5 157, M6 128, M7 66, and the vias
       between them
   * - setup WNS at SS, flow, before and after (ps)
     - -0.2, +0.2
     - +1.8, +0.2
   * - hold WNS at FF, flow, before and after (ps)
     - +7.8, +7.8
     - +9.9, +9.4
   * - setup WNS at SS, sign-off, ECO and metal (ps)
     - +4.9, +3.9
     - +2.2, +0.6
   * - pins over the slew limit after the fix (flow)
     - 0
     - 0

No cell was added, removed, moved or resized at either level, which
sign-off's ``frozen`` check (``base_layers``) and ``check-metal-*`` both
confirm, and no untouched net's wiring changed. The fix's own routing
session left no violation of a touched net at either level.

Project checks
--------------

Every other step of ``make signoff`` passed: equivalence of every netlist
against its RTL (the metal netlists against the RTL with saturating counters)
and of each ECO netlist against its frozen netlist, the flat timing of the
three revisions, the scan chain traces and shifts, the four-state reset
check, the benches' port widths, the 58 mutants of the new logic, the
floorplan checks, the macro checks of both revisions, the metal checks and
the ECO and metal records.

The 58 mutants are those of ``check-new-mutants``: 12 of the candidate slots
and the drain hold, each built on its own, and the 46 of the saturating
counters, built once a level with every mutant behind a run-time choice. The
check fails when one survives, and it prints its count only to the console,
so the build keeps no log of it. ``check-saturation-mutants`` runs the same
46 alone in ``make ci``, which was not part of this run.

The flat timing reads:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - base, 1.000 GHz
     - +0.9 ps, inside a partition
     - +4.3 ps, in the top
   * - ECO, 1.050 GHz
     - +1.6 ps, inside a partition
     - +7.8 ps, inside a partition
   * - metal, 1.050 GHz
     - +0.2 ps, in the top
     - +7.8 ps, inside a partition

Hand-off
--------

``make handoff`` built all three revisions of both levels, each with its
spare-cell map. All three top abstract checks passed with the ``OVERLAP``
fragment, and with the kit's LEF alone each reported the full 501.12 x
300.24 um box over the stand-in, which is what an integrator without the
fragment gets. ``check-handoff-list`` passed. ``check-shift-views`` found
setup and hold arcs on every ``scan_in`` and a clock-to-output arc on every
``scan_out`` in all eighteen shift views (14 chains in the partition's, 71 in
the top's). ``check-handoff-timing`` re-timed all six delivered levels from
their delivered netlists, SPEF, SDC and Liberty in ``func`` and ``shift`` at
SS and FF, and agreed with sign-off within 0.001 ps. Both self-tests failed
as they must: the shift view written from the kit's libraries lost 2 of 14
chains, and the partition's slow SDC with the wrong reference register read
setup 1.342 ps against sign-off's 4.234 ps.

