Partition on its 48% outline (p4)
=================================

Run p3 passed sign-off in a 112 x 122 um partition, but its placed
utilization was 49.9% against the specification's 48%. The port, load and
repair buffers had filled a floorplan that was sized from the first synthesis.
The floorplan check allowed two points, so it passed. The outline is now a
goal of the limits (``die_area_um2`` at most 14,600 um2), and the check allows
one point.

Utilization is measured as in the specification's Floorplan section: the
standard cells, taps and banks over the core rows, on the placed database
after placement's repair and before the clock tree. Run p3 placed 6,553 um2
over a 109.8 x 119.6 um core::

   PASS utilization: 49.9%: 32702 standard cells, 2248 taps and 8 macros over a 109.8 x 119.6 um core

Fix
---

The core that holds 6,553 um2 at 48% is 13,652 um2. The ring around the core
is 1.08 um wide, so 114 x 124 um gives a 111.8 x 121.8 um core of 13,618 um2,
with the aspect of the planned 116 x 126 um. Pins keep their order and edges
and the banks their row, since the floorplan scripts derive both from the
die. Nothing else changed. The partition was laid out again from synthesis,
and its synthesized netlist was identical to that of p3.

::

   PASS outline: die 114.000 x 124.000 um, a rectangle
   PASS utilization: 48.3%: 32895 standard cells, 2284 taps and 8 macros over a 111.8 x 121.8 um core, target 48% within 1 points
   NOTE utilization after routing: 50.0%: 34901 standard cells, 2284 taps and 8 macros over a 111.8 x 121.8 um core, the target is held on the placed database

The whole sign-off of p4 passed (``SIGNOFF PASS ddu_partition-base: 28
passed``), with the outline goal among its goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - p3
     - p4
   * - Die (um)
     - 112 x 122
     - 114 x 124
   * - Die area (um2)
     - 13,664
     - 14,136 (goal at most 14,600)
   * - Utilization, placed
     - 49.9%
     - 48.3%
   * - Utilization, routed (sign-off)
     - 51.5%
     - 50.0%
   * - Setup WNS at SS (ps)
     - +4.4
     - +5.7
   * - Hold WNS at FF (ps)
     - +8.0
     - +5.8
   * - Clock latency, skew (ps)
     - 215, 39
     - 213, 50
   * - Wire length (um)
     - 250,706
     - 252,524
   * - Power (mW)
     - 56.8
     - 56.6
   * - IR drop
     - 0.69%
     - 0.68%

The routed figure is 1.7 points over the placed one because of the clock tree
and the hold cells. The top's outline grows with the partition, to
501.1 x 295.9 um (see :doc:`t4_top_classes`).
