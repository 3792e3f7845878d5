Runs
====

One row for each layout run that decided something. Setup figures are at SS
0.63 V 100 C with 5% OCV and 30 ps uncertainty against the 1.000 ns clock,
from the flow's own reports after extraction or estimation at that stage. Hold
is at FF. Area is standard-cell area without the macros. Rows whose stage is
a whole sign-off give the sign-off command's own figures, and their DRC
column its routing markers.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 9 8 10 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (edges)
     - DRC
     - Cells
     - Record
   * - p1
     - partition
     - placement
     - -6.3
     - -6.3
     - not timed
     - not routed
     - not routed
     - 28,518 synth.
     - :doc:`p1_first_pass`
   * - p1
     - partition
     - detailed route
     - -29.3
     - -5,024
     - -1.9
     - 1
     - 0
     - 33,639
     - :doc:`p1_first_pass`
   * - p2
     - partition
     - detailed route
     - -4.6
     - -33.8
     - -2.0
     - 0
     - 0
     - 34,569
     - :doc:`p2_port_paths`
   * - t1
     - top
     - placement
     - -44.9
     - -98.9
     - -3.7
     - not routed
     - not routed
     - 32,835
     - :doc:`t1_first_pass`
   * - t1
     - top
     - detailed route
     - -15.2
     - -15.2
     - +5.0
     - 3
     - 0
     - 48,343
     - :doc:`t1_first_pass`
   * - e1
     - partition
     - ECO at 0.952 ns
     - -0.0
     - -0.0
     - -1.4
     - 0
     - 0
     - 229 changed
     - :doc:`e1_eco_dry_run`
   * - e1
     - top
     - ECO at 0.952 ns
     - +6.0
     - 0
     - +3.3
     - 0
     - 38
     - 53 changed
     - :doc:`e1_eco_dry_run`
   * - p3
     - partition
     - detailed route
     - +0.1
     - 0
     - +8.2
     - 0
     - 0
     - 34,397
     - :doc:`p3_north_inputs`
   * - e2
     - partition
     - ECO at 0.952 ns
     - +4.8
     - 0
     - +8.2
     - 0
     - 0
     - 146 changed
     - :doc:`e2_eco_1050`
   * - e2
     - top
     - ECO at 0.952 ns
     - +3.8
     - 0
     - +3.5
     - 0
     - 319 in sign-off, all on base wires
     - 128 changed
     - :doc:`e2_eco_1050`
   * - t3
     - top
     - whole sign-off
     - +39.0
     - 0
     - +2.2
     - 0
     - 269
     - 37,342
     - :doc:`t3_whole_signoff`
   * - p4
     - partition
     - whole sign-off
     - +5.7
     - 0
     - +5.8
     - 0
     - 0
     - 34,901
     - :doc:`p4_outline`
   * - t4
     - top
     - whole sign-off
     - +20.7
     - 0
     - +2.4
     - 0
     - 3,984 in sign-off, pin metal as cover
     - 37,193
     - :doc:`t4_top_classes`
   * - t6
     - top
     - whole sign-off
     - +49.5
     - 0
     - +2.2
     - 0
     - 104 in sign-off, at pin window edges
     - 36,473
     - :doc:`t4_top_classes`
   * - t7
     - top
     - whole sign-off
     - +26.1
     - 0
     - +1.7
     - 0
     - 0
     - 37,096
     - :doc:`t4_top_classes`
   * - e3
     - partition
     - ECO at 0.952 ns, sign-off
     - +5.7
     - 0
     - +5.8
     - 0
     - 0
     - 44 changed
     - :doc:`e3_eco_1050`
   * - e3
     - top
     - ECO at 0.952 ns, sign-off
     - +6.4
     - 0
     - +1.6
     - 0
     - 0
     - 147 changed
     - :doc:`e3_eco_1050`
   * - r1
     - partition
     - release, whole sign-off, both revisions
     - +5.7
     - 0
     - +5.8
     - 0
     - 0
     - 34,901
     - :doc:`r1_release`
   * - r1
     - top
     - release, whole sign-off, both revisions
     - +26.1 (+6.4 at 0.952 ns)
     - 0
     - +1.7 (+1.6)
     - 0
     - 0
     - 37,096
     - :doc:`r1_release`
   * - p5
     - partition
     - whole sign-off, release 1.1
     - +7.5
     - 0
     - +9.2
     - 0
     - 0
     - 35,824
     - :doc:`p5_release_1_1`
   * - t8
     - top
     - whole sign-off, release 1.1
     - +12.3
     - 0
     - +2.0
     - 0
     - 0
     - 37,636
     - :doc:`p5_release_1_1`
   * - e4
     - partition
     - ECO at 0.952 ns, sign-off, release 1.1
     - +8.0
     - 0
     - +8.9
     - 0
     - 0
     - 141 changed
     - :doc:`p5_release_1_1`
   * - e4
     - top
     - ECO at 0.952 ns, sign-off, release 1.1
     - +11.6
     - 0
     - +1.9
     - 0
     - 0
     - 124 changed
     - :doc:`p5_release_1_1`
   * - r2
     - partition
     - release 1.1, whole sign-off, both revisions
     - +7.5 (+8.0 at 0.952 ns)
     - 0
     - +9.2 (+8.9)
     - 0
     - 0
     - 35,824
     - :doc:`r2_release`
   * - r2
     - top
     - release 1.1, whole sign-off, both revisions
     - +12.3 (+11.6 at 0.952 ns)
     - 0
     - +2.0 (+1.9)
     - 0
     - 0
     - 37,636
     - :doc:`r2_release`
   * - d1
     - partition
     - release 1.2 constraints, whole sign-off, both revisions
     - +3.6 (+6.2 at 0.952 ns)
     - 0
     - +3.4 (+5.1)
     - 0
     - 0
     - 35,788
     - :doc:`d2_release_1_2`
   * - d1
     - top
     - release 1.2 constraints, whole sign-off, both revisions
     - +19.4 (+10.9 at 0.952 ns)
     - 0
     - +0.5 (+0.5)
     - 0
     - 0
     - 37,763
     - :doc:`d2_release_1_2`
   * - d2
     - top
     - hold repaired to 10 ps, whole sign-off, both revisions
     - +13.0 (+7.4 at 0.952 ns)
     - 0
     - +3.5 (+3.5)
     - 0
     - 0
     - 38,154
     - :doc:`d2_release_1_2`
   * - r3
     - partition
     - release 1.2, whole sign-off, both revisions
     - +3.6 (+6.2 at 0.952 ns)
     - 0
     - +3.4 (+5.1)
     - 0
     - 0
     - 35,788
     - :doc:`r3_release`
   * - r3
     - top
     - release 1.2, whole sign-off, both revisions
     - +13.0 (+7.4 at 0.952 ns)
     - 0
     - +3.5 (+3.5)
     - 0
     - 0
     - 38,154
     - :doc:`r3_release`
   * - r4
     - partition
     - release 1.3, whole sign-off, three revisions
     - +4.2 (+4.9 ECO, +3.1 metal, at 0.952 ns)
     - 0
     - +7.8 (+7.8, +7.8)
     - 0
     - 0
     - 36,056
     - :doc:`r4_release`
   * - r4
     - top
     - release 1.3, whole sign-off, three revisions; metal fails LVS and
       routing
     - +7.5 (+2.2 ECO, +1.5 metal, at 0.952 ns)
     - 0
     - +4.3 (+9.9, +9.7)
     - 0
     - 0 (4 markers in the metal revision)
     - 38,054 (38,263 ECO)
     - :doc:`r4_release`
   * - r5
     - partition
     - release 1.3, whole sign-off, three revisions
     - +4.2 (+4.9 ECO, +3.9 metal, at 0.952 ns)
     - 0
     - +7.8 (+7.8, +7.8)
     - 0
     - 0
     - 36,056
     - :doc:`r5_release`
   * - r5
     - top
     - release 1.3, whole sign-off, three revisions; metal fails routing on
       the partition's metal abstract
     - +7.5 (+2.2 ECO, +0.6 metal, at 0.952 ns)
     - 0
     - +4.3 (+9.9, +9.4)
     - 0
     - 0 (5 shorts to the partition's abstract in the metal revision)
     - 38,054 (38,263 ECO)
     - :doc:`r5_release`
   * - r6
     - partition
     - release 1.3, whole sign-off, three revisions
     - +4.2 (+4.9 ECO, +3.9 metal, at 0.952 ns)
     - 0
     - +7.8 (+7.8, +7.8)
     - 0
     - 0
     - 36,056
     - :doc:`r6_release`
   * - r6
     - top
     - release 1.3, whole sign-off, three revisions
     - +7.5 (+2.2 ECO, +0.6 metal, at 0.952 ns)
     - 0
     - +4.3 (+9.9, +9.4)
     - 0
     - 0
     - 38,054 (38,263 ECO)
     - :doc:`r6_release`
   * - c1
     - both
     - project checks on bad inputs and on run r6's build, no layout
     - +0.9 (flat, base)
     - 0
     - +4.3 (flat, base)
     - not routed
     - not checked
     - not counted
     - :doc:`c1_check_failures`
   * - f1
     - partition
     - speed grade at 0.869 ns, release 1.3's flow, detailed route
     - -11.1
     - -1,464
     - +2.0
     - not read
     - not read
     - not counted
     - :doc:`f1_speed_grade`
   * - f1
     - top
     - speed grade at 0.869 ns, release 1.3's flow, detailed route
     - -22.0
     - -162
     - +4.8
     - not read
     - not read
     - 38,044
     - :doc:`f1_speed_grade`
   * - f1
     - partition
     - speed grade, SLVT and bank clock buffers, whole sign-off
     - +4.9
     - 0
     - +6.3
     - 0
     - 0
     - 36,206
     - :doc:`f1_speed_grade`
   * - f1
     - top
     - speed grade, SLVT and bank clock buffers, detailed route
     - +28.4
     - 0
     - +5.4
     - not read
     - 0
     - 36,620
     - :doc:`f1_speed_grade`
   * - f1
     - top
     - speed grade, SLVT and bank clock buffers, whole sign-off
     - +28.5
     - 0
     - +5.4
     - 0
     - 0
     - 36,620
     - :doc:`f1_speed_grade`
   * - r7
     - partition
     - release 1.4, whole sign-off, four revisions
     - +2.7 (+2.1 ECO, +2.7 metal, at 0.952 ns; +5.5 fast, at 0.869 ns)
     - 0
     - +8.1 (+8.1, +5.1, +7.2)
     - 0
     - 0
     - 36,028 (36,029 fast)
     - :doc:`r7_release`
   * - r7
     - top
     - release 1.4, whole sign-off, four revisions; metal failed electrical
     - +25.5 (+7.8 ECO, +6.2 metal, at 0.952 ns; +22.8 fast, at 0.869 ns)
     - 0
     - +5.0 (+10.0, +5.6, +5.2)
     - 0
     - 0 (10 pins over the slew limit in the metal revision)
     - 37,630 (37,883 ECO, 36,910 fast)
     - :doc:`r7_release`

   * - s1
     - partition
     - scan flops as spares, base, ECO and metal fix in the flow
     - -2.1 (-2.1 ECO, -1.8 metal, at 0.952 ns)
     - not read
     - +8.1 (+8.1, +5.0)
     - 0
     - 0
     - 36,028
     - :doc:`s1_spare_scan`
   * - s1
     - top
     - scan flops as spares, base, ECO and metal fix in the flow
     - +23.7 (+7.8 ECO, +6.2 metal, at 0.952 ns)
     - not read
     - +5.2 (+10.1, +5.5)
     - 0
     - 0 (10 pins over the slew limit in the metal revision)
     - 37,634 (37,887 ECO)
     - :doc:`s1_spare_scan`
   * - m9
     - top
     - metal revision of run r6 against its ECO revision, per stage, no layout
     - +0.6 (ECO +2.2), at 0.952 ns
     - 0
     - not read
     - not routed
     - not checked
     - not counted
     - :doc:`m9_metal_paths`
   * - s2
     - top
     - six AND2x2 and OR2x2 and three INVx1 a spare group, base, ECO and metal fix in the flow
     - +40.8 (+7.0 ECO, +7.0 metal, at 0.952 ns)
     - not read
     - +4.5 (+10.1, +4.6)
     - not read
     - 0 (6 pins over the slew limit in the metal revision)
     - not counted
     - :doc:`s2_top_spares`
   * - s3
     - top
     - s2's layout, the metal fix with the flag's root buffer and an existing-net reach of 40 um
     - +7.0 metal, at 0.952 ns
     - not read
     - +5.4
     - not read
     - 0 (no pin over the slew limit)
     - not counted
     - :doc:`s2_top_spares`
   * - r8
     - partition
     - release 1.4, whole sign-off, four revisions
     - +2.7 (+2.1 ECO, +2.7 metal, at 0.952 ns; +5.5 fast, at 0.869 ns)
     - 0
     - +8.1 (+8.1, +5.1, +7.2)
     - 0
     - 0
     - 36,028 (36,029 fast)
     - :doc:`r8_release`
   * - r8
     - top
     - release 1.4, whole sign-off, four revisions
     - +41.4 (+8.7 ECO, +7.4 metal, at 0.952 ns; +10.3 fast, at 0.869 ns)
     - 0
     - +4.4 (+9.6, +5.4, +5.1)
     - 0
     - 0
     - 37,266 (37,542 ECO, 36,967 fast)
     - :doc:`r8_release`
   * - d9b
     - top
     - ECO and metal fix on a copy of run r9's build
     - +5.9 ECO, +3.8 metal, at 0.952 ns (flow)
     - 0
     - +10.0, +8.0
     - 0
     - 0 (no pin over the slew limit in the third attempt; two in the second)
     - not counted
     - :doc:`d9b_top_metal`
   * - r9
     - partition
     - release 1.5, whole sign-off, four revisions
     - +2.7 (+2.1 ECO, +2.7 metal, at 0.952 ns; +5.5 fast, at 0.869 ns)
     - 0
     - +8.1 (+8.1, +5.1, +7.2)
     - 0
     - 0
     - 36,028 (36,029 fast)
     - :doc:`r9_release`
   * - r9
     - top
     - release 1.5, whole sign-off, four revisions
     - +49.0 (+6.6 ECO, +4.5 metal, at 0.952 ns; +25.6 fast, at 0.869 ns)
     - 0
     - +5.2 (+10.0, +8.0, +5.1)
     - 0
     - 0
     - 39,293 (39,671 ECO, 39,451 fast)
     - :doc:`r9_release`
   * - d10
     - top
     - routed and signed off, commit 7eed859 (shard queues, first form)
     - +33.3 (flow)
     - 0
     - +5.1
     - 0
     - 0
     - 56,395 synthesized; sign-off's size check failed (56,380 against 51,000)
     - :doc:`d10_top_queues`
   * - d10
     - top
     - routed, sign-off up to its mutants, commit 827c913; ECO and metal fix
     - +25.7 (flow); +6.6 ECO, +6.5 metal, at 0.952 ns (flow)
     - 0
     - +5.1 (+9.9, +9.8)
     - 0
     - 0
     - 50,291 synthesized
     - :doc:`d10_top_queues`
   * - r12
     - partition
     - release 1.6, whole sign-off, four revisions
     - +2.7 (+2.1 ECO, +2.7 metal, at 0.952 ns; +5.5 fast, at 0.869 ns)
     - 0
     - +8.1 (+8.1, +5.1, +7.2)
     - 0
     - 0
     - 36,028 (36,029 fast)
     - :doc:`r12_release`
   * - r12
     - top
     - release 1.6, whole sign-off, four revisions
     - +26.2 (+7.1 ECO, +6.5 metal, at 0.952 ns; +13.2 fast, at 0.869 ns)
     - 0
     - +5.1 (+9.6, +9.9, +5.1)
     - 0
     - 0
     - 61,476 (62,064 ECO and metal, 62,494 fast)
     - :doc:`r12_release`

Run t1 used an abstract of the partition made from its floorplan and clock
tree databases, so its figures are estimates for the top alone.
