Release 1.2 development runs (d1, d2)
======================================

Release 1.2 keeps the RTL, outline, pins, macros and clock structure of
release 1.1 and closes both levels again under corrected constraints (design
review H1 and H2). The register files' setup and hold requirements now take
the 10% derate that their delays already had, and the gather engines' ready
inputs get 475 ps instead of 380 ps.

The 1.1 layout under the new constraints
----------------------------------------

``report-boundary-timing`` on the sign-off runs of release 1.1, with the new
constraints, read the top's hold at FF on the write data of lane 2's register
file::

   hold, worst    -2.9 ps  u_hash2.key[27]$_DFF_P_/QN -> u_buffer2.u_ram.u_macro/wdata_in[27]   (base)
   hold, worst    -3.1 ps  u_hash2.key[27]$_DFF_P_/QN -> u_buffer2.u_ram.u_macro/wdata_in[27]   (ECO)

The partition kept +12.7 ps of hold at its register files, and the ready
path of the top kept 194.8 ps at SS. ``check-flat-timing-eco`` on the ECO
sign-off runs of release 1.1, with release 1.1's own top constraints, failed
at SS as well::

   fault: hold: worst slack -1.7 from s_axis_tuser[2] to u_input.t0_user[2]$_DFF_P_/D
   flat timing func slow: FAIL (hold)

The top's own sign-off read +14.6 ps on that path, because it counts the
port budget from the mean clock arrival of the top's registers alone. The ECO
had swapped both buffers of that input (``input572`` and ``rebuffer8070``) to
SLVT.

Run d1
------

Run d1 is one ``make signoff`` in the development build on the constraints
of commit e6fecbc. Both levels were built again from synthesis. Every step
passed, and all four runs gave SIGNOFF PASS. The testbenches were being
changed while it ran, so its bench, coverage and mutant figures are no record
of the release's benches. The flat timing of the ECO
revision was run after it by hand, since the step list of that run predates
``check-flat-timing-eco``, and passed (setup +10.2 ps in ``u_part3``, hold
+0.5 ps in the top).

The top held hold by only +0.5 ps at FF in both revisions, on the write data
of the lane buffers' register files (``u_hash7.key[24]`` to
``u_buffer7.u_ram.u_macro/wdata_in[24]``), where the flow's last routed
repair had read +5.1 ps. Sign-off listed 27 ends under 5 ps at FF, most of
them register file write data.

Run d2
------

Run d2 repaired the top's hold to 10 ps after routing and in the ECO,
instead of 5 ps, and built the top again from its clock tree with the
partition of run d1. The routed repair added 420 hold buffers in its first
round and ended at +10.1 ps in the flow's own extraction. The ECO changed 189
instances (0.50%).

.. list-table::
   :header-rows: 1

   * - Figure
     - d1 top base
     - d1 top ECO
     - d2 top base
     - d2 top ECO
   * - Setup WNS at SS (ps)
     - +19.4
     - +10.9
     - +13.0
     - +7.4
   * - Hold WNS at SS (ps)
     - +8.5
     - +8.9
     - +25.4
     - +25.4
   * - Hold WNS at FF (ps)
     - +0.5
     - +0.5
     - +3.5
     - +3.5
   * - Placed cells
     - 37,763
     - 37,763
     - 38,154
     - 38,154
   * - Flat timing, setup and hold (ps)
     - +9.1, +0.5
     - +10.2, +0.5
     - +9.1, +3.5
     - +7.1, +3.5
   * - Power (mW)
     - 290.9
     - 303.0
     - 290.9
     - 303.0

The partition of run d1 gave SIGNOFF PASS in both revisions: setup +3.6 ps
at SS and hold +3.4 ps at FF in the base, +6.2 ps and +5.1 ps at 0.952 ns,
with 183 instances changed by its ECO (0.51%). Its worst hold ends are the
north record inputs, which the flat timing judges with the top's port
registers in front of them (+8.1 ps at SS in the flat run of d1).
