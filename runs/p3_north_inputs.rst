Partition, north input boundary (p3)
====================================

The third pass rebuilt the partition from the clock tree on the placement of
run p2. It closes the north inputs (``rec_data``, ``rec_valid``,
``close_batch``, ``close_table``, ``stat_addr``, ``stat_clear`` and ``rst_n``)
at both corners, and every sign-off check passes.

.. image:: ddu_partition_p3_route.png
   :width: 480

Cause
-----

The 210 input registers hang on six early leaves one buffer nearer the root.
Their window is narrow, because the 5% derate puts about 35 ps at SS and 20 ps
at FF between the early and the late arrival of one clock pin, and the minimum
input delay is only 20 ps. Three things
closed it in run p2.

The repair after routing had put 204 of the 210 input registers back in RVT,
although the clock tree stage sets them in LVT. An LVT register gained 6 to
10 ps of setup on these paths at about the same hold. The same session had no
barred cells, so the repair turned port buffers into delay cells. Hold repair
had also added a buffer on some inputs, which cost 24 ps at SS::

   0.8500  1.0828 ^ input external delay
   0.0203  1.1046 ^ input427/Y (BUFx2_ASAP7_75t_L)
   0.0242  1.1288 ^ hold6669/Y (BUFx2_ASAP7_75t_R)
          -0.0046   slack (VIOLATED)

The early leaves also kept the sizes of the leaves they replaced (BUFx8 to
BUFx16f) and arrived 9 ps apart at SS. The latest, a BUFx8 on 33 registers,
missed hold at FF by 2.0 ps with a bare port buffer.

Fix
---

At the clock tree stage each early leaf now takes the buffer size that gives
its registers the widest margin over setup and hold. Hold binds on every leaf,
so five take BUFx12f and one BUFx16f, the sizes that clock them earliest.

After routing, the input registers and their port buffers are set in LVT
again. Each port buffer then takes the size and threshold voltage, from BUFx2
to BUFx6f, that leaves its register the widest margin over both checks, and
the repair leaves these cells alone. Delay cells are barred in that session as
in the others. The repair times the ports from one reference register for both
corners, which sign-off does not, and read the boundary paths 3 to 4 ps kinder
than sign-off. It now keeps 3 ps of setup in hand (``ROUTED_SETUP_MARGIN``),
which moved the worst ready path (``uk_ready`` to ``u_drain.uk_outstanding``)
from -0.5 ps (measured without the margin) to +4.4 ps.

Results
-------

Sign-off reports these worst paths::

   setup/func/SS  0.004416 ns, uk_ready to u_drain.uk_outstanding[0]$_SDFF_PP0_/D
   hold/func/FF   0.007993 ns, u_sorter.g_stage[1].result[186]$_DFF_P_/QN to
                  u_sorter.g_stage[1].result[227]$_DFF_P_/SI
   hold/func/SS   0.013892 ns, rec_data[178] to rec_data_pin[178]$_DFF_P_/D
   port_skew/func/SS/clk  0.023448 ns, rec_data_pin[122]$_DFF_P_/CLK at 0.1913, mean 0.2148

.. list-table::
   :header-rows: 1

   * - Figure
     - p2
     - p3
   * - Setup WNS at SS (sign-off)
     - -4.6 ps, 14 input pins, TNS -33.8 ps
     - +4.4 ps (``uk_ready``)
   * - North inputs, setup at SS
     - -4.6 ps
     - +8.2 ps
   * - Hold WNS at FF (sign-off)
     - -2.0 ps, 5 input pins
     - +8.0 ps (scan path)
   * - North inputs, hold at FF
     - -2.0 ps
     - +8.4 ps
   * - Hold WNS at SS and TT (sign-off)
     - -1.4 ps, -1.6 ps
     - +13.9 ps, +10.1 ps
   * - Input registers in LVT after routing
     - 6 of 210
     - 210 of 210
   * - Cells after routing
     - 34,569
     - 34,397
   * - Utilization after routing (cells, taps, macros)
     - 51.5%
     - 51.5%
   * - Clock latency and skew at SS
     - 214 ps mean, 37.6 ps
     - 215 ps mean, 39.2 ps
   * - Port registers from the mean at SS
     - 21.0 ps
     - 23.4 ps
   * - Static drop under the workload
     - 0.69%
     - 0.69%
   * - Router violations
     - 0
     - 0

The setup of the north inputs at SS was read in a separate timing session on
the sign-off's extraction, because the sign-off report lists only its five
worst paths.

Not covered
-----------

The floorplan and placement were not rebuilt. The placed utilization stays at
49.9%, within the 2 points that the floorplan check allows around 48%, so the
die keeps its 112 x 122 um outline and the LEF its pins. The ECO stage has not
been run from this base, and the top has not yet been rebuilt on these views.
The 3 ps setup margin after routing covers a gap between the flow's timer and
sign-off measured on this run only.
