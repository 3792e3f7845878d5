Release 1.3 run (r4)
====================

Run r4 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout,
with an empty build folder, followed by the hand-off in the same build. It
built both levels with their spare cells from the RTL to GDS, ran the
sign-off command whole on each level and revision, ran the project's own
checks, made the timing ECO of each level from its routed base and the metal
fix of each level from its routed ECO, and timed all three revisions flat.
``make signoff`` ran from 04:47 to 06:59, 2 hours 12 minutes, and ended::

   make signoff: failed: [signoff-top-metal] [check-macros-partition-metal check-macros-top-metal check-metal-partition check-metal-top] [metal-records]

The checkout was commit f4098c5 at the start. At 06:03 and 06:09 it was
fast-forwarded to 17cb0f4 and then to 0c3c0dc, which change
``flow/ddu_top/metal.tcl`` alone, the top's metal fix, before ``make
signoff`` reached that step; the first fix of the top had missed setup by
40 ps (below). Every other input is the same in all three commits, and
release 1.3 is commit 0c3c0dc. Three layout targets were made by ``make`` in
the same checkout and build while the sign-off runs went on, ahead of their
steps: the top's timing ECO (whose timing reports ``make signoff`` finished),
and the metal fix of each level. ``make signoff`` found them up to date. The
hand-off's targets were run in the same way, those of the base and ECO
revisions while the metal revision was signed off, and the metal revision's
and the hand-off's checks at the end.

Sign-off
--------

Five of the six runs gave SIGNOFF PASS. ``ddu_top-metal`` passed every
check but two, both at the partitions' edges::

   lvs      shorts: VDD to the inside of u_part0 to the inside of u_part1,
            VSS to the inside of u_part3
   routing  Metal_Spacing/M5 3 and Short/M5 1 against u_part2 (net10542,
            _07751_); VDD to the obstruction of u_part0 on M5 at 109.572
            79.992 um, of u_part1 at 233.772 128.682 um, VSS of u_part3 at
            476.580 122.766 um

The partition's metal fix routed some of its new nets on M5, the partition's
top layer, where the top lands its supply vias on the partition's M5 straps
and runs its own wires past the partition's edge. At all three short places
a new M5 wire of the partition lies under the top's supply shape
(``metal_masked21``, ``metal_masked25`` and ``metal_masked26``). The
partition alone passes, because the top's shapes are not in its layout. The
fix is to route the partition's new nets below M5. Lowering the top routing
layer of the whole session to M4 does not do it: tried afterwards on the
development build, it routed every net with M5 wiring anew and left 9,025
violations. The new nets need a layer limit of their own, and that run was
not made in this session. The top's metal revision is therefore not signed off, and
``signoff/pending`` lists both items. With ``--record`` the record check did
not apply, and the run wrote its figures to ``runs/signoff.csv``.

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ddu_top-metal (not signed off): 28 passed; failed: routing, lvs; not applicable: antenna, rebuilt, faults, record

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
     - +3.1
     - +7.5
     - +2.2
     - +1.5
   * - Hold WNS at SS (ps)
     - +13.5
     - +13.3
     - +13.7
     - +10.3
     - +18.3
     - +18.7
   * - Setup WNS at FF (ps)
     - +54.7
     - +54.7
     - +54.5
     - +284.8
     - +236.8
     - +236.8
   * - Hold WNS at FF (ps)
     - +7.8
     - +7.8
     - +7.8
     - +4.3
     - +9.9
     - +9.7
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
     - -0.1
     - +3.1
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
     - +1.0
     - +1.5
     - +9.7
     - +9.7

The top agrees within 0.5 ps on setup and 0.2 ps on hold, and
the partition within 0.1 ps on hold. The partition's setup reads 3.2 to 8.5 ps
worse in the flow than at sign-off, which is outside the 2 ps asked of it.
The worst setup ends in the flow are the partition's output ports, where the
router's timer takes the reference register's early arrival with
reconvergence credit for an output delay against a reference pin, while
sign-off takes the late arrival, so the flow reads those ports 22 to 32 ps
harsher (``tools/README.rst``). The flow is pessimistic there, never
optimistic, so no repair in it can meet the flow's figure and miss
sign-off's.

Timing ECO and metal fix
------------------------

The timing ECO took one round at each level: 138 instances of the partition
(0.38% of 36,064, 133 SLVT cells) and 262 of the top (0.69% of 38,066, 209 of
them hold buffers, 18 SLVT cells). No spare cell changed. The top's ECO kept
60 ps more setup on the response registers, for the metal fix.

.. list-table::
   :header-rows: 1

   * - Metal fix
     - Partition
     - Top
   * - gates on spares
     - 114
     - 124
   * - spares used, by cell
     - INV 15, NAND2 5, NOR2 8, AND2 39, OR2 23, AOI21 5, OAI21 5, AO22 4,
       DFF 10
     - INV 16, NAND2 15, NOR2 5, AND2 27, OR2 39, AOI21 4, OAI21 4, AO22 4,
       XOR2 1, DFF 9
   * - spares left
     - INV 21, NAND2 31, NOR2 28, AND2 33, OR2 49, AOI21 13, OAI21 13,
       AO22 14, XOR2 18, DFF 26, and the 36 ties
     - INV 22, NAND2 23, NOR2 33, AND2 49, OR2 37, AOI21 15, OAI21 15,
       AO22 15, XOR2 18, DFF 29, and the 38 ties
   * - pins moved to new nets
     - 32
     - 42
   * - nets touched and routed again
     - 180
     - 197
   * - untouched nets that the router moved
     - 51 of 36,314
     - 102 of 41,974
   * - layers with changed shapes
     - M1 to M5 and the vias between them (148 to 203 nets a layer)
     - M1 to M7 and the vias between them (119 to 234 nets a layer)
   * - setup WNS at SS, flow, before and after (ps)
     - -0.2, -0.1
     - +1.8, +1.0
   * - setup WNS at SS, sign-off, ECO and metal (ps)
     - +4.9, +3.1
     - +2.2, +1.5

No cell was added, removed, moved or resized at either level, which
sign-off's ``frozen`` check (``base_layers``) and ``check-metal-*`` both
confirm. The router also moved the wires of untouched nets to make way,
which ``check-metal-*`` reports as a failure (Development, below).

The first fix of the top, at f4098c5, read the core reset from its
register's output and put a gate 35 um away on it: the reset paths to the
ports lost 41 ps and the top missed setup by 40.1 ps in the flow. At
17cb0f4 it reads the reset from the strongest buffer of its tree (-12.5 ps,
now on the state register's output), and at 0c3c0dc the gates that read the
registers block weigh 200 in the assignment (+1.0 ps).

Project checks
--------------

Every other step of ``make signoff`` passed: equivalence of every netlist
against its RTL (the metal netlists against the RTL with saturating counters)
and of each ECO netlist against its frozen netlist, the flat timing of the
three revisions, the scan chain traces and shifts, the four-state reset
check, the benches' port widths, the 58 mutants of the new logic, the
floorplan checks, the macro checks of both revisions and the ECO records.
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
     - +1.0 ps, inside a partition
     - +7.8 ps, inside a partition

``check-metal-partition`` failed on the 51 untouched nets that the router
moved, which stopped its step before ``check-metal-top``, and
``metal-records`` failed for want of the top's list. Both were run by hand
after ``make signoff`` ended: ``check-metal-top`` failed on 102 moved nets
and ``metal-records`` wrote ``eco/*/metal.txt``.

The hand-off built all three revisions of both levels. Every top abstract
check passed with the ``OVERLAP`` fragment and reported the kit's LEF alone
as the full box. The hand-off's checks passed:
``check-handoff-list``, ``check-shift-views`` (every chain end of the twelve
shift views of each revision), and ``check-handoff-timing``, which re-timed
all six delivered levels from their delivered netlists, SPEF, SDC and
Liberty in ``func`` and ``shift`` at SS and FF within 0.001 ps of sign-off.
Both self-tests failed as they must: the shift view written from the kit's
libraries lost 2 of 14 chains, and the partition's slow SDC with the fast
corner's reference register read setup 1.342 ps against sign-off's 4.234 ps.

Development
-----------

The spare cells and the metal fix were developed on a copy of the build
before the release run. The findings that shaped the release:

* With one AND2 and one OR2 a group, the partition's fix took 39 of 42 AND
  gates, many of them 100 um from the read register in the northeast corner,
  and missed setup at 0.952 ns by 345 ps. Four AND2 and four OR2 a group put
  32 of them within the nearest eight groups.
* A saturation flag set from the adder's carry sat behind the counters'
  own 1.1 ns of logic (-102 ps). The release keeps bit 31 of the cycle before
  in a flop and finds the fall from registers alone, one cycle later, reading
  the fall itself as saturated in that cycle. Two spare flops a group keep
  such flops near the counters.
* A nearest-spare assignment left clusters of connected gates across the die.
  Annealing on a wire cost with weights on the paths that bind, a gate beside
  every register that the patch reads, buffer copies of wide nets split by
  place, and a charge for wire beyond what a cell can drive with a clean slew
  took the partition from -345 ps to +0.9 ps and the top from -1,101 ps to
  +7.3 ps in the flow's timing, with no slew or load fault.
* Forcing the top's response on its register's input cost the response path
  57 ps, which had 34 ps. The release holds the forced ones in a flag beside
  the response and ORs them in where the ring node reads it, across the
  crossing into ``ring_clk``, and the top's timing ECO keeps 60 ps more setup
  on the response registers.
* The top's spare groups first also filled the rows under and between the
  partitions. The release keeps them above the partitions, in the northwest
  area and the strip.
* The detailed router moved the wires of 120 untouched nets in the partition
  and 48 in the top to make way for the new nets. Routing the touched nets
  from the DEF with every other net's wiring fixed kept those wires, but
  the partition then missed setup by 62 ps and kept 3 routing violations, so
  the release routes in the session and ``check-metal-*`` reports the moved
  nets.
* Sign-off finds crossings in the netlist, so the forced-ones flag's crossing
  into ``ring_clk`` is listed by its spare flop's name.
* With the spare flops on the top's clock tree, an input lane's port
  registers came out 50.1 ps ahead of the mean clock arrival, over the 5%
  limit at 0.952 ns. The lanes' early clock is now held to 20 ps ahead on
  placement estimates instead of 30.
