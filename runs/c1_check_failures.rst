Check failures on release 1.3's build (c1)
==========================================

Run c1 shows each check that had never been seen to fail failing once on a
bad input, and runs the new checks on the build of release run r6 (commit
5b80579). It builds no layout. The flat timing check is unchanged since
5b80579, ``check-netlists`` is that of commit cdd7990 and the spare checks
those of e062648. The synthesis ran from b485552, whose RTL, constraints
and synthesis script are those of 5b80579. Every command ran on two
threads or one.

Flat timing guard
-----------------

``check-flat-timing`` and its ``-eco`` and ``-metal`` twins stop before any
session when a netlist or SPEF of the sign-off runs is missing. The guard
was tested on a build folder whose ``signoff/ddu_top-base`` and
``signoff/ddu_partition-base`` held links to run r6's sign-off netlists and
parasitics, all but the partition's ``parasitics/FF.spef``. ``make
check-flat-timing`` printed::

   check-flat-timing: files of signoff:
     build/signoff/ddu_top-base/layout/final.v
     build/signoff/ddu_partition-base/layout/final.v
     build/signoff/ddu_top-base/parasitics/SS.spef
     build/signoff/ddu_partition-base/parasitics/SS.spef
     build/signoff/ddu_top-base/parasitics/FF.spef
     build/signoff/ddu_partition-base/parasitics/FF.spef
   check-flat-timing: missing: build/signoff/ddu_partition-base/parasitics/FF.spef
   check-flat-timing: FAIL, the signoff files are incomplete (FLAT_FROM=flow reads the layout flow's)
   make: *** [flow/checks.mk:158: check-flat-timing] Error 1

With the link to ``FF.spef`` added, the same command ran all four sessions
in 62 s and read run r6's figures again, setup +0.9 ps at SS inside
``u_part3`` and hold +4.3 ps at FF in the top::

   flat timing func slow: PASS
   flat timing func fast: PASS
   flat timing shift slow: PASS
   flat timing shift fast: PASS
   check-flat-timing: every session passed

Synthesized netlists
--------------------

The four netlists that ``check-netlists`` compares were synthesized again
(``make THREADS=2 synth-partition synth-top synth-partition-metal
synth-top-metal``), once more on one thread in another folder, and the
base's two from an export of release 1.2 (1760819). The Makefile would give
synthesis eight threads at the partition's base and four elsewhere, which
the run's limit of two did not allow. Every netlist came out byte for byte
as in run r6, so synthesis repeats and its result does not depend on the
thread count, as far as two and one thread show.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run r6
     - b485552, two threads and one
     - 1760819
   * - ``ddu_partition/synth.v``
     - f4593f56e15fa3b6
     - equal
     - equal
   * - ``ddu_top/synth.v``
     - 6af2acbdd505423e
     - equal
     - equal
   * - ``ddu_partition/metal/synth.v``
     - a58caf7b4ee76ffb
     - equal
     - not in 1.2
   * - ``ddu_top/metal/synth.v``
     - db77ab27feb7a590
     - equal
     - not in 1.2

``flow/netlists.sha256`` was written by ``make netlist-digests`` from run
r6's build, and ``make check-netlists`` passed on the new synthesis. On a
copy of those netlists with one register of the partition's base netlist
(``u_alloc.write_passed[0]``) changed from LVT to RVT, it failed::

   equal: ddu_top/synth.v 6af2acbdd505423e
   equal: ddu_partition/metal/synth.v a58caf7b4ee76ffb
   equal: ddu_top/metal/synth.v db77ab27feb7a590
   fault: ddu_partition/synth.v differs: b0f5539931e824e9 where the release has f4593f56e15fa3b6
   check-netlists: FAIL, 1 faults

``tests/test_netlist_digests.py`` keeps that failure, and those on a missing
netlist, a netlist without a digest, a digest of no netlist and an unparsed
digest line, on the small netlists of ``tests/cases/netlists``.

Spare cells
-----------

``check-spares-base``, ``-eco`` and ``-metal`` read a build folder of links
to run r6's layouts and the metal fix's reports, and each passed at both
levels::

   == ddu_partition metal
   spare_map: 396 spare cells in 18 groups, 0 taken
   check-spares: 396 spares of the map, 109 used by the metal fix, 287 checked for their ties, 396 spare cells in the layout
   check-spares: every spare is in place with its cell, and every unused one with its ties
   == ddu_top metal
   spare_map: 418 spare cells in 19 groups, 0 taken
   check-spares: 418 spares of the map, 124 used by the metal fix, 294 checked for their ties, 418 spare cells in the layout
   check-spares: every spare is in place with its cell, and every unused one with its ties

Every spare flop of the base's map is ``DFFHQNx1_ASAP7_75t_R``, although the
spare cells are made in LVT, because the placement of each level changed
their threshold voltage. The check therefore takes every cell from the map.

The partition's ECO layout with ``spare_07_dff_1`` changed to LVT, as a
repair that swaps a touchable spare flop would leave it, failed
``check-spares-eco``::

   == ddu_partition eco
   fault: spare_07_dff_1: DFFHQNx1_ASAP7_75t_L where the map has DFFHQNx1_ASAP7_75t_R
   check-spares: FAIL, 1 faults
   check-spares-eco: failed: ddu_partition

The partition's metal layout read without the fix's report failed on each
of the 109 spares that the fix took, with 325 faults in all, for example::

   fault: spare_01_and_1/A: on _13756_ where the map ties it to spare_01_low_a
   fault: spare_01_and_1/B: on metal_keep0 where the map ties it to spare_01_low_b
   fault: spare_01_and_1: connected to A=_13756_ B=metal_keep0 Y=metal_masked2, but no fix records it as used

``tests/test_check_spares.py`` keeps the failures on a resized, moved,
flipped, missing or unrecorded spare, on a scan flop whose scan enable left
its tie, on a map with a taken spare and on an unreadable report or layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
     - Release 1.3 build
   * - ``check-flat-timing``
     - partition's ``FF.spef`` missing
     - FAIL before any session
     - PASS, +0.9 ps setup, +4.3 ps hold
   * - ``check-netlists``
     - one register of the partition's netlist in RVT
     - FAIL, one netlist differs
     - PASS, four netlists equal
   * - ``check-spares-eco``
     - one spare flop in LVT
     - FAIL, one fault
     - PASS at both levels
   * - ``check-spares-metal``
     - the fix's report left out
     - FAIL, 109 spares taken unrecorded
     - PASS, 109 and 124 spares used

Not checked
-----------

Neither new check has yet run as a step of a whole ``make signoff``. The
synthesis ran on two threads and one, never on the Makefile's eight and
four. ``check-new-mutants`` was not run again.
