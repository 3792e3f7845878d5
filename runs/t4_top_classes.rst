Top, open sign-off classes of run t3 (t4 to t7)
===============================================

Run t3 failed five checks of the top's sign-off. Runs t4 to t6 took them one
class at a time, on the 114 x 124 um partition of run p4. The top floorplan
derives the die from the partition, so the die grew to 501.1 x 295.9 um, a
bounding box of 148,291 um2 against the goal of at most 153,000 um2, with
channels of 10.42 um and a strip of 17.8 um.

Routing at the partitions' pin edges
------------------------------------

Run t3 had 269 M5 markers where the top's wires meet the partitions' north
pins::

   fail rules/Lef58EolKeepOut/M5: 248 ...
   fail rules/Short/M5: 21 ...

The top was routed against a private copy of the partition abstract, with its
M5 cover cut back beside each edge pin, while sign-off read the published
abstract. The router and the check therefore saw different obstructions. The
cut-back abstract is now the one that the partition publishes
(``views/ddu_partition.lef``), and the top's flow and both top sign-off
configurations read that file.

Run t4 then showed 3,984 end-of-line markers, two at every north pin, between
each top wire and the partition's obstruction at the pin itself::

   Lef58EolKeepOut/M5: _07076_ and inst:u_part3 at 448.320 130.060 um

Inside each pin window the cover had been replaced by the routed metal of the
partition, and that metal includes the pin's own shape and the wire that
leaves it (445 windows hold a shape equal to the pin, 210 a wire that extends
it). Sign-off read the pins' own metal as an obstruction of another net. The
abstract now joins each routed shape that touches a pin to that pin, so only
metal of other nets is cover.

Run t6 read that abstract and left 104 markers, all at the inner edge of a
pin window (0.3 um inside the partition)::

   Lef58EolKeepOut/M5: inst:u_part0 and net1270 at 55.248 6.444 um

Where the partition's wire runs on from the pin past the window, the joined
piece ended at the window's edge, against the cover beyond it, and the top's
router ended its wire there, with the cover inside the wire's 0.031 um
end-of-line keep-out. A routed piece now joins its pin only if it ends at
least 0.05 um short of the window's inner edge (73 of 656 pins), and is left
open otherwise. Run t7 passed the routing check with no marker.

A second cause showed up in the flow after the partition grew. The top's M6
strap pairs were offset so that both partition edges fell midway between two
pairs, but the formula held only for some partition heights. At 124 um a pair
straddled the north edge, so the top's M5 straps ended 0.15 um above the
pins, and the router left 84 markers there. The offset is now derived
symmetrically about the middle of the free gap, and both edges lie 2.26 and
2.46 um from the nearest pair. The router left no marker in t5.

LVS wells over the partitions
-----------------------------

Run t3 reported 1,300 n-wells with no tap, printed near x = 431 um over
partition 3. The wells were in fact 325 in every partition, each a full
row's well, whose centre lies mid-partition. The partition is tapped with
``TAPCELL_ASAP7_75t_L`` and the top was tapped with ``TAPCELL_ASAP7_75t_R``.
The merged layout's well check counts as taps only the tap cells that the top
itself places, so the partitions' taps did not count, while their logic cells
of the kinds that the top also places did. A geometric check of the merged
GDS found every well tied. The top now uses the LVT tap as well, and run t4
passed the item.

Tie net named as a scan port
----------------------------

Structure, equiv and rtl failed in t3 on a tie net that kept the name
``scan_out[56]``. The flow renames it since commit 21565b3, and run t4 passed
all three checks (the pending rows were then the only failures, and were
removed).

Static IR drop
--------------

Run t3 read 1.99% against the top's 2% share at 1.000 GHz, at
``u_buffer7``, and a partial run of the ECO database read 2.07% at 1.050 GHz.
Sign-off charges each lane buffer 7.0 mW (5.5 mW from its view and the
1.5 mW of the limits). The buffer's supply pins are horizontal M4 bars across
its 8.4 um width, and the top's M5 straps, at a 5.4 um pitch, crossed each
buffer once or twice, so about 10 mA entered through one or two straps and
their single vias. A grid model of the placed top, with the powers of run
t3, showed the drop at the buffers and nowhere else (0.679 to 0.690 V at the
eight buffers, the spread following each buffer's offset to the straps).

Each lane buffer now has a macro grid of its own with M5 straps at a
1.08 um pitch, seven pairs across the buffer, joined to its M4 bars and to
the M6 straps above. The grid's halo stays inside the rows cut around the
buffer, so that the rails beside it keep the top's straps. In the grid model
the worst drop fell from 2.94% to 1.04%. Doubling the M7 straps as well gave
0.61% in that model, but was not taken, since M7 carries the top's long wires.

.. list-table::
   :header-rows: 1

   * - IR drop, sign-off
     - t3 (1.000 GHz)
     - ECO of t3 (1.050 GHz)
     - t4 (1.000 GHz)
   * - VDD
     - 1.99%
     - 2.07%
     - 0.98%
   * - VSS
     - under VDD
     - not read
     - 1.17%

The figure at 1.050 GHz on the new grid is that of the ECO run (see
:doc:`e3_eco_1050`).

Timing exception without proof
------------------------------

The top's layout-only constraint mode gives ``scan_en`` and ``test_mode`` two
cycles of setup with the hold check at the launch edge. The top testbench now
asserts in every run that each of them stands over at least two rising
``clk`` edges around every change, and a run that pulses ``scan_en`` for one
cycle (``make bench-top-scan-glitch``, in ``make signoff``) stops at that
assertion::

   Assertion failed in ddu_top_tb: scan_en changed to 0 after 1 rising clk edges

The rule stands in the interface specification beside the test ports.

Repair after global routing
---------------------------

The top's layout of t5 had 44,036 cells against 36,473 before. The setup
repair after global routing had met its one failing endpoint (-0.2 ps) by
resizing five cells and then, in its finishing pass, inserted 8,015 buffers::

   [INFO RSZ-0040] Inserted 8015 buffers.
   [INFO RSZ-0051] Resized 7779 instances: 6158 up, 0 up match, 422 down, 1199 VT

That repair now sizes cells only. In a trial on the same database it resized
five cells and met the endpoint with 16 ps to spare. Run t6 was signed off
on the repaired flow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t3
     - t4
     - t6
     - t7
   * - Die (um)
     - 494.2 x 291.6
     - 501.1 x 295.9
     - 501.1 x 295.9
     - 501.1 x 295.9
   * - Setup WNS at SS (ps)
     - +39.0
     - +20.7
     - +49.5
     - +26.1
   * - Hold WNS at FF (ps)
     - +2.2
     - +2.4
     - +2.2
     - +1.7
   * - Power (mW)
     - 291.4
     - 290.4
     - 290.7
     - 290.5
   * - IR drop, VDD and VSS
     - 1.99%, under it
     - 0.98%, 1.17%
     - not kept
     - 1.09%, 1.17%
   * - Wire length (um)
     - 520,574
     - 526,070
     - 514,120
     - 529,360
   * - Router markers in the flow
     - 0
     - 0
     - 0
     - 0
   * - Failed checks
     - structure, equiv, rtl, routing, lvs
     - routing (the pin metal as cover), and the pending rows that no longer
       failed
     - routing (wire ends at the window edges)
     - none: ``SIGNOFF PASS ddu_top-base: 29 passed``

Run t7 is the routed base of the 1.050 GHz ECO (:doc:`e3_eco_1050`). Its flat
timing across all five levels passed in both modes at both corners, with
setup +26.1 ps at SS and hold +1.7 ps at FF.

.. image:: ddu_top_t7_route.png
   :width: 640
