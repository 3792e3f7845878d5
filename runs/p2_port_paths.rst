Partition, port paths and clock repairs (p2)
============================================

The second pass rebuilt the partition from synthesis on the reworked output
stage, whose stream registers hold their complement and whose readies select
between next values kept from registers. It ended with 27 sign-off checks
passing and one failing, on 17 input pins by at most 4.6 ps.

Synthesis had counted the port delays from the clock source plus an estimated
tree, so it saw the readies a tree's depth early and never hurried them. The
constraints now give the clock no latency until the tree is built, and the
ready select moved next to the output registers (estimated miss 141 ps, then
81 ps). Once both next values of each output bit were kept in the RTL, ready
met only the last mux, and the placed ready paths went from -61.8 ps to met.

The port registers stood 33 um from their pins on average and up to 86 um. They
are now dealt in pin order over six rows along their edge and held there through
global placement. Each output register is an SDFHx4 that drives a BUFx6f port
buffer with nothing between them::

   u_uk_out.out_data_n[113]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   63.8
   output899/Y (BUFx6f_ASAP7_75t_L)                          28.2

The detailed placement session had no barred cells, so repair used delay cells
as port buffers. It now bars them again.

The slot banks' clock pins hung on the nearest leaf of the register tree, 40 um
above the bank row, and that leaf's edges reached 231 ps at TT against the
60 ps limit. Each bank now has a buffer of its own beside its pins. The leaves
along the north pin rows came 15 to 30 ps after the mean, so the input pins had
no delay that met setup at SS and hold at FF. The input registers were moved a
buffer ahead, which overshoots at SS by a few ps. At a 4.32 um pitch some banks
lay under one M5 strap and dropped 1.53% under the workload. The straps are now
2.16 um apart.

Setup and hold are repaired again after detailed routing on extracted wires,
with a 4 ps hold margin throughout.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
     - p2
   * - Cells after routing
     - 33,639
     - 34,569
   * - Utilization after routing (cells, taps, macros)
     - not measured
     - 51.5%
   * - Clock latency and skew at SS
     - 226.5 to 241.9 ps, 15.3 ps
     - 214 ps mean, 37.6 ps, port registers within 21 ps
   * - Setup WNS at SS (sign-off)
     - -29.3 ps
     - -4.6 ps, 14 input pins
   * - Hold WNS at FF (sign-off)
     - -1.9 ps
     - -2.0 ps, 5 input pins
   * - Global route edges over the physical track count
     - 1
     - 0 (60 over the adjusted capacity)
   * - Router violations
     - 0
     - 0
   * - Static drop under the workload
     - 0.81% (TT, 0.2 activity)
     - 0.69%
   * - SLVT share
     - 0%
     - 0%

The failing checks are setup and hold on the north inputs (``rec_data``,
``rec_valid``, ``close_batch``, ``close_table``, ``stat_clear``,
``stat_addr``), whose window is narrowed by the 5% derate on a 214 ps tree,
and the record of the sign-off figures, which has no row yet.
