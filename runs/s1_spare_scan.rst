Scan flops as spares, stitched by the metal fix (s1)
=====================================================

The metal revision of release 1.3 was not full scan (design review, H14).
Its spare flops were ``DFFHQNx1`` without scan, and the fix made 49 of them
functional, 10 in each partition and 9 in the top, on no chain. Neither
project check saw it, because the scan checks ran on the base alone and both
exempted spare flops by name. Run on release 1.3's metal netlists and the
partition's metal DEF, the checks as they now stand fail::

   FAIL plain flops: 10 flops without scan besides the synchronizer stages and
     free spares: spare_01_dff_0, spare_01_dff_1, spare_05_dff_0, ...
   FAIL plain flops: 9 flops without scan besides the synchronizer stages and
     free spares: spare_00_dff_0, spare_00_dff_1, spare_02_dff_0, ...   (top)
   FAIL scan flops: 8079 scan flops, 0 synchronizer stages, 26 spare flops free
     and 10 used, 10 other plain flops: spare_01_dff_0, ...   (floorplan check)

The spare flops are now ``SDFHx1`` with data, scan input and scan enable on
the group's ties, and the metal fix stitches each flop that it takes into the
nearest chain of its clock (design specification, Spare cells). Run s1 built
the base, the timing ECO and the metal fix of both levels in one build with
four threads, from the change of the spares on.

Flow figures
------------

Setup at SS and hold at FF in ps, from the flow's own reports: the last
round of the routed repair for the base, the ECO's ``final`` reports, and
the metal fix's report. Before is release 1.3's flow (the base and ECO of
run r6's build, and the metal fix of this branch, with the constraints read
after each extraction, on run r6's ECO databases).

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Setup, before
     - Setup, s1
     - Hold, before
     - Hold, s1
   * - partition, base
     - -3.6
     - -2.1
     - +7.8
     - +8.1
   * - partition, ECO
     - -3.6
     - -2.1
     - +7.8
     - +8.1
   * - partition, metal
     - +1.1
     - -1.8
     - +7.8
     - +5.0
   * - top, base
     - +7.3
     - +23.7
     - +4.4
     - +5.2
   * - top, ECO
     - +1.8
     - +7.8
     - +9.9
     - +10.1
   * - top, metal
     - +0.2
     - +6.2
     - +9.4
     - +5.5

The partition's metal fix reads its setup 3.3 ps better in its ``final``
report (+1.5 ps against -3.5 ps before). Its sign-off groups ``frozen``,
``crossings``, ``structure``, ``electrical``, ``slack``, ``constrained``
and ``equiv`` passed, with +2.7 ps of setup at SS and +5.1 ps of hold at FF.

Metal fix
---------

With the spares' new size the partition's base moved slightly, and the
fix's annealing, seeded 1, laid the address decode, the terms and the mask
enable across the partition: ten patch gates from ``stat_addr_pin[2]`` to
``stat_rdata_n[5]`` at -54.8 ps. Seeds 2 to 5 gave -15.4, -1.8, -1.8 and
-2.0 ps. The partition takes seed 3, which kept the most hold.

Each flop taken went between two elements of a chain, mostly with under
2 um of extra wire::

   spare_14_dff_0   chain 13   before counter[93]                  0.5 um
   spare_01_dff_1   chain 0    before rec_data_pin[24]             0.9 um
   spare_17_dff_0   chain 13   before counter[93]                 19.1 um
   spare_03_dff_1   chain 60   before u_input...folded[5]         39.4 um   (top)

The partition's chains hold 568 to 580 flops, against 565 to 578 in the
base. The worst hold of both fixed levels is now the scan input of a
stitched flop, whose clock leaf is 35 to 60 ps later than that of the chain
element before it (``u_sorter.g_stage[3].result[45]`` to ``spare_08_dff_0``
in the partition, 5.0 ps).

The top's fix puts the forced flag on ``spare_11_dff_0``, which the top's
metal sign-off now names. ``make metal-records`` failed while it still named
release 1.3's flop::

   metal flag: FAIL, the fix put forced on spare_11_dff_0, and
     signoff/ddu_top.metal.toml names spare_09_dff_0 in its crossing into
     u_ring_node.packet

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``check-scan-partition-metal``
     - pass, 14 chains of 568 to 580 flops, 26 free spare flops off the
       chains, three chains inverting
   * - ``check-scan-top-metal``
     - pass, 71 chains, the top's ``clk`` chains 500 to 505 flops and the
       ``ring_clk`` chain 53, 29 free spare flops off the chains
   * - ``check-floorplan-partition-metal``, ``check-floorplan-top-metal``
     - pass, 10 and 9 spare flops used, each in exactly one chain on
       ``scan_en``
   * - ``check-floorplan-partition``, ``-routed``, ``check-floorplan-top``
       on the base
     - pass, 36 and 38 spare flops free
   * - ``check-scan-partition``, ``check-scan-top`` on the base
     - pass, 565 to 578 flops a partition chain, 36 and 38 free spare flops
       off the chains
   * - ``equiv-partition-metal``, ``equiv-top-metal``
     - equivalent, in 20 s and 27 s
   * - ``check-metal-partition``, ``check-metal-top``
     - pass, no cell added, removed, moved or resized, 78 and 85 nets with
       changed pins rerouted and no other
   * - ``check-macros-partition-metal``, ``check-macros-top-metal``
     - pass
   * - ``make metal-records``
     - failed with ``spare_09_dff_0`` named, passed with ``spare_11_dff_0``
   * - sign-off of ``ddu_partition-metal``, groups ``frozen``,
       ``crossings``, ``structure``, ``electrical``, ``slack``,
       ``constrained``, ``equiv``
     - pass, setup +2.7 ps at SS, hold +5.1 ps at FF, shift setup
       +5.75 ns
   * - sign-off of ``ddu_top-metal``, the same groups
     - ``electrical`` fails on 10 pins over the slew limit (below), the
       others pass, setup +6.2 ps at SS, hold +5.6 ps at FF, shift setup
       +1.66 ns

Open
----

The top's metal fix leaves 10 pins over the 320 ps slew limit, in both
modes at SS, so its sign-off fails ``electrical``. They are inputs of patch
gates placed far from weak drivers, such as ``spare_14_or_0/A`` at 382 ps on
the response inverter ``_41306_`` and the forced flag's INVx1 loop. The
fix's annealing leaves them wherever its seed takes it: seeds 1, 2 and 3 gave
10, 18 and 10 such pins, and with existing drivers given a 60 um reach as in
the partition, seeds 1 and 3 gave 7 and 9. The same fix on release 1.3's
base left none. The fix places the patch by wire length alone and sees no
slew or delay, so its result on a new base is a matter of luck until it
does.

The stitched flops cost the metal revision hold: their scan inputs are now
the worst hold paths of both levels, at +5.0 ps and +5.5 ps in the flow,
because a spare flop sits on an ungated leaf up to 60 ps later than the
chain element before it. A stitch chosen by the clock arrivals at both ends
would keep more.

Sign-off ran only the groups above. The hand-off was not written, because
it needs whole sign-off runs of every level and revision, so its chain
lists, shift views and ``check-shift-views`` on the metal revision are
untried. The flat timing of the metal revision was not run. The ECO
records under ``eco/`` and the figures of the README stay those of run r6.
