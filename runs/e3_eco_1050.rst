Timing ECO to 1.050 GHz on the closed base (e3)
===============================================

Run e3 repeats the ECO of run e2 on the bases that now pass sign-off: the
114 x 124 um partition of run p4 and the top of run t7. The method is
unchanged. Registers, clock gates, the clock network, the macros, the pins
and the outline are held, and setup is repaired at 0.952 ns with sizes and
threshold-voltage swaps first. One round closed each level, and both ECO
databases pass the whole sign-off of the ECO variant.

Rounds
------

The rounds' own reports, timed with the layout constraints at 0.952 ns::

   ddu_partition, round 1                    before   after
   setup WNS, slow                            -12.7     5.0
   setup TNS, slow                           -165.7     0.0
   hold WNS, fast                               7.1     7.1

   ddu_top, round 1                          before   after
   setup WNS, slow                            -40.8     6.4
   hold WNS, fast                               5.2     5.2

The changed instances, counted against the frozen base by
``make eco-records`` (the lists are under ``eco/``):

.. list-table::
   :header-rows: 1

   * - Level
     - Resized
     - Vt swapped
     - Added
     - Removed
     - Moved
     - Changed
     - Share (limit 3%)
     - SLVT (limit 25%)
   * - ``ddu_partition``
     - 10
     - 34
     - 0
     - 0
     - 0
     - 44 of 34,909
     - 0.13%
     - 0.1%
   * - ``ddu_top``
     - 36
     - 111
     - 0
     - 0
     - 18
     - 147 of 37,108
     - 0.40%
     - 0.3%

No buffer was needed at either level, and no cell was added or removed. The
moved cells are resized cells that legalization shifted.

Proofs and frozen items
-----------------------

Each ECO netlist is proved equal to the frozen base's routed netlist
(``equiv-partition-eco-base``, ``equiv-top-eco-base``), register by
register, with nothing held constant, and to the RTL (``equiv-*-eco``).
Sign-off's frozen check found no change of logic, ports, pins, pin order,
outline or clock tree against the routed base, and the project's own check
found every macro where the base has it (8 in the partition, 12 at the top).

Sign-off
--------

Both whole runs passed (``SIGNOFF PASS ddu_partition-eco: 29 passed``,
``SIGNOFF PASS ddu_top-eco: 30 passed``), each with its goal of
``period_ns`` at most 0.952.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base (p4)
     - Partition ECO
     - Top base (t7)
     - Top ECO
   * - Period (ns)
     - 1.000
     - 0.952
     - 1.000
     - 0.952
   * - Setup WNS at SS (ps)
     - +5.7
     - +5.7
     - +26.1
     - +6.4
   * - Hold WNS at FF (ps)
     - +5.8
     - +5.8
     - +1.7
     - +1.6
   * - Power (mW)
     - 56.6
     - 59.0
     - 290.5
     - 302.6
   * - IR drop, VDD and VSS
     - 0.68%
     - 0.71%
     - 1.09%, 1.17%
     - 1.15%, 1.22%

The partition's worst setup path is the same in both revisions, because it
is a port path whose budget shrinks with the period. The top's hold margin of
1.7 ps is the same in the flat timing of all five levels (``make
check-flat-timing``), which reads the same netlists and parasitics.
