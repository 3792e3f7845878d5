Timing ECO to 1.050 GHz (e2)
============================

The 1.050 GHz revision is made from the routed base databases by the ECO
rounds of the flow, at a clock period of 0.952 ns. This run took the partition
base that passed sign-off at 1.000 ns and closed it in one round. Its ECO
database passes the whole sign-off of the ECO variant and is proved equal to
the RTL. The top, routed on the partition's base views, closed timing in one
round as well, but its sign-off fails on faults of the top base that the ECO
does not touch.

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

Top
---

The top ECO ran on the top base routed at 04:18 on the views of the partition
base, with the partition's ECO views in place of those. At 0.952 ns that base
misses setup at SS on paths from the crossbar candidates into the port stage
of partition 3 (``u_crossbar.gen_candidate[0].record[30]`` to
``u_port3.gen_port[3].record[36]``, -40.5 ps). One round met them with sizes
and swaps alone, and hold needed no cell::

   instances                  this round   since base
   resized                            26           26
   threshold voltage                 102          102
   moved                              10           10
   changed, each once                128          128

   base instances 37376, allowance 3% = 1121, used 0.34%
   SLVT cells 80 of 37364 (0.2%, at most 25%), 0 kept off SLVT
   64 nets rerouted, 0 routing violations left

The first sign-off of the ECO database (logic, timing and layout) failed
structure, equiv and rtl on one net. In the top base a tie net that scan
stitching had moved ``scan_out[56]`` off still carries the name
``scan_out[56]``. A reader of the DEF joins it to the port, so the tie and the
port buffer fight, and ``u_port2.gen_port[0].record[30]`` reads the port. The
flow's own netlists rename such a net, which is why the flow's equivalence
passed. Each ECO round now gives a net that takes a port's name without
carrying it a name of its own (``net_scan_out_56_``). The partition has no
such net, so its round is unchanged. The second sign-off then passed
structure, equiv and rtl, and the flow's equivalence of the ECO netlist with
the RTL passed again. It failed these items::

   frozen   logic: 2 changes: scan_out[56] (its cell or an input differs),
            u_port2.gen_port[0].record[30] (its cell or an input differs)
   crossings  unlisted/func: 98 crossings with no [[crossing]] entry
            (scan_in to u_part*.scan_in, u_ring_node.packet to u_regs.access_*),
            and no match for u_regs.acknowledge and u_ring_node.request_write
   routing  Lef58EolKeepOut/M5 248, Metal_Spacing/M5 1, Short/M5 70,
            all against u_part0 to u_part3 near y = 128.1 um
   ir       drop/VDD: 2.0713 % (at most 2), 14.5 mV at u_buffer7.u_ram.u_macro
   clocks   port_skew/func/SS/clk: 0.058618 ns (at most 0.0476),
            u_input.gen_pin_gate[1].folded[27]$_DFF_P_/CLK, 32 of 298 over

None of these comes from the ECO. The frozen changes are the two names above,
which the start DEF reads joined and the ECO DEF reads apart. The same
crossings and the same net fault fail the base configuration on the same
base. Each of the 170 nets with a routing marker has the same wires in the
base as in the ECO database, except one whose changed part lies 8 um from
its marker. The markers are wires of the base that run into the partitions'
M5 cover, as routed before the cover windows of the top's abstract copy were
narrowed. The port skew comes from the frozen clock tree, and its limit is 5%
of the period. The drop was 1.99% on an earlier top base at 1.000 ns, and the
faster clock adds power that the frozen grid cannot carry within 2%.

.. list-table::
   :header-rows: 1

   * - Figure at 0.952 ns
     - Top base
     - Top ECO
   * - Setup WNS at SS, flow (ps)
     - -40.5
     - +3.8
   * - Setup TNS at SS, flow (ps)
     - -1,027.7
     - 0
   * - Hold WNS at FF, flow (ps)
     - +3.5
     - +3.5
   * - Setup WNS at SS, sign-off (ps)
     - not run
     - +8.0 (``s_axis_tuser[2]``)
   * - Hold WNS at FF, sign-off (ps)
     - not run
     - +1.9 (SRAM write data, estimate)
   * - Changed instances, cumulative
     -
     - 128 of 37,376 (0.34%)
   * - SLVT cells
     - 0
     - 80 of 37,364 (0.2%)
   * - Static drop, worst rail
     - 1.99% (earlier base, 1.000 ns)
     - 2.07%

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
   * - top
     - 1
     - 26
     - 102
     - 0
     - 10
     - 128
     - 128 of 37,376
     - 0.34%

Not covered
-----------

The sign-off of either base was not run at 0.952 ns, so the before figures
at that clock are the flow's. The slack of paths that touch the SRAMs rests
on typical-only timing views and is an estimate. The top was signed off on
logic, timing and layout only. Its bench, coverage, mutants, gate-level
simulation, DRC and LVS were not run on the ECO database.

A newer top base was routed at 04:43, after the second sign-off had started.
That run read the older base as its frozen start, but the top ECO has not
been run on the newer base. The top ECO is therefore not signed off. It must
be run again on the final top base, once the base's tie net is renamed in the
base flow, its crossings are listed, its routing is clean against the
partition's abstract and its port registers meet the skew limit. The drop at
1.050 GHz needs a grid change or a new split of the drop budget between the
levels, neither of which an ECO may make.
