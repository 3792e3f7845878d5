Top metal revision's setup against the ECO revision (m9)
========================================================

Run m9 traces why the top's setup at SS falls from +2.2 ps in the ECO
revision to +0.6 ps in the metal revision, on the crossbar's paths into the
port registers, whose cells the metal fix does not touch. ``make
report-metal-paths`` read the two sign-off runs of release run r6
(``METAL_PATHS_BUILD`` set to that run's build) with their own databases,
SPEF and constraints. It timed the 20 worst endpoints of the metal revision,
and the same endpoints through the same pins in the ECO revision, and read
the two routed DEFs for the nets that the fix routed again. Its sessions
gave +2.222 ps and +0.578 ps, as sign-off did.

Cause
-----

The loss is in the launch clock of the crossbar's registers. Their branch of
the clock tree runs through ``clknet_4_2_0_clk_root``,
``clknet_8_10_0_clk_root`` and ``clknet_9_27__f_clk_root`` of the trunk,
and the fix's new wires run beside these nets on M6 and M7, most of them two
tracks away.
The capture branch of the port registers (from ``clkbuf_2_3__f_clk_root``)
has no new neighbour, so its arrival does not move. The crossbar's launch
clock therefore arrives 1.5 to 1.8 ps later and the skew is lost. The data
paths add 0.0 to 0.4 ps, most of it on ``net4985`` (``rebuffer5000``), which
couples 0.40 fF to three new M7 wires. Registers of
``u_crossbar.gen_candidate[3]``, on another branch, lose only 0.05 ps of
clock.

.. list-table:: Crossbar endpoints, setup at SS (ps), change is metal less ECO
   :header-rows: 1

   * - Endpoint
     - Launch register
     - ECO
     - Metal
     - Launch clock
     - Capture clock
     - Data path
   * - ``u_port3.gen_port[3].record[14]``
     - ``u_crossbar.x1_valid[1]``
     - +2.73
     - +0.58
     - +1.76
     - +0.01
     - +0.42
   * - ``u_port3.gen_port[2].record[10]``
     - ``u_crossbar.x1_port[19]``
     - +4.08
     - +2.12
     - +1.79
     - +0.01
     - +0.18
   * - ``u_port3.gen_port[2].record[11]``
     - ``u_crossbar.x1_port[30]``
     - +8.04
     - +6.60
     - +1.49
     - +0.01
     - -0.04
   * - ``u_port3.gen_port[3].record[23]``
     - ``u_crossbar.x1_port[16]``
     - +10.35
     - +8.42
     - +1.66
     - +0.01
     - +0.28
   * - ``u_port3.gen_port[3].record[16]``
     - ``u_crossbar.x1_port[7]``
     - +15.14
     - +13.59
     - +1.49
     - +0.01
     - +0.07
   * - ``u_port3.gen_port[2].record[27]``
     - ``u_crossbar.gen_candidate[3].record[30]``
     - +7.41
     - +7.23
     - +0.05
     - +0.01
     - +0.14

The ECO revision's own worst path into ``record[14]`` starts at
``x1_port[7]`` (+2.22 ps). The reconvergence credit and the setup
requirement agree within 0.01 ps on every crossbar path.

The stages of the worst path whose delay changed are below. Delays are in
ps, capacitance in fF, ``Cc fix`` is the coupling of the driven net to the
rerouted nets in the metal revision, and the neighbours are those on the
same layer within two tracks, with their parallel run.

.. list-table:: ``x1_valid[1]`` to ``record[14]``, ECO and metal
   :header-rows: 1

   * - Driver
     - Cell delay
     - Wire delay
     - Net C
     - Coupling C
     - Cc fix
     - Rerouted nets beside
   * - ``clkbuf_4_2_0_clk_root``
     - 27.29, 27.28
     - 7.66, 8.02
     - 13.16, 13.50
     - 2.88, 4.53
     - 1.92
     - ``metal_shown23`` M6 12.4 um, ``_21366_`` M6 7.5 um, ``_21411_`` M6
       5.6 um, ``metal_response11`` M6 4.1 um
   * - ``clkbuf_5_3_0_clk_root``
     - 27.42, 27.59
     - 2.54, 2.56
     - 9.39, 9.30
     - 1.54, 1.92
     - 0.39
     - none on the same layer
   * - ``clkbuf_8_10_0_clk_root``
     - 27.62, 27.79
     - 11.03, 11.56
     - 20.65, 21.54
     - 6.40, 8.03
     - 2.06
     - ``metal_response11`` M6 9.7 um, ``net7713`` M7 7.1 um,
       ``metal_response9`` M6 3.3 um, ``metal_state_n2`` M7 3.1 um
   * - ``clkbuf_9_27__f_clk_root``
     - 31.54, 31.82
     - 2.52, 2.54
     - 5.11, 5.22
     - 1.14, 1.89
     - 0.80
     - ``metal_response9`` M6 13.0 um, ``metal_response17`` M7 2.9 um
   * - ``clkbuf_leaf_90_clk_root``
     - 31.40, 31.46
     - 4.52, 4.53
     - 11.55, 11.59
     - 2.91, 2.90
     - 0.02
     -
   * - ``clkbuf_leaf_130_clk_root``
     - 29.95, 30.04
     - 2.49, 2.51
     - 7.39, 7.59
     - 1.29, 1.65
     - 0.45
     - ``metal_forced_loop`` M5 9.1 um
   * - ``x1_valid[1]`` (clock to output)
     - 122.04, 122.18
     - 0.21, 0.21
     - 3.26, 3.27
     - 0.01, 0.01
     - 0.00
     -
   * - ``_30461_``
     - 41.30, 41.36
     - 2.51, 2.53
     - 6.16, 6.21
     - 2.72, 2.75
     - 0.08
     - ``metal_response27`` M5 0.5 um
   * - ``rebuffer5000``
     - 42.46, 42.52
     - 4.09, 4.11
     - 16.77, 16.97
     - 10.44, 10.68
     - 0.40
     - ``metal_running_buffered1``, ``metal_forced4`` and ``metal_hold`` on
       M7, 0.7 to 1.4 um each

The other stages of the data path differ by 0.07 ps at most, and those of
the capture clock by 0.01 ps.

Settings tried
--------------

The metal fix was run again in this build from run r6's ECO database and
partition views, with the current fix script, which reads the constraints
after each extraction. With the committed settings it laid exactly the wires
of run r6. Each trial changed one settings line of the top's fix, and is
judged by the fix's own report at SS on sign-off's extraction.

.. list-table:: The top's metal fix, flow figures (ps)
   :header-rows: 1

   * - Settings
     - Setup WNS
     - Hold WNS
     - Pins over the slew limit
   * - committed: M2 to M7, twice the spacing, no net kept clear
     - +0.2
     - +9.4
     - 0
   * - ``metal_protect_slack 0``: the trunk and the nets of 41 paths under 0 ps kept clear
     - -1.9
     - +9.7
     - 2
   * - ``metal_protect_slack 3``: the trunk and the nets of 42 paths kept clear
     - -6.6
     - +9.8
     - 3
   * - ``metal_layers {M2 M5}``, clock layers M4 and M5
     - -6.0
     - +9.9
     - 4

With the trunk kept clear the worst path is still ``x1_port[19]`` to
``record[10]``, at -1.9 ps. Its launch clock came 0.4 ps earlier than in run
r6 (472.1 ps against 472.5 ps), but the displaced wires now ran beside its
data nets, and the clock-to-output delay of ``x1_port[19]`` rose from 102.1
to 105.0 ps. The response gates' wires went round, and
``spare_11_inv_0/A`` broke the slew limit at 346 ps. This is what
development run m8 found on run r4's build.

No settings change of the top's fix is therefore proposed, and the committed
settings stand. A remedy would have to keep the new wires off these three
trunk nets alone, on M6 and M7, which the settings do not offer, and it is
untried.

Not checked
-----------

The trials were not signed off, and rest on the flow's figures, which agree
with the top's sign-off within 0.4 ps in run r6. The DEF reading finds
neighbours on the same layer only, so coupling across layers (0.39 fF on
``clknet_5_3_0_clk_root``) is counted but not located. The flat timing's
+0.2 ps was not compared stage by stage.
