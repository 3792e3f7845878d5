Delaware-DDU integration notes
==============================

Delaware-DDU is delivered as one hard block, ``ddu_top``, which contains four
instances of the hardened partition ``ddu_partition``. It is an L-shaped
block in ASAP7 that sits between the sparse-feature loader and the gather
engines of the four HBM3E stacks, and its northeast quarter is left to the
chip-to-chip link engine. The block runs on the core clock ``clk`` at
1.000 GHz in the base revision and 1.050 GHz in the ECO revision, and on the
register ring's ``ring_clk`` at 200 MHz. The ports, beat formats, register
map and reset behaviour are given in the Delaware-DDU interface
specification, and the floorplan and clocking in the Delaware-DDU design
specification. These notes collect what the chip needs to place, connect,
time and test the block.

Views
-----

Every view is built by ``make`` from the checkout. Files go under
``build/`` and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - View
     - Level
     - Target
     - File
   * - GDS
     - top
     - ``gds-top``
     - ``build/ddu_top/final.gds``, with the partitions' layouts merged
   * - netlist
     - top
     - ``route-top``
     - ``build/ddu_top/route.v``
   * - SPEF
     - top
     - ``route-top``
     - ``build/ddu_top/route.spef``
   * - SDC
     - top
     - none
     - ``constraints/ddu_top.sdc``
   * - GDS
     - partition
     - ``gds-partition``
     - ``build/ddu_partition/final.gds``
   * - netlist
     - partition
     - ``gds-partition``
     - ``build/ddu_partition/final.v``
   * - LEF
     - partition
     - ``views-partition``
     - ``build/ddu_partition/views/ddu_partition.lef``
   * - Liberty
     - partition
     - ``views-partition``
     - ``build/ddu_partition/views/ddu_partition_slow.lib``, ``_fast.lib``
       and ``_typical.lib``
   * - SPEF
     - partition
     - ``views-partition``
     - ``build/ddu_partition/views/ddu_partition_slow.spef``, ``_fast.spef``
       and ``_typical.spef``
   * - SDC
     - partition
     - none
     - ``constraints/ddu_partition.sdc``

The slow corner is SS at 0.63 V and 100 C, the fast corner FF, and the
typical corner TT. The partition's Liberty views are written one corner a
session from its routed database and its constraints, with the parasitics
extracted at that corner.

Both constraint files select their mode from the environment variable
``SIGNOFF_MODE`` (``func``, ``shift``, or ``flow`` for the layout flow) and
take the ``clk`` period in picoseconds from ``CLOCK_PERIOD`` (1000 in the
base revision, 952 in the ECO revision). Their port budgets are measured from
the mean arrival of the clock at the block's registers, which they take from
the sign-off installation's SDC helper (``at_mean_arrival``). A chip flow that
reads them needs that helper, or the same budgets written against its own
clock arrival.

The kit's 64 x 64 and 32 x 46 register files have no layout, so their cells
are empty in both GDS files, and the chip must merge the memories' own
layouts in their place.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Pin
     - Clock or kind
     - Requirement at the boundary
   * - ``clk``
     - core clock
     - 1.000 ns, 0.952 ns in the ECO revision, 10 ns in ``shift``
   * - ``ring_clk``
     - register ring clock
     - 5.0 ns, asynchronous to ``clk``, 10 ns in ``shift``
   * - ``rst_n``
     - core reset, active low
     - asynchronous assertion, held low for at least 16 ``clk`` cycles
       (16.0 ns, 15.2 ns in the ECO revision)
   * - ``ring_rst_n``
     - ring reset, active low
     - asynchronous assertion, held low for at least 6 ``ring_clk`` periods
       (30 ns)

The two resets are independent, and either can be asserted at any time. Each
is released through a two-stage synchronizer in its own clock. After
``rst_n`` rises, ``s_axis_tready`` is first high after the fourth ``clk``
edge, or the fifth when the synchronizer resolves late. After ``ring_rst_n``
rises, ``ring_in_ready`` is first high after the third ``ring_clk`` edge, or
the fourth. The minimum lengths cover every pipeline stage and every
handshake between the two clocks that the reset must clear, and their
derivation is in the interface specification.

Each reset pin has a maximum delay of one period of its own clock to its
synchronizers, and no hold check. The raw reset also gates the handshake
outputs of its domain (``s_axis_tready``, ``ukK_valid`` and ``imK_valid``
for ``rst_n``, ``ring_in_ready`` and ``ring_out_valid`` for ``ring_rst_n``),
with a maximum delay of one period of the port's clock that includes the
port's output delay.

The top's clock tree is rooted in the strip above partition 1 and reaches
each partition's clock pin at the middle of its north edge. The partition's
own insertion delay is 226.5 to 241.9 ps at the slow corner (run p1). The
insertion delay of the whole block, from the ``clk`` pin, is given by the
top's Liberty view once that view exists.

Outline and the link engine's quarter
-------------------------------------

The block's outline is an L. Its bounding box is set from the partition's
size by the rules of the design specification, and the northeast quarter of
the box belongs to the link engine.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Run t1 (110 x 120 um partition)
     - With the p1 partition (112 x 122 um)
   * - bounding box
     - 487.3 x 287.3 um
     - 494.2 x 291.6 um
   * - link engine's quarter
     - x >= 243.6 um, y >= 143.6 um
     - x >= 247.1 um, y >= 145.8 um

The second column applies the floorplan's rules to the routed partition of
run p1 and is the outline that the next top run builds. Inside the quarter
the block has no rows, cells, signal wires, supply straps or pins, and it
carries a hard placement blockage and routing obstructions on M1 to M7. The
row just below the quarter is also cut short at the quarter's west edge,
because its upper rail would reach into it. ``check-floorplan-top`` checks
all of this on the placed or routed DEF. The block uses no layer above M7.

Pins
----

Pins are on the west and south edges only, and none is on an edge of the
quarter. The order below is set by the floorplan scripts, and the routed DEF
gives each pin's place.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Layer
     - Order
   * - west
     - M4
     - From 2 um above the partitions' north edges northwards: ``clk``,
       ``rst_n``; then
       ``scan_en``, ``test_mode`` and ``scan_in[i]``, ``scan_out[i]``
       interleaved from i = 0; then ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``s_axis_tuser`` and ``s_axis_tdata`` from bit 0;
       then ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_ready``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_ready`` and ``ring_out_data``
   * - south
     - M5
     - Stack 0 westmost. Each stack's ``ukK`` and ``imK`` pins lie under its
       own partition, each on the M5 track nearest the partition pin that
       drives or takes it.

The west edge holds 769 pins, evenly spaced at a whole number of M4 tracks
(0.192 um), with a gap of about 2 um between the four groups. The south edge holds 380
pins for each stack (256 + 120 + 4), 1,520 in all. The ``clk`` pin faces the
strip, where the clock tree's root stands.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M7 straps of the top's grid, 0.544 um wide at a 10.8 um pitch, which cover
the whole L except the link engine's quarter. The chip grid lands on these
straps. Below them the top has M6 straps at a 5.4 um pitch over the whole L,
M5 straps and M1 and M2 rails in its own area, and the M6 straps join the
partitions' M5 strap pins (4.32 um pitch).

Static IR drop is limited to 3% per rail, measured from the block's supply
pins, so the chip grid's own drop down to them is outside the block's
budget. The 3% is shared as 1%
inside a partition and 2% in the top, because the drops of the two levels
add. The routed partition drops 0.81% on VDD and 0.83% on VSS at the typical
corner (run p1). The top's drop has not been analysed yet.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - mission and capture, with every clock at its own frequency
   * - ``shift``
     - 1
     - 1
     - scan shift, with every clock at 100 MHz and every port at 4.0 ns

``test_mode`` bypasses the reset synchronizers, so in ``shift`` the reset
pins reach the registers directly and every flip-flop but the synchronizer
stages is a scan flop. ``scan_en`` is also the test enable of every clock
gate. Both are static between shift and capture, and the top's layout gives
their paths two ``clk`` cycles, so the tester must change them at least two
cycles before the next capture or shift edge.

The block has 71 chains of at most 600 flip-flops. Chain 14k + j is chain j
of partition k (k = 0 to 3, j = 0 to 13), 577 flip-flops each. Chains 56 to
69 hold the top's ``clk`` flip-flops and chain 70 the ring node's
``ring_clk`` flip-flops, so ``scan_in[70]`` and ``scan_out[70]`` are timed
against ``ring_clk``. The top's own chains start and end beside their pins
on the west edge, and the partitions' chains run from the west edge to each
partition's north edge and back. ``check-scan-partition`` and ``check-scan-top`` trace every chain in
the netlists and shift a pattern through each in simulation.

Port timing
-----------

The chip's side of each port is given as an external delay against the
port's clock, measured from the mean clock arrival at the block's registers.
Minimum delays are zero. The constraints assume a BUFx4 driver on every input
and a 5 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - ``clk``
     - 380 ps
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 475 ps
   * - ``ukK_ready``, ``imK_ready``
     - ``clk``
     - 380 ps
     -
   * - ``ukK_valid``, ``ukK_data``, ``imK_valid``, ``imK_data``
     - ``clk``
     -
     - 475 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ``ring_clk``
     - 2.5 ns
     -
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 2.5 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - ``clk``, chain 70 ``ring_clk``
     - 380 ps
     - 475 ps
   * - every port in ``shift``
     - its clock at 10 ns
     - 4.0 ns
     - 4.0 ns

The loader's budget assumes the loader stands beside the west edge, and the
output budget assumes the gather engines lie across the die.

What the chip provides
----------------------

* The ring node number is 2 (``RING_NODE`` in the design's package). The
  chip's ring map must give node 2 to this block and to no other node.
* After every core reset the salts read zero. Software must write the salts
  of the tables in use through the ring before the first beat of traffic. A
  write whose response has come back before a batch's first beat is accepted
  applies to that batch.
* ``clk`` and ``ring_clk`` at the west edge, with the resets at their
  minimum lengths as above.
* ``scan_en`` and ``test_mode`` held low in mission mode.
* The link engine's quarter is the chip's to fill, on every layer.

Estimates
---------

The following figures are estimates and will move with the sign-off runs.

* Macro timing. The kit gives the 64 x 64 and 32 x 46 register files
  typical-corner views only, so every path through a macro is timed on those
  views with a 10% derate at every corner. The partition's Liberty views
  inherit this.
* IR drop. The cells' power in the partition's analysis rests on an assumed
  input activity of 20%, not on a simulated workload, with 1.0 mW for each
  32 x 46 macro and 1.5 mW for each 64 x 64 macro.
* Top layout. Run t1 was laid out against an abstract of the 110 x 120 um
  partition built from its floorplan and clock-tree databases, so its
  outline, timing and cell counts are estimates for the top alone. Its
  14,132 hold buffers follow from the abstract's clock spread.

Open items
----------

Every check that sign-off finds open is listed in ``signoff/pending``, one
row each, which the sign-off runs of both levels fill. The items known now
are these.

* The top has no LEF or Liberty view of its own yet, and ``make`` has no
  target that writes them.
* The partition has not been routed again since run p1, whose routed setup
  slack was -29.3 ps on its port paths before the output registers were
  changed to meet the budget.
* The top has not been laid out against the routed 112 x 122 um partition.
* The top's static IR drop has not been analysed.
* Neither level has been through the full sign-off run, and the equivalence
  of the routed netlists has not been run.
* The ECO revision at 1.050 GHz has not been started.
