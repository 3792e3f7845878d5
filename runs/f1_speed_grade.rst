Speed grade at 1.150 GHz, first attempt (f1)
=============================================

Run f1 builds the speed grade ``fast`` with the base flow at a clock period of
0.869 ns, from the RTL of the metal revision, whose counters saturate. It
starts from release 1.3's flow unchanged (attempt 0), reads the worst paths by
class, and puts the fixes of every class into one second run (attempt 1). The
second run passed the partition's sign-off and meets timing in the top's
flow. Both were built with ``make gds-partition-fast gds-top-fast`` at eight
threads on the development build of commit 0a03a59 and its successors.

Attempt 0: release 1.3's flow at 0.869 ns
-----------------------------------------

With LVT and RVT only and the base's settings, the partition met timing on
placement estimates (+5.0 ps) and missed after routing. The top missed by
107 ps after the clock tree and by 22 ps after routing.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 12

   * - Level
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - partition
     - placement
     - +5.0
     - 0
     - not timed
   * - partition
     - detailed route
     - -11.1
     - -1,464
     - +2.0
   * - top
     - clock tree
     - -107.2
     - -1,950
     - +5.3
   * - top
     - detailed route
     - -22.0
     - -162
     - +4.8

.. figure:: ddu_top_f1_attempt0_route.png

   The routed top of attempt 0 with its four partitions.

The routed partition's endpoints under zero fell into three classes, and the
top's into two::

   partition   -11.1 ps  239 ends  g_bank[*].u_bank.u_macro/rdata_out -> u_sorter.g_stage[1].result
   partition    -8.9 ps   60 ends  u_queue.head_ctrl, u_alloc.fill_map -> u_alloc.fill_map, u_queue.window_read_*
   partition    -1.1 ps   11 ends  stat_rdata_n -> stat_rdata (output ports)
   top         -22.0 ps   18 ends  s_axis_tuser -> u_input.t0_salt
   top         -14.9 ps    1 end   u_crossbar.x1_valid -> u_port3.gen_port[2].record

Bank read to sorter
  Each bank's clock pins hang on a buffer of their own beside the bank, of
  the size of the nearest leaf of the register tree. That BUFx8 drove the two
  clock pins of 50 fF with an 88 ps edge and clocked bank 6 at 268.6 ps,
  72 ps after the sorter's registers at 196.5 ps. The read path itself is the
  bank's clock-to-output of 240 ps and the sorter's first compare, 15 gates.
  The write paths into the banks had 45.5 ps of setup to spare at the same
  time, so an earlier bank clock costs little there.

Fill-count update
  The one-cycle loop from ``u_queue.head_ctrl`` through the free counts of
  ``u_alloc.fill_map`` back to the queue's window missed by 5 to 9 ps on
  about 25 gates of LVT and RVT. It must stay one cycle (design specification,
  Slot allocation), so only faster cells serve.

Salt read
  ``s_axis_tuser`` selects the table's salt at the pins, through the 64-way
  read of the register file's salts, into ``u_input.t0_salt``. The pin has
  380 ps of input delay from the mean clock arrival, and the capture
  registers behind their clock gate were clocked 68 ps before that mean,
  which left 391 ps for the read.

Crossbar to port record
  ``x1_valid`` of lane group 3 reaches ``u_port3`` across the top's strip
  through five BUFx2 repeaters at 60 to 75 ps of slew, with the launch
  clocked 68 ps after the capture.

The output ports of the partition read 3.7 to 8.5 ps harsher in the flow than
at sign-off (run r6), so the 1.1 ps there was left alone.

Attempt 1: SLVT in repair and a bank clock buffer of its own size
-----------------------------------------------------------------

Each class was missed by at most 22 ps and by cell delay more than by
structure, so attempt 1 changes no RTL and no floorplan:

- SLVT joins the repair of placement, clock tree and routing at both levels
  (``ASAP7_USE_VT`` = LVT RVT SLVT, ``TOP_VTS`` = L R SL). LVT stays first,
  so flops, clock buffers, taps and ties are unchanged. This serves the
  fill-count loop, the salt read and the crossbar wire.
- Each bank's clock buffer is a BUFx16f (``BANK_CLOCK_BUFFER``), fed from the
  same tree net as before. This serves the bank read.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 12 12

   * - Level
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - SLVT
   * - partition
     - detailed route
     - +2.9
     - 0
     - +6.3
     - 14.5%
   * - partition
     - sign-off
     - +4.9
     - 0
     - +6.3
     - 14.5%
   * - top
     - detailed route
     - +28.4
     - 0
     - +5.4
     - 15.8%
   * - top
     - sign-off
     - +28.5
     - 0
     - +5.4
     - 15.8%
   * - five levels, flat
     - sign-off files
     - +28.9
     - 0
     - +5.4
     - 

.. figure:: ddu_top_f1_route.png

   The routed top of attempt 1, on the mended partition views.

Every register-to-register path of the routed partition has more than 15 ps
of setup. Its worst ends are its output ports (``uk_data`` +2.9 ps,
``im_data`` +3.5 ps in the flow). The top's worst is now the salt read at
+28.4 ps. The partition's sign-off run passed every check but ``record``,
which needs a row of the configuration in ``runs/signoff.csv``, at 36,206
placed cells, 0.77% of static drop and 64.3 mW of workload power. The top's
sign-off run, with ``--record``, passed every check but ``levels``, which
failed only because the partition's report said FAIL on ``record``: +28.5 ps
of setup at SS, +5.4 ps of hold at FF, 1.30% of static drop and 329.5 mW.
``make check-flat-timing-fast`` timed the five levels flat from these two
runs' files and passed all four sessions (func and shift at SS and FF)::

   worst setup slack 28.9 (u_part1 -> u_part1), 0 endpoints below zero
   worst hold slack 8.0 (u_part3 -> top), 0 endpoints below zero
   flat timing func slow: PASS
   worst setup slack 167.2 (top -> top), 0 endpoints below zero
   worst hold slack 5.4 (top -> top), 0 endpoints below zero
   flat timing func fast: PASS

The grade's equivalence proofs (``equiv-partition-fast``, ``equiv-top-fast``),
scan shift through all 14 and 71 chains, the floorplan checks (placed
utilization 48.9%) and the spare check passed on the same build.

The first top of attempt 1 read +15.5 ps, on partition views written with
the LVT and RVT libraries alone. Those views had lost every arc through an
SLVT cell, and the top's sign-off then read ``u_partN.scan_out[8]``, whose
last flop repair had made an SLVT ``SDFHx1``, as an asynchronous source
(crossings check). The
views, the early abstract and the partition's drop analysis now read the
flow's own threshold voltages (commit 13dd01c), and the top above is built on
the mended views.

Not yet run
-----------

The grade's hand-off views are left to the release run, as are the scan
spare flops (design review H14), which alter the base flow of every revision
and of the grade. The 0.869 ns target was met by the first attempt after the
reading, so no second or third attempt was made.
