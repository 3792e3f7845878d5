Timing ECO to 1.050 GHz (e2)
============================

The 1.050 GHz revision is made from the routed base databases by the ECO
rounds of the flow, at a clock period of 0.952 ns. This run took the partition
base that passed sign-off at 1.000 ns and closed it in one round. Its ECO
database passes the whole sign-off of the ECO variant and is proved equal to
the RTL.

Cause
-----

At 0.952 ns the partition base misses setup at SS on 531 endpoints. The worst
paths run inside the input queue, between its head control registers
(``u_queue.head_ctrl[87]`` to ``u_queue.head_ctrl[97]``, -40.5 ps). Hold at FF
is unchanged by the faster clock and keeps its margin of the base.

Method
------

The round follows the method of run e1 without change. Registers, clock
gates, the clock network and the macros are held. Setup is repaired with sizes
and threshold-voltage swaps first, and buffers would be added only where those
fall short. Hold is padded only at ends under the 4 ps margin of the base flow.
Unchanged cells are locked while the resized ones are legalized, and only nets
whose pins changed or moved are routed again.

The repair met every endpoint with sizes and swaps alone, so neither the swap
pass along missing paths nor the buffering step had work, and hold needed no
cell. The round's own report reads::

   instances                  this round   since base
   resized                            21           21
   threshold voltage                 125          125
   moved                               5            5
   changed, each once                146          146

   base instances 34405, allowance 3% = 1032, used 0.42%
   SLVT cells 133 of 34397 (0.4%, at most 25%), 0 kept off SLVT
   47 nets rerouted, 0 routing violations left

The five moved cells are resized cells that legalization shifted. Sign-off
counts 146 resized cells (its count takes Vt swaps as resizes), 5 moved, none
added or removed, and 74 nets routed again.

Sign-off of the partition
-------------------------

The whole sign-off of the ECO variant passed (``SIGNOFF PASS ddu_partition-eco:
29 passed``). The frozen check found no change of logic, pins, outline, clock
tree or pin order against the routed base, and equivalence proved 8,078 of
8,078 registers and 413 of 413 outputs equal to the synthesized netlist with
``scan_en`` held at 0. The flow's own equivalence of the ECO netlist with the
RTL also passed. The worst paths are::

   setup/func/SS   0.007911 ns, rec_data[78] to rec_data_pin[78]$_DFF_P_/D
   output_setup/func/SS  0.026673 ns, u_uk_out.out_data_n[63]$_DFF_P_/QN to uk_data[63]
   hold/func/FF    0.007993 ns, u_sorter.g_stage[1].result[186]$_DFF_P_/QN to
                   u_sorter.g_stage[1].result[227]$_DFF_P_/SI

The worst setup path is now a north input into its port register through a
frozen port buffer, so the internal paths have more margin than the figure
shows.

Results
-------

Setup is at SS and hold at FF, both at 0.952 ns. The flow's figures are from
its timing report on the extraction of each database, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition base
     - Partition ECO
   * - Setup WNS at SS, flow (ps)
     - -40.5
     - +4.8
   * - Setup TNS at SS, flow (ps)
     - -6,588.7
     - 0
   * - Hold WNS at FF, flow (ps)
     - +8.2
     - +8.2
   * - Setup WNS at SS, sign-off (ps)
     - not run at 0.952 ns
     - +7.9
   * - Hold WNS at FF, sign-off (ps)
     - +8.0 (at 1.000 ns)
     - +8.0
   * - Changed instances, cumulative
     -
     - 146 of 34,405 (0.42%)
   * - SLVT cells
     - 0
     - 133 of 34,397 (0.4%)
   * - Static drop under the workload
     - 0.69%
     - 0.72%
   * - Router violations
     - 0
     - 0

The round's own session, with both corners loaded, read +1.8 ps of setup
after the round. The single-corner report reads +4.8 ps and sign-off +7.9 ps.

ECO record
----------

The limit is 3% of each level's instances in the routed base (logic cells
and macros, without fillers, taps and end caps), counted cumulatively over
the rounds. An instance is counted once, whatever number of changes it took.

.. list-table::
   :header-rows: 1

   * - Level
     - Round
     - Resized
     - Vt swaps
     - Added
     - Moved
     - Changed
     - Cumulative
     - Share of base
   * - partition
     - 1
     - 21
     - 125
     - 0
     - 5
     - 146
     - 146 of 34,405
     - 0.42%

Not covered
-----------

The sign-off of the base was not run at 0.952 ns, so the before figures at
that clock are the flow's. The slack of paths that touch the slot banks rests
on typical-only SRAM timing views and is an estimate.
