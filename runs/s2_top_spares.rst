The top's spare mix and the forced flag's root (s2, s3)
=======================================================

Release run r7 failed the top's metal revision on ``electrical`` alone: ten
pins over the 320 ps slew limit at SS, in both modes, worst
``spare_14_or_0/A`` at 382.4 ps. The fix needs 36 ``OR2x2``: 32 ``ones``
gates into the ring node's view of the response, and 4 ``fell`` gates. It
took every ``OR2x2`` of the groups around the registers block, three of them
for buffers of the state register, and left four patch gates 95 to 154 um
from ``INVx1`` drivers:

- two ring OR gates (``ones3`` in group 14, ``ones16`` in group 11) on their
  response inverters;
- a counter gate (``stays_high3``) on the patch's top-bit inverter;
- the first buffer of the forced flag's tree (``forced_trunk0``), 133 um
  from the flag's loop inverter.

Runs s2 and s3 are development runs on copies of run r7's build, each with
four threads. The partition was not run again: its base, ECO and metal
revisions are run r7's. The top was laid out again from placement, then its
ECO round and metal fix were run. Every figure below is the flow's own, on
sign-off's extraction, unless it says otherwise.

s2: more spares in each top group
---------------------------------

The top's 19 groups were placed at the same spots with a richer mix. The
partition's groups are unchanged.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mix a group
     - Spare cells
     - Base, setup / hold
     - ECO, setup / hold
     - Metal, setup / hold
     - Pins over the slew limit
   * - r7
     - 4 AND2, 4 OR2, 2 INV
     - 418
     - +23.7 / +5.2
     - +7.8 / +10.0
     - +6.2 / +5.5
     - 10
   * - s2-a
     - 6 AND2, 6 OR2, 3 INV
     - 513
     - +40.8 / +4.5
     - +7.0 / +10.1
     - +7.0 / +4.6
     - 6, worst 373.9 ps
   * - s2-b
     - 4 AND2, 6 OR2, 2 INV
     - 456
     - +22.7 / +4.7
     - +4.4 / not read
     - -27.5 / +7.8
     - 2

- **s2-a** left one net over the limit: ``metal_forced_loop``, whose
  ``INVx1`` in group 09 drove the flag's own select and both trunk buffers,
  one of them in group 03, 107 um away (its six pins).
- **s2-b** spread the counters' decode over groups 08, 11, 04 and 03:
  ``access_address[6]`` to ``was_high2`` through nine patch gates, with a
  296 ps slew at a ``NAND2x1`` output, 27.5 ps short.
- **A fault of the fix, found by s2-a:** the first fix on s2-a's layout
  stopped with ``metal route: spare_08_low_a was left unrouted``. The fix had
  taken every load of that tie net, so the net kept its tie cell alone and
  the router had nothing to route. Such a tie net now loses its wire and is
  not routed; any other net left with one pin stops the fix. The record
  counts the bare tie nets (0 in s3's last trial).
- **The fast grade on s2-a's mix:** the top's routed flow setup at 0.869 ns
  is +10.6 ps and hold +5.1 ps, against +21.7 and +5.2 ps in run r7.

s3: the forced flag's root, and the reach of existing drivers
-------------------------------------------------------------

On s2-a's layout (base, ECO revision and partition views unchanged), the
patch's forced flag tree got a root buffer: the loop inverter drives the
flag's select and the root alone, and the root drives the two trunk buffers.
Then the annealing's reach for existing nets, already a setting of the
partition's fix (60 um), was given to the top.

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal, setup / hold
     - Pins over the slew limit
   * - root buffer
     - +6.5 / +9.4
     - 1: ``ones23`` 90 um from its response inverter, 324.0 ps
   * - root buffer, existing reach 60 um
     - +7.0 / +3.8
     - 4
   * - root buffer, existing reach 40 um
     - +7.0 / +5.4
     - 0; highest patch slew 303.7 ps at ``spare_02_or_2/A``

The last trial is the committed fix. Its flag flop is still
``spare_11_dff_0``, the one instance that the metal revision's crossing
names. The reach of 40 um was chosen among two values on this one layout,
not derived, and the README lists it as a weakness.

Sign-off of the top's metal revision on s3's build
--------------------------------------------------

``make signoff-top-metal`` on s3's build, with the slew row still in
``signoff/pending``:

- ``electrical`` passed every item, and failed only because the pending row
  had nothing left under it ("remove the row").
- ``frozen`` failed on ``base_layers`` and ``clock_tree``, because that
  build's ECO DEF, which the check compares against, was not written again
  after the new ECO round. It is of the trial's build, not of the design.
- ``power``, ``ir`` and ``levels`` could not run, and ``record`` failed on
  the power figure that they did not measure: each reads the partition's
  metal sign-off report, which that build did not have.
- The other 25 checks passed, ``slack``, ``routing``, ``lvs``, ``drc`` and
  ``crossings`` among them. The verdict was SIGNOFF FAIL, for the reasons
  above.

Release run r8 is the sign-off of these changes.
