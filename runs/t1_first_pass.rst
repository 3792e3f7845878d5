Top, first pass (t1)
====================

The top was synthesized with the partitions as black boxes (26,093 cells,
7,029 flip-flops, 153 clock gates) and laid out on the L outline against an
abstract of the partition built from the partition's floorplan and clock-tree
databases. The die is 487.3 x 287.3 um, with the link engine's quarter
(x >= 243.6 um, y >= 143.6 um) blocked for placement and for routing on M1 to
M7. The partitions stand 10.96 um apart along the south edge and the strip above
them is 17.5 um.

Placement met the 50 ps goal at -44.9 ps. The worst paths were a partition's
scan output to the west edge (420 um through eight buffers), the salt lookup
from TUSER sharing its mux select with the ring's read response, the counter
read path from partition 3 to the registers at the west edge (350 um), and the
returned credit feeding an adder after 200 um. The last three were fixed in the
RTL: the ring reads salts through its own mux, the counter read has a register
at the inner corner, and the returned credit is registered again beside the
ranker.

Global routing overflowed on 3 gcell edges at the corner of the notch and the
strip. The buses to partitions 2 and 3 stayed in the strip, so the planned M6
crossing over partition 2 was not needed. Detailed routing left no violations.

Hold repair inserted 14,132 buffers, 78% of them on the uk and im outputs. The
abstract's clock insertion delay spread from 220 to 353 ps and the top's tree
balanced to its late end. The routed partition's tree (227 to 242 ps) removes
most of that spread, and the top is laid out again on its views.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - placement
     - -44.9
     - -98.9
     - -3.7
   * - global route
     - -54.9
     - -124.6
     - -3.8
   * - detailed route
     - -15.2
     - -15.2
     - +5.0

Not run in t1: the sign-off command, IR drop with real power, and the GDS with
the partitions' layouts.
