Release 1.6 run (r12), with the stopped runs r10 and r11
========================================================

Run r12 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 58df4f2, with an empty build folder (``/var/cache/release12-build``),
started at 17:32. It is the release run of 1.6, whose top RTL keeps a queue for
each shard in the lane buffers (design review, H19). Its last steps ran by
hand in the same build, as set out below, and so did ``make handoff``.

Runs r10 and r11
----------------

Run r10 (commit 2411237, from 16:18) was stopped at 16:41, after its
partition's layout, views and sign-off had passed, because development build
d10's sign-off of the same top failed the top's cell limit
(``runs/d10_top_queues.rst``). Commit 827c913 made the lane buffers smaller.

Run r11 (commit 58df4f2, from 16:58) lost its top sign-off: the kernel's
out-of-memory killer ended it (a Python process of 11.7 GB) while a
development sign-off of the top ran beside it, and the two together
exceeded the machine's 48 GiB. Run r11 was stopped at 17:31 and run r12
started afresh. No development sign-off ran beside r12.

Fast-forwards of the checkout
-----------------------------

The checkout was fast-forwarded four times while run r12 went on:

* 17:44, to 05ed5ab, during ``signoff-partition``: the crossing of the top's
  metal configuration names ``spare_01_dff_0``, which the top's metal fix
  takes for the forced flag on this layout (found in development build d10).
  Only ``metal-records`` and ``signoff-top-metal`` read that file, both later.
* 19:48, to 10c8b8d, during ``signoff-partition-eco``: documents, and the
  mutants of ``check-new-mutants``, which had failed in the sequence (69 of
  71 killed: one mutant's text was not found and one survived its runs).
* 20:27, to 8bc7e27: ``check_floorplan.py`` reads ``$clog2`` in the package.
  Both floorplan checks of the base had stopped on it with a Python syntax
  error in the sequence.
* 20:29, to f03f9f5: the top's equivalence proofs take the lane buffers'
  head record as the one place where the RTL's x may be any value.

Release 1.6 is the state that every step ran on last: the RTL, constraints
and flow of 58df4f2, the top metal configuration of 05ed5ab and the checks of
f03f9f5. No file that the layouts or the sign-off runs read changed after
they ran, apart from the metal configuration's crossing, which was changed
before the metal revision was built.

Steps run again in the same build
---------------------------------

* ``check-new-mutants`` on 10c8b8d, 19:48 to 21:04, beside the sequence: 71
  of 71 mutants killed.
* ``check-floorplan-partition check-floorplan-partition-routed`` and
  ``check-floorplan-top CHECK_TOP_DEF=build/ddu_top/route.def`` on 8bc7e27 at
  20:28: both passed.
* ``equiv-top-eco`` on f03f9f5, 20:29 to 20:48: still undecided, exit 2
  after 1130 s (see below).

Steps run beside the sequence
-----------------------------

``make gds-partition-fast`` and ``make gds-top-fast`` ran in the same build by
a second make from 19:48 to 20:03, and passed. From 20:26 a driver script
(outside the repository) ran the remaining steps in two tracks, the top's
sign-off runs one at a time in one track and everything else in the other,
with ``SIGNOFF_FLAGS=--record``, and stopped the sequence at 20:56 after
``signoff-top-eco``, since the sequence would not have ended within the
session. The partition's sign-off runs ran beside the top's. Results are
those of each step, listed below.

In the sequence (``make signoff``), 17:32 to 20:56:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Result
   * - ``gds-partition views-partition``, ``signoff-partition``, ``equiv-partition-final``
     - passed; SIGNOFF PASS
   * - ``gds-top``, ``signoff-top``
     - passed; SIGNOFF PASS
   * - ``check-flat-timing``, ``check-scan-partition check-scan-top``, ``check-x-reset bench-top-scan-glitch check-bench-ports``
     - passed
   * - ``check-new-mutants``
     - failed, 69 of 71 killed; 71 of 71 when run again on 10c8b8d
   * - ``check-floorplan-partition check-floorplan-partition-routed``, ``check-floorplan-top``
     - failed, the script stopped on ``$clog2``; both passed when run again on 8bc7e27
   * - ``check-spares-base``
     - passed
   * - ``eco-partition equiv-partition-eco``, ``signoff-partition-eco``
     - passed; SIGNOFF PASS
   * - ``eco-top equiv-top-eco``
     - the ECO passed; the equivalence failed, exit 2 (undecided), also when run again on f03f9f5; it passed on aea7043 (below)
   * - ``signoff-top-eco``
     - SIGNOFF PASS
   * - ``check-flat-timing-eco``
     - stopped with the sequence, then run in track B

In two tracks, 20:26 on:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Result
   * - ``synth-partition-metal metal-partition equiv-partition-metal``
     - passed
   * - ``signoff-partition-fast``, ``equiv-partition-fast``
     - SIGNOFF PASS; passed
   * - ``synth-top-metal metal-top equiv-top-metal``
     - the metal fix passed (126 gates, 203 nets, no pin over the slew limit); the equivalence failed, exit 2 after 1111 s (undecided); it passed on aea7043 (below)
   * - ``check-flat-timing-eco``, ``report-boundary-timing``, ``equiv-partition-eco-base equiv-top-eco-base``, ``check-macros-partition-eco check-macros-top-eco``, ``check-spares-eco``, ``eco-records``
     - passed
   * - ``signoff-top-metal``, first run (21:03)
     - stopped at 21:38: it had started before ``signoff-partition-metal`` ended, so its ``power`` and ``ir`` checks found no report of the partition's metal revision and failed (a fault of the two tracks, not of the design); run again after it
   * - ``equiv-partition-fast``, ``signoff-partition-metal``
     - passed; SIGNOFF PASS (21:20 to 21:41)
   * - ``check-netlists``
     - passed: all four netlists equal to ``flow/netlists.sha256``
   * - ``signoff-top-metal``, second run (21:42)
     - killed at 21:46 by the kernel's out-of-memory killer, beside ``signoff-top-fast`` (the run was marked to go first); the third run passed after the sequence (below)
   * - ``check-macros-partition-metal check-macros-top-metal check-metal-partition check-metal-top``, ``check-spares-metal``, ``check-scan-partition-metal check-scan-top-metal``, ``check-floorplan-partition-metal check-floorplan-top-metal``, ``metal-records``
     - passed (21:55 to 21:57); the top's fix changed the wiring of 77 of 65,954 nets, all with changed pins, and put the forced flag on ``spare_01_dff_0``
   * - ``check-flat-timing-metal``
     - not run in the sequence, since it reads the top's metal sign-off; it passed after it (below)
   * - ``signoff-top-fast`` (21:38)
     - SIGNOFF PASS (21:38 to 22:18)
   * - ``equiv-top-fast``, ``check-flat-timing-fast``, ``check-scan-fast``, ``check-floorplan-fast``, ``check-spares-fast``
     - passed (22:18 to 22:21); the top's speed grade proved equal to its RTL with the head record's x taken as any value


Equivalence of the top
----------------------

In the sequence, the equivalence checker did not decide the top's routed ECO netlist against
the RTL (``equiv-top-eco``): exit 2 after 805 s, and after 1130 s again with
the head record's x taken as any value, with no relation found between the
registers; nor the metal netlist (exit 2 after 1111 s). Without the head
record's x taken as any value, the checker did not decide the top's synthesized
netlist against the RTL either (CI on 7a64799, exit 2 after 258 s); with it,
it proved them equal in 29 s (development build d10). The same lane buffer
alone: exit 2 in 60 s as before, and a proof in 2 s with the x taken as any
value; with its reset named instead, exit 2 after 484 s. After the sequence
both routed proofs passed from both resets, the metal one with the reference
names, each in under a minute (below).

Sign-off
--------

::

   SIGNOFF PASS ddu_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_partition-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_partition-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddu_top-fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddu_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's metal sign-off is its third run, alone, after the sequence (below).

Setup at SS and hold at FF, by sign-off (ps): partition base +2.7 and +8.1,
ECO +2.1 and +8.1, metal +2.7 and +5.1, speed grade +5.5 and +7.2 (the
partition's figures of run r9, its layouts being the same: the ECO database is
the same byte for byte); top base +26.2 and +5.1, ECO +7.1 and +9.6, metal
+6.5 and +9.9.
The top has 50,145 cells of its own by sign-off's count (at most 51,000), 61,476
placed with the taps and buffers; its mutants: 28 of 30 and 19 of 20 caught,
survivors 11, 19 and 101. Top power 297.0 mW (base) and 309.4 mW (ECO and
metal); static drop 1.05/1.14% (base) and 1.11/1.19% (ECO and metal), VDD/VSS.
Flat timing: base setup +25.7 ps and hold +5.1 ps, ECO +3.8 ps and +8.1 ps,
metal +2.5 ps and +5.0 ps, speed grade +6.1 ps and +5.0 ps. The top's speed grade at 0.869 ns: setup +13.2 ps, hold +5.1 ps,
50,645 cells of its own (at most 51,000), 62,494 placed, 4.8% SLVT, 336.0 mW,
static drop 1.11/1.30%.

After the sequence
------------------

The steps below ran in the same build on a new checkout of f03f9f5
(``/work/release12``, its file dates set back so that make rebuilt nothing;
``make -n signoff-top-metal`` listed the sign-off run alone), one at a time,
with no other sign-off beside them:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Result
   * - ``signoff-top-metal SIGNOFF_FLAGS=--record``, third run, 23:19 to 00:00
     - SIGNOFF PASS, 30 passed: setup +6.5 ps, hold +9.9 ps at 0.952 ns, 309.4 mW, static drop 1.11/1.19%, mutants 28 of 30 and 19 of 20
   * - ``check-flat-timing-metal``, 00:03 to 00:04
     - passed: setup +2.5 ps (inside ``u_part3``), hold +5.0 ps at FF (inside ``u_part0``); shift +1541.6 ps and +5.0 ps
   * - ``make handoff``, 00:04 to 00:49
     - passed: the views, constraints and layouts of every revision of both levels, ``check-handoff-list``, ``check-shift-views``, ``check-handoff-timing`` (each self-test failed its bad input)
   * - ``equiv-top-eco`` on 5457dea (from both resets, budget 1800 s), 00:50 to 01:11
     - failed, exit 2 after 1286 s: the search used up its share of the budget
   * - ``equiv-top-metal`` on aea7043 (from both resets, reference names, budget 2400 s), 01:19 to 01:20
     - passed: proved in 55 s
   * - ``equiv-top-eco`` on aea7043 (budget 2400 s), 01:20 to 01:21
     - passed: proved in 56 s

Commit 5457dea gives the routed top's proofs both resets and the metal proof
its reference names, and aea7043 their budget of 2400 s. Neither changes a
file that the layouts, the sign-off runs or the other checks read.

By hand on the same inputs (``/var/cache/eqtry``, outside the repository),
with the job files of the proofs: the ECO netlist from both resets proved in
77 s twice with 2400 s and four threads, and in 50 s with 2400 s on four and
on eight threads without a memory budget; with 1800 s it ran past 300 s on
four and on eight threads and was stopped. Without the head record's x taken
as any value, from both resets, it was undecided after 1947 s. The metal
netlist from both resets without the names was undecided after 2104 s (a
budget of 2400 s), and also in mode ``settled`` from any state (exit 2). The
ECO netlist with one AND gate made an OR gate was found different (exit 1).
Two mutants of the metal netlist, with the names and both resets: the
forced flag's inverter made a buffer was found different (exit 1, 122 s);
the OR gate that finds counter 0's fall of bit 31 made an AND gate left the
proof undecided (exit 2 at the end of its 2400 s budget), since a difference
there shows only after 2^31 counts from the reset. Either is a failed proof.

