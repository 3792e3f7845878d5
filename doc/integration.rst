Delaware-DDU integration notes
==============================

Delaware-DDU is delivered as one hard block, ``ddu_top``, which contains four
instances of the hardened partition ``ddu_partition``. It is an L-shaped
block in ASAP7 that sits between the sparse-feature loader and the gather
engines of the four HBM3E stacks, and its northeast quarter is left to the
chip-to-chip link engine. The block runs on the core clock ``clk`` at
1.000 GHz in the base revision, 1.050 GHz in the ECO and metal revisions and
1.150 GHz in the speed grade, and on the register ring's ``ring_clk`` at
200 MHz. The ports, beat formats, register
map and reset behaviour are given in the Delaware-DDU interface
specification, and the floorplan and clocking in the Delaware-DDU design
specification. These notes collect what the chip needs to place, connect,
time and test the block.

Views
-----

Every view is built by ``make handoff`` from the results and sign-off runs
in ``build/`` as they stand, for the three revisions (``base``, ``eco`` and
``metal``) and the speed grade (``fast``), at both levels, into
``build/handoff/<revision>/<level>/``. The views are not committed. The eight
targets below can also be run alone. Each clears its
folder and writes it again, and never starts the layout flow, the ECO rounds
or a sign-off run. When a result or a sign-off run is missing, the target
stops and names the ``make`` target that builds it. Logs and intermediate
files are kept in ``build/handoff/work/``, which is not part of the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Target
     - Folder
     - Results built by
   * - ``handoff-partition-base``
     - ``build/handoff/base/ddu_partition``
     - ``make gds-partition views-partition``
   * - ``handoff-partition-eco``
     - ``build/handoff/eco/ddu_partition``
     - ``make eco-partition``
   * - ``handoff-top-base``
     - ``build/handoff/base/ddu_top``
     - ``make gds-top``
   * - ``handoff-top-eco``
     - ``build/handoff/eco/ddu_top``
     - ``make eco-top``
   * - ``handoff-partition-metal``
     - ``build/handoff/metal/ddu_partition``
     - ``make metal-partition``
   * - ``handoff-top-metal``
     - ``build/handoff/metal/ddu_top``
     - ``make metal-top``
   * - ``handoff-partition-fast``
     - ``build/handoff/fast/ddu_partition``
     - ``make gds-partition-fast``
   * - ``handoff-top-fast``
     - ``build/handoff/fast/ddu_top``
     - ``make gds-top-fast``

Each folder holds exactly the following files, named after its level. A name
that begins with an underscore follows the level's name, as in
``ddu_partition_fast.lib``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Partition
     - Top
   * - database
     - ``ddu_partition.odb``
     - ``ddu_top.odb``
   * - DEF
     - ``ddu_partition.def``
     - ``ddu_top.def``
   * - GDS
     - ``ddu_partition.gds``
     - ``ddu_top.gds``, with the four partitions' layouts of the same
       revision merged
   * - LEF abstract
     - ``ddu_partition.lef``
     - ``ddu_top.lef``, an L, and ``ddu_top_overlap.lef``, the one layer
       that the technology LEF lacks for it
   * - Liberty, ``func``
     - ``ddu_partition_slow.lib``, ``_fast.lib`` and ``_typical.lib``
     - ``ddu_top_slow.lib``, ``_fast.lib`` and ``_typical.lib``
   * - Liberty, ``shift``
     - ``ddu_partition_shift_slow.lib``, ``_shift_fast.lib`` and
       ``_shift_typical.lib``
     - ``ddu_top_shift_slow.lib``, ``_shift_fast.lib`` and
       ``_shift_typical.lib``
   * - netlist
     - ``ddu_partition.v``
     - ``ddu_top.v``
   * - SPEF
     - ``ddu_partition_slow.spef``, ``_fast.spef`` and ``_typical.spef``
     - ``ddu_top_slow.spef``, ``_fast.spef`` and ``_typical.spef``
   * - SDC
     - ``ddu_partition_func_slow.sdc``, ``_func_fast.sdc``,
       ``_func_typical.sdc``, ``_shift_slow.sdc``, ``_shift_fast.sdc`` and
       ``_shift_typical.sdc``
     - ``ddu_top_func_slow.sdc``, ``_func_fast.sdc``, ``_func_typical.sdc``,
       ``_shift_slow.sdc``, ``_shift_fast.sdc`` and ``_shift_typical.sdc``
   * - pin order
     - ``ddu_partition_pins.csv``
     - ``ddu_top_pins.csv``
   * - spare cells, with name, cell, group, place, tied pins and whether the
       metal fix took it
     - ``ddu_partition_spares.csv``
     - ``ddu_top_spares.csv``
   * - scan chains, each with its flip-flops in shift order, its inversions
       and its clock
     - ``ddu_partition_chains.txt``
     - ``ddu_top_chains.txt``
   * - checksums
     - ``SHA256SUMS``
     - ``SHA256SUMS``
   * - ECO records, ECO revision only
     - ``eco/round1.txt`` and ``eco/summary.txt``
     - ``eco/round1.txt`` and ``eco/summary.txt``

``make handoff`` ends with the checks below. Each of them runs, and the
target fails if any of them failed. ``check-handoff-list`` compares this
table with every folder and fails on a file that is missing or not listed.
The ECO records hold one file for each round, and each level took one round.
The check also fails when the rounds in the table differ from those of the
committed records.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Fails when
   * - ``check-handoff-list``
     - a file of a folder is missing or not listed above
   * - ``check-shift-views``
     - a ``scan_in`` pin of a ``shift`` Liberty view lacks a setup or a hold
       arc, a ``scan_out`` pin lacks a clock-to-output arc, or a scan pin of
       the ``func`` view of the same corner is missing
   * - ``check-handoff-timing``
     - the worst setup or hold of a level, timed again from its folder in
       either mode at the slow or the fast corner, differs from its sign-off
       run's report by more than 1 ps
   * - ``check-shift-views-selftest``, ``check-handoff-timing-selftest``
     - the check above passes a bad view or a wrong reference register
   * - ``check-top-abstract``
     - run by the top's targets, see below

The slow corner is SS at 0.63 V and 100 C, the fast corner FF, and the
typical corner TT. The SPEF views are the parasitics of the level's sign-off
run of the same revision (``SS.spef``, ``FF.spef`` and ``TT.spef``), which
are what its sign-off timing read. The Liberty views are written for both
modes that the chip times, ``func`` and ``shift``, one corner and one mode a
session, from the routed database of the revision, on the delivered SPEF
and the delivered SDC of the corner without its driving cells. The names of
the ``func`` files carry no mode. The top's views time the partitions by the
partition's Liberty views of the same revision and mode. The partition's
``func`` views are those that the layout flow wrote for the top and that the
top's sign-off read, and its ``shift`` views are written by the hand-off.

Every hand-off session reads the kit's sequential libraries as sign-off
does, in copies without the ``when`` condition on the clock gates' arc from
``CLK`` to ``GCLK``. With ``scan_en`` held at 1, OpenROAD passes no clock
through a gate whose Liberty keeps that condition. Timed so, chains 2 and 3
of the partition have no ``scan_in`` or ``scan_out`` path in ``shift``, and
a ``shift`` view written so lacks their arcs, while with the copies all 14
chains are timed and the figures equal those of sign-off (5739.461 ps of setup and
11.662 ps of hold in the base revision at SS). The place-and-route program
of the layout flow passes the clock through the gates with either library.
A chip that times the block in ``shift`` on OpenROAD or OpenSTA must
therefore read the same copies of the sequential libraries, or it loses
those chains and the registers behind every clock gate.

The top's own sign-off times the partitions by their ``func`` views in both
modes, so the partitions' chain ends in ``shift`` are timed by the flat
timing check, which links the top with the four partitions' netlists and
parasitics. In run r3 its worst ``shift`` setup across the boundary was
5023.9 ps into a partition (``scan_in[55]``) and 5051.2 ps out of one
(``scan_out[55]``) at the slow corner of the base revision, and 5019.9 ps
and 5074.9 ps in the ECO revision. Its worst ``shift`` hold between the top
and a partition was 8.3 ps at the fast corner in the base revision and
8.7 ps in the ECO revision.
The timing models leave out path exceptions with ``-through`` or ``-to``,
which the top's constraints hold in both modes and the partition's in
``func``, so such a model can be tighter than the block's own constraints.

The partition's LEF is the abstract that the top is routed against. Its M5
cover is cut back at each edge pin to the routed metal, and the metal that
touches a pin belongs to that pin (runs t4 to t6).

The top's LEF gives the bounding box as its ``SIZE`` and the L as a polygon
on the ``OVERLAP`` layer, the last item of its ``OBS``. The polygon runs
around the box and cuts out the link engine's quarter (see Outline and the
link engine's quarter). The pins and the obstructions, which are the routed
shapes of M1 to M7 and of the threshold-voltage implants, lie over the L
only, and the quarter holds no shape on any layer. OpenROAD reads the
polygon only when the technology LEF defines a layer of type ``OVERLAP``,
which the kit's ASAP7 technology LEF has commented out. Without it, OpenROAD
warns (ODB-0176), drops the polygon and takes the block as the whole box of
501.12 x 300.24 um. ``ddu_top_overlap.lef`` defines that one layer and
nothing else. OpenROAD takes one technology LEF a session, so the layer must
be put into the technology LEF that the chip flow reads, ahead of its first
layer. Read as a LEF of its own, the fragment makes a second technology
(ODB-0432) when read with ``-tech``, and its layer is dropped otherwise.
KLayout reads the polygon as shapes on a layer named ``OVERLAP`` and takes
the cell's outline from ``SIZE``.

``check-top-abstract`` places each revision's abstract in a small chip
floorplan with a stand-in block that fills the quarter, on the kit's
technology LEF with the layer of the delivered fragment put in, reads the
abstract in both tools, and fails on any overlap of the stand-in with the L
or an obstruction, on a pin that touches it, or on a block outside the die.
It then places the same floorplan on the kit's technology LEF alone and
reports what a flow without the fragment gets, which is the whole box and an
overlap with the stand-in. That result is not counted as a pass of the L.
``make handoff`` runs the check on every top abstract that it writes.

The SDC files are written from the database and parasitics of each
revision's sign-off run, one mode and one corner a session, as plain SDC
with the mode and the ``clk`` period (1.000 ns in the base revision,
0.952 ns in the ECO revision) already applied. A chip flow therefore needs
neither the environment variables nor the sign-off installation's SDC helper
that the sources in ``constraints/`` read. As in the sources, the port
budgets are measured from the clock arrival at the register nearest the mean
arrival of its clock (``-reference_pin``). That register is chosen at each
corner on the extracted wires, exactly as sign-off chose it, and differs
between corners, so the SDC of one corner must not be used at another. The
layout flow's own mode (``flow``) is not handed off.

Release 1.2 delivered one SDC a mode, written without parasitics, whose
reference register was none of those that sign-off used. Timed with it at
SS, the partition's worst ``func`` hold read 18.809 ps where sign-off read
11.662 ps. ``check-handoff-timing`` now times every level again from its
delivered netlist, SPEF, SDC and Liberty in OpenROAD, the timer of sign-off,
and the figures of run r3 agree with those of its sign-off runs.

The pin order file lists every signal pin with its edge, its position along
the edge and its layer. ``SHA256SUMS`` holds the checksum of every other
file under the folder. The ECO records list the changed instances of each
round and their totals against the frozen base, and are the same files that
are committed under ``eco/ddu_partition/`` and ``eco/ddu_top/``.

The kit's 64 x 64 and 32 x 46 register files have no layout, so their cells
are empty in every GDS file, and the chip must merge the memories' own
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
     - 1.000 ns, 0.952 ns in the ECO revision, 0.869 ns in the speed grade,
       10 ns in ``shift``
   * - ``ring_clk``
     - register ring clock
     - 5.0 ns, asynchronous to ``clk``, 10 ns in ``shift``
   * - ``rst_n``
     - core reset, active low
     - asynchronous assertion, held low for at least 16 ``clk`` cycles
       (16.0 ns, 15.2 ns in the ECO revision, 13.9 ns in the speed grade)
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
own insertion delay is 216 ps at the slow corner, with a skew of 55 ps, in
the release 1.3 run r6; the views of each revision give the figure of that
revision. The insertion delay of the whole block, from the ``clk`` pin, is
given by the top's Liberty views of each revision.

Outline and the link engine's quarter
-------------------------------------

The block's outline is an L. Its bounding box is set from the partition's
size by the rules of the Delaware-DDU design specification, Floorplan, and
the northeast quarter of the box belongs to the link engine. The outline
below is that of release 1.1 (run t8, around the partition of run p5), which
releases 1.2 and 1.3 keep. The timing ECO and the metal fix freeze the
floorplan, so the three revisions share it. Release 1.0 had a
partition 2 um lower and a box 4.32 um lower (501.12 x 295.92 um).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - partition
     - 114 x 126 um (14,364 um2), 48.6% placed and 50.2% routed
       utilization with the spare cells (run r6)
   * - partition origins
     - x = 6.912, 131.328, 255.744 and 380.160 um, y = 6.144 um
   * - channels
     - 10.416 um
   * - strip
     - 17.98 um, above the partitions' north edges
   * - bounding box
     - 501.12 x 300.24 um (150,456 um2, against a goal of at most
       153,000 um2)
   * - link engine's quarter
     - x >= 250.56 um, y >= 150.12 um

Inside the quarter the block has no rows, cells, signal wires, supply straps
or pins. Its database and DEF carry a hard placement blockage and routing
obstructions on M1 to M7 there, which keep the block's own flow out of the
quarter, while its LEF abstract leaves the quarter open on every layer (see
Views). The row just below the quarter is also cut short at the quarter's
west edge, because its upper rail would reach into it.
``check-floorplan-top`` checks all of this on the placed or routed DEF. The
block uses no layer above M7.

Pins
----

Pins are on the west and south edges only, and none is on an edge of the
quarter. The order below is set by the floorplan scripts and is the same in
both revisions. The pin order file of each revision gives each pin's edge,
position and layer.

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
(0.192 um), with a gap of about 2 um between the four groups. The south edge
holds 380 pins for each stack (256 + 120 + 4), 1,520 in all. The ``clk`` pin
faces the strip, where the clock tree's root stands.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M7 straps of the top's grid, 0.544 um wide at a 10.8 um pitch, which cover
the whole L except the link engine's quarter. The chip grid lands on these
straps. Below them the top has M6 straps at a 5.4 um pitch over the same
area, placed in pairs symmetrically about the partitions' north and south
edges, about 2.3 um from each. The top's M5 straps are at a 5.4 um pitch in
its own area and at 1.08 um over each lane buffer, which has a macro grid of
its own, and M1 and M2 rails serve its cells. The M6 straps join the
partitions' M5 strap pins (2.16 um pitch). Every level uses the LVT tap cell
(``TAPCELL_ASAP7_75t_L``), so the merged layout's well check counts the
partitions' taps.

Static IR drop is limited to 3% per rail, measured from the block's supply
pins, so the chip grid's own drop down to them is outside the block's
budget. The 3% is shared as 1% inside a partition and 2% in the top, because
the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Level
     - Share
     - Drop, base revision
     - Drop, ECO revision
     - Drop, metal revision
   * - partition, ``VDD`` and ``VSS``
     - 1%
     - 0.68% and 0.60%
     - 0.71% and 0.62%
     - 0.71% and 0.62%
   * - top, ``VDD`` and ``VSS``
     - 2%
     - 1.05% and 1.15%
     - 1.10% and 1.19%
     - 1.10% and 1.19%

The figures are those of the release 1.3 run r6, at 1.000 GHz in the base
revision and 1.050 GHz in the ECO and metal revisions, under the sign-off's
workload.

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
gate. Both change only from a rising ``clk`` edge, and each value must stand
over at least two rising ``clk`` edges. The top testbench asserts this in
every run. The layout flow's own constraint mode relies on it when it gives
paths from these pins two ``clk`` cycles of setup with the hold check at the
launch edge, while sign-off and the handed-off SDC hold them by case
analysis (0 in ``func``, 1 in ``shift``).

The block has 81 chains of at most 600 flip-flops. Chain 14k + j is chain j
of partition k (k = 0 to 3, j = 0 to 13), 577 flip-flops each. Chains 56 to
79 hold the top's ``clk`` flip-flops and chain 80 the ring node's
``ring_clk`` flip-flops, so ``scan_in[80]`` and ``scan_out[80]`` are timed
against ``ring_clk``. The top's own chains start and end beside their pins
on the west edge, and the partitions' chains run from the west edge to each
partition's north edge and back. ``check-scan-partition`` and
``check-scan-top`` trace every chain in the netlists and shift a pattern
through each in simulation, and ``check-scan-partition-metal`` and
``check-scan-top-metal`` do the same for the metal revision. Each hand-off
folder lists the chains of its netlist in shift order
(``ddu_partition_chains.txt``, ``ddu_top_chains.txt``), with the inversions
of each chain.

The metal revision stitches every spare flip-flop that its fix takes into a
chain of the same clock, so its chains differ from the other revisions' in
length and inversion. Free spare flip-flops are scan flops on no chain, with
their data, scan input and scan enable tied low.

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
     - 475 ps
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
     - ``clk``, chain 80 ``ring_clk``
     - 380 ps
     - 475 ps
   * - every port in ``shift``
     - its clock at 10 ns
     - 4.0 ns
     - 4.0 ns

The loader's budget assumes the loader stands beside the west edge, and the
output budget assumes the gather engines lie across the die. The ready
inputs come back from the gather engines, so they get the output budget of
475 ps rather than the loader's 380 ps. That leaves the top 245 ps from the
ready pin to the partition pin (197 ps in the ECO revision), with the
partition's 250 ps unchanged.

In the ECO revision the ``clk`` period is 0.952 ns, and the top's port
budgets stay as in the table. The top's constraints set them in picoseconds
whatever the period, and the sign-off limits give 0.38 ns of input delay and
0.475 ns of output delay against ``clk`` for both revisions. The ready
inputs' 475 ps is stricter than the limit of 0.38 ns, which stays as the
floor. The chip's side
of each ``clk`` port keeps its time, so the 48 ps is taken from the block's
own paths (the Delaware-DDU design specification, Timing budgets). The reset
gating follows the period, as above.

The partition's boundary budgets are counted from the period and leave
150 ps inside the partition, or 250 ps for the two ready inputs. The north
inputs keep a minimum input delay of 20 ps, because the top drives them from
registers beside the partition. In ``shift`` every partition port has 4.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Partition ports, external delay in ``func``
     - 1.000 ns
     - 0.952 ns
   * - north inputs and outputs, ``uk_valid``, ``uk_data``, ``im_valid``,
       ``im_data``, ``scan_in``, ``scan_out``
     - 850 ps
     - 802 ps
   * - ``uk_ready``, ``im_ready``
     - 750 ps
     - 702 ps

ECO revision
------------

The ECO revision is a timing ECO at a ``clk`` period of 0.952 ns on the
routed base of each level. It sizes cells, swaps threshold voltages, adds
buffers and moves cells. SLVT cells are allowed, up to 25% of the cells of
each level. The RTL, the flip-flops, the floorplan, the pins, the macros and
the clock tree are frozen, so the outline, the pin order and the supply grid
are those of the base. At most 3% of each level's instances may change,
counted over all rounds against the frozen base, and the records of the
rounds are kept under ``eco/``. Each ECO netlist is proved equal to the
routed netlist of the frozen base and to the RTL.

The top's ECO is made on the partition's ECO views, and the top's ECO GDS
holds the partition's ECO layout, so the views of the two revisions must not
be mixed. The base revision is timed at 1.000 ns only, and a chip that runs
``clk`` at 1.050 GHz must take the ECO revision or the metal revision.

Metal revision
--------------

The metal revision changes the 1.050 GHz revision in metal alone: every
register-ring counter saturates at 2^32 - 1 instead of wrapping (Delaware-DDU
design specification, Counters). Its new logic takes spare cells of the ECO
revision's routed layout of each level. No cell is added, removed, moved or
resized, so the base layers, the outline, the pins and their order, the
supply grid and the clock tree are those of the ECO revision, and only the
ring's counter reads change at the ports. It is timed at 0.952 ns like the
ECO revision. Its views must not be mixed with those of the other revisions:
the top's metal views and GDS hold the partition's metal views and layout.

The partition's fix routes on M2 to M5 and keeps clear of every wire, via and
supply drop that the top's ECO revision has on M5 over the partitions, so the
top's metal revision keeps the ECO revision's wiring over the partitions. The
partition's metal abstract is its ECO abstract with the shapes that the fix
added on M2 to M5 laid into the cover as drawn: none of them meets the top's
metal, and the wires that the fix took away stay under the ECO cover, so the
cover holds more metal than there is, never less. A cover written anew grows
the new wires into blocks over the top's supply drops (run r5).

Every hand-off folder has a map of the level's spare cells
(``ddu_partition_spares.csv``, ``ddu_top_spares.csv``) with each spare's
name, cell, group, place, its pins on the group's tie nets (``ties``, as
``A=spare_00_low_a B=spare_00_low_b``) and whether the metal fix took it,
for the next fix in metal. A spare is taken once a pin other than its clock
is on a net that is not one of its ties. The spare flops are SDFHx1 scan
flops in RVT, where the other spares are LVT, because the base's placement
changed their threshold voltage.

Speed grade
-----------

The speed grade ``fast`` is a base of its own for the 9.2 Gb/s HBM3E bin, at
a ``clk`` period of 0.869 ns (1.150 GHz). Its counters saturate as in the
metal revision, because its RTL is built with that revision's macro, but it
is a separate mask set: every layer differs from the other revisions. Its
outline, pins and pin order, abstract outline and supply pins are those of
release 1.3, so the chip floorplan takes it unchanged. Its views, layouts
and sign-off runs come from ``build/fast`` and ``ddu_partition-fast`` and
``ddu_top-fast``, and must not be mixed with those of the other revisions.

A chip of each HBM3E bin takes the following revision.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin rate
     - ``clk``
     - Revision
   * - 8.0 Gb/s
     - 1.000 GHz
     - ``metal``, which is timed at 1.050 GHz and has saturating counters;
       ``base`` and ``eco`` remain for chips already built on them, and
       their counters wrap
   * - 8.4 Gb/s
     - 1.050 GHz
     - ``metal``
   * - 9.2 Gb/s
     - 1.150 GHz
     - ``fast``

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
* ``scan_en`` and ``test_mode`` held low in mission mode, and changed in test
  only as described under Scan and test modes.
* The link engine's quarter is the chip's to fill, on every layer.

Estimates
---------

The following figures are estimates and will move with the sign-off runs.

* Macro timing. The kit gives the 64 x 64 and 32 x 46 register files
  typical-corner views only, so every path through a macro is timed on those
  views with a 10% derate at every corner, on the macro's delays and on its
  setup and hold requirements (a hold of 50 ps is checked as 55 ps). The
  Liberty views of both levels inherit this.
* Power and IR drop. The cells' power rests on the simulated workload of the
  sign-off run, and each macro is charged the fixed power of the sign-off
  limits, 1.0 mW for each 32 x 46 macro and 1.5 mW for each 64 x 64 macro.

Open items
----------

What sign-off still finds open is listed in ``signoff/pending``, one row for
each item with its figure and cause, and the project's README gives the
state of each level's sign-off in both revisions.
