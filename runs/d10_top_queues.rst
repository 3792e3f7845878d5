Run d10: the top with a queue for each shard, development build
===============================================================

A development build of the top alone. The partition's layouts and views were
copied from release run r9's build, since the partition's RTL is unchanged:
a synthesis of the partition and of its metal revision from the new package
gave the digests of ``flow/netlists.sha256``. The top was built with ``make
gds-top`` and signed off with ``make signoff-top`` in the development
folder. Setup at SS and hold at FF.

Commit 7eed859
--------------

The first form of the shard queues: three front entries a shard, each
holding the whole lane record (51 bits), a page lookup for each shard, and
a record's table carried with it.

* Synthesis: 56,395 cells, 13,004 flip-flops (run r9: 28,988 and 7,287).
  The first synthesis, with 15 top scan chains, stopped at placement: 12,947
  ``clk`` scan flops overflow 14 chains of 600 (FLW-0952). The package then
  gave the top 25 chains of its own.
* Placement: setup +4.0 ps, hold +9.9 ps; clock tree +17.2 ps and +5.2 ps;
  routed, the flow read +33.3 ps and +5.1 ps on sign-off's extraction.
* ``signoff-top``: ``size`` failed, 56,380 cells against at most 51,000
  (34,000 planned). ``power``, ``ir`` and ``levels`` could not run, because
  the development folder had no sign-off report of the partition, and
  ``record`` failed on the figures that only a recorded run writes. Every
  other check passed, ``mutants`` with survivors 11, 19 and 101.

The cells were read by module from a synthesis of one lane buffer (a
development script outside the repository): 3,600 cells, against 625 in
release 1.5, of which 920 flip-flops, 547 inverters on their outputs and
905 multiplexer cells. The twelve front entries of 51 bits and their
multiplexers were most of it, and each shard's own 32-to-1 lookup of the
page after its head another 350 cells.

Commit 827c913
--------------

A queued record is 38 bits (no shard bits, no table, three bits of the batch
number), and the page after the head is looked up once for the shard that
is read. One lane buffer synthesized to 2,952 cells.

* Synthesis: 50,291 cells, 12,143 flip-flops.
* Placement: setup -29.3 ps, hold +5.6 ps; clock tree +10.3 ps and +5.2 ps;
  routed, the flow read +25.7 ps and +5.1 ps on sign-off's extraction.
* ``signoff-top``: ``size`` passed, and so did every check up to
  ``mutants`` (survivors 11, 19 and 101, as above). The run was stopped
  during ``drc``, because release run r11's own ``signoff-top`` had been
  killed by the kernel when the two sign-offs of the top together ran out of
  the machine's 48 GiB (``runs/r12_release.rst``).

Later stages of 827c913, in the same folder and on the partition's copied
revisions, with no sign-off run:

* ``make eco-top``: one round at 0.952 ns, setup +6.6 ps and hold +9.9 ps on
  sign-off's extraction, round 1 passed.
* ``make synth-top-metal metal-top``: 126 gates on spares, 203 nets routed
  again, none over the slew limit, setup +6.5 ps and hold +9.8 ps. The fix
  put the forced flag on ``spare_01_dff_0``, where the top's metal
  configuration named ``spare_07_dff_0`` of run r9's layout, so
  ``scripts/metal_flag.py`` would have failed ``make metal-records``; commit
  05ed5ab names the new flop, and the check then passed on this fix.
* ``make gds-top-fast``: routed at 0.869 ns, setup +12.4 ps and hold +5.0 ps
  on sign-off's extraction after the second round of repair (-8.5 ps of hold
  after the first).
