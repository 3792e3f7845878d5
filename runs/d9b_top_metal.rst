Run d9b: the top's metal fix on the layout of the per-partition close tokens
============================================================================

A copy of release run r9's build (partition and top base, taken after the
top's base sign-off) in a development folder, on the tree of commit 4fee68e
with the flow scripts as noted. It ran ``make eco-partition``, ``make
eco-top``, ``make synth-partition-metal metal-partition``, ``make
synth-top-metal metal-top`` and the speed grade's ``make gds-partition-fast
gds-top-fast``, ahead of run r9's own steps, with the same thread counts.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Attempt
     - Result
   * - 1, 4fee68e
     - The top's ECO round: setup at SS +0.7 to +5.9 ps, hold at FF +5.2 to
       +10.0 ps, 410 instances (1.04%). The top's metal fix stopped at FLW
       1131, "no inverter on the output of u_regs.response_data[16]": the
       register's QN drove a buffer that repair had added
       (``rebuffer2363``, BUFx2) and a scan input, and the inverter sat
       behind the buffer.
   * - 2, the search through up to three buffers
     - The fix ran: 125 gates, 206 nets, setup +5.9 to +5.0 ps, hold +10.0
       to +9.1 ps, and two pins over the 320 ps slew limit,
       ``spare_06_and_0/A`` at 336.4 ps and ``spare_07_mux_0/A1`` at
       334.5 ps, both on ``metal_decode``: one NOR2x1 at (121.5, 203.6) um
       drove the counters' write decode (``decode_write``, AND2x2 at 94.2,
       136.9) and the forced flag's next-state select (``forced_next``,
       AO22x1 at 106.9, 251.4), 144 um of wire.
   * - 3, the state decoded twice (commit 6e649b2)
     - A second NOR2x1 (``decode_flag``) for the forced flag: 126 gates, 213
       nets, setup +5.9 to +3.8 ps (worst on the counters' carry chain,
       which the fix does not touch), hold +10.0 to +8.0 ps, no pin over the
       slew limit. The forced flag sits on ``spare_07_dff_0``.

The speed grade's top routed at +26.7 ps of setup and +5.0 ps of hold in the
flow. Run r9 then gave the same figures for every one of these steps.
