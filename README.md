# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Routed top level of the speed grade with its four partitions, run r12](runs/ddu_top_r12_fast_route.png)

## Releases

Release 1.6 describes commit aea7043. It mends a fault of the top's lane
buffers found at the top's ports on release 1.5 (design review, H19), and
changes the top alone:

- Each lane buffer keeps a queue for each shard, so that a record that the
  holds keep in a lane waits only in front of later records of its own
  shard. The four queues share the lane's register file as lists of two-word
  pages, each with a front queue of three entries, and the lane offers one
  shard's head a cycle: a head of the oldest open batch that passes its hold
  test first, then any that passes it, the shards in an order that turns
  every cycle and differs between neighbouring lanes (design specification,
  Shard queues). A backlog of several shards then drains at up to eight
  heads a cycle beside the new records of another shard.
- The top holds eight open batches instead of four: the ranker counts the
  records of each batch by its number modulo eight, and the input stage's
  bound follows (Close tokens, Two-batch hold). A queued record keeps three
  bits of its batch number, neither its shard nor its table; the ranker
  keeps the table of each batch in the top.
- The top has 25 scan chains of its own instead of 15 (24 in `clk`), for its
  13,050 flip-flops, so `scan_in` and `scan_out` are 81 bits wide (interface
  specification, Top ports).
- The locked top testbench and top limits add streams whose stacks come in
  runs of eight beats in a changing order, and the goal
  `bench_batch_cycles_stack_orders` at most 32.0. Those streams ran at 47.87
  and 41.67 cycles a batch on release 1.5, and run at 32.00 (run q2).

The partition's RTL and its synthesized netlists are those of release 1.5.
The top's two synthesized netlists change, and `flow/netlists.sha256` holds
the new ones (from commit 827c913, development build d10). Every revision of
both levels is laid out again from a clean checkout. The ECO's scripts and
both metal fixes are those of 1.5, run on the new layouts.
The top's metal configuration names the spare flop that the metal fix now
takes for the forced flag, `spare_01_dff_0` (development build d10).

`check-netlists`, a step of `make signoff`, holds the synthesized netlists of
the base (which the ECO revision starts from) and of the metal revision at
both levels to the SHA-256 digests in `flow/netlists.sha256` (written by
`make netlist-digests`), so RTL added behind a define must leave them
unchanged. Release 1.6 changes the top's RTL, so the top's two digests were
written again from a synthesis of commit 827c913 (development build d10)
before release run r12; the partition's two are those of releases 1.3 to
1.5. A new version of the synthesis program of `tools/README.rst` or of the
kit's libraries can change them, and the digests are then written again from
a build that has passed sign-off.

Release run r12 (`runs/r12_release.rst`) measured every figure below: one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 58df4f2 with an
empty build, fast-forwarded to f03f9f5 while it ran (the top metal
configuration's crossing, before the metal revision was built, and the
project's own checks), with the steps after the top's ECO sign-off run by
hand in the same build and the top's sign-off runs one at a time; then
`make handoff` in that build, and the top's two routed equivalence proofs on
aea7043, which changes their options alone. `runs/r12_release.rst` lists
every step with its result.

Release 1.5 describes commit 6e649b2. It mends two faults of the top's batch
flow control found at the top's ports on release 1.4 (design review, H17 and
H18), and changes the top alone:

- Each partition takes its own close token of a batch once its own records
  of the batch have been granted and the batch's last beat has left the hash
  pipeline. The ranker counts, for every batch in the top and every shard,
  the records not yet granted, by batch number modulo four, and the input
  stage keeps the batches in the top within four numbers (design
  specification, Close tokens, Two-batch hold).
- Each partition's lag counts the tokens that it has taken and not drained,
  the drain hold is tested in each shard against its own partition, and a
  token waits until its partition has drained the batch two before (Drain
  hold). With the two changes the top's assertions hold when one partition
  takes its token late (`test_late_close`, H17), and balanced batches whose
  stacks come in runs of eight beats run at one batch per 32 cycles (H18,
  run q1).
- The locked top testbench and top limits add that case, that stream and
  its goal, `bench_batch_cycles_stack_runs` at most 32.0.
- The top's metal fix finds the response register's inverter through the
  buffers that repair put after its output, and decodes the state twice, once
  for the counters' write and once for the forced flag, so that no NOR2x1
  drives both across the registers block; the top metal configuration's
  crossing names the forced flag's new flop, `spare_07_dff_0` (development
  run d9b, on a copy of run r9's build).

The partition's RTL and synthesized netlists are those of 1.4. The top's two
synthesized netlists change, and `flow/netlists.sha256` holds the new ones
(from commit 0147500). Every revision of both levels is laid out again from
a clean checkout. The ECO's scripts and the partition's metal fix are those
of 1.4, run on the new layouts.

The top's two synthesized netlists of release 1.5 were written from a
synthesis of commit 0147500 (development build d9) before release run r9,
which found all four equal.

One `make signoff` from a clean checkout of 4fee68e, fast-forwarded to
6e649b2 before the top's metal revision, and `make handoff` in the same build
(release run r9, `runs/r9_release.rst`) measured release 1.5's figures. The
steps before the top's metal revision read neither file that 6e649b2
changes. All eight sign-off runs gave SIGNOFF PASS, `signoff/pending` is
empty, and every project check passed.

Release 1.4 describes commit 0308057. It adds a speed grade and mends four
faults of the metal revision that a reading of release 1.3 found (design
review, H12 to H15), and one that its first release run found (H16):

- A speed grade, `fast`, for the 9.2 Gb/s HBM3E bin: `clk` at 0.869 ns
  (1.150 GHz), a base of its own with its own mask set, built by the base
  flow under `build/fast` from the RTL with the saturating counters
  (`DDU_SATURATING_COUNTERS`), with SLVT allowed in repair at both levels
  and a stronger clock buffer on each slot bank (design specification,
  Speed grade; run f1). It keeps the outline, pins and pin order of 1.3, and
  is signed off as `ddu_partition-fast` and `ddu_top-fast`.
- The spare flops are scan flops (`SDFHx1`) with their data, scan input and
  scan enable tied, and the metal fix stitches every flop that it takes into
  the nearest chain of its clock by rewiring alone, so the metal revision is
  full scan (H14, run s1). The metal revision has its own scan, floorplan
  and spare checks.
- The metal fix reads the constraints again after each extraction, as
  sign-off does (H12). The top's metal crossing names the one spare flop
  that holds the forced flag, and `make metal-records` fails on any other
  (H13). The top's metal setup loss of release 1.3 is traced to the launch
  clock (H15, run m9).
- `check-netlists` holds the synthesized netlists of the base and of the
  metal revision to those of release 1.3, and `check-spares-*` holds every
  revision's spares to the base's map (run c1).
- Each of the top's spare groups carries six `AND2x2` and `OR2x2` and three
  `INVx1`, the top's metal fix drives the forced flag's trunk through a root
  buffer, and its placement keeps patch gates within 40 um of the weak
  existing drivers that they read (H16, runs s2 and s3). Release run r7, of
  commit a986d3f with four of each a group, failed the top's metal revision
  on ten pins over the slew limit (`runs/r7_release.rst`).

The base and the ECO revision keep the RTL of 1.3, and their synthesized
netlists are those of 1.3 (`check-netlists`), but their layouts differ
from 1.3's because the spare flops changed, and the top's also because its
spare mix changed, so all three revisions are released again.

One `make signoff` from a clean checkout of 0308057 (release run r8,
`runs/r8_release.rst`) measured release 1.4's figures, and `make handoff` ran
in the same build and passed for all four revisions.

Release 1.3 describes commit 5b80579. It keeps the RTL of release 1.2 for the
base and the 1.050 GHz revision, whose synthesized netlists are byte for byte
those of 1.2, and adds these:

- Spare cells in both levels, about 1% of each level's cells in groups spread
  over the partition's core and over the top's northwest area and strip
  (design specification, Spare cells). Both levels were closed again with
  them at 1.000 GHz, frozen, and taken to 1.050 GHz by a new timing ECO.
- A third revision, `metal`, in which every register-ring counter saturates
  at 2^32 - 1 instead of wrapping. The change is a parameter that is off in
  the base and the ECO revision. It is made in metal alone on the routed ECO
  revision of each level, on spare cells, with no cell added, removed, moved
  or resized, under sign-off configurations of its own, `ddu_partition-metal`
  and `ddu_top-metal`.
- Mends of five faults that a reading of the 1.2 hand-off found (design
  review, H6 to H10): the hand-off SDC is written from each sign-off run's
  parasitics per corner and re-timed against sign-off, the shift views read
  the libraries as sign-off does and every chain end is checked, the top's
  L comes with the one-layer LEF fragment that the kit lacks, the flow's
  extraction is sign-off's, and the flat check no longer falls back on the
  flow's files.
- A metal fix that reroutes only the nets it touches, clear of the top's
  metal over the partitions (design review, H11), found by the first two
  release runs.

One `make signoff` from a clean checkout of 5b80579 (release run r6,
`runs/r6_release.rst`) measured release 1.3's figures, and `make handoff` ran
in the same build. All six sign-off runs gave SIGNOFF PASS, and every project
check passed. The two runs before it failed only on the top's metal
revision: run r4 (`runs/r4_release.rst`, commit 0c3c0dc) on LVS and routing,
where the metal fix had moved untouched nets and put partition wires under
the top's supply, and run r5 (`runs/r5_release.rst`, commit a71e7d1) on
routing, against the partition's metal abstract.

Release 1.2 describes commit 1760819. It keeps the RTL, outline, pins, macros
and clock structure of release 1.1 and mends five faults that a reading of
the 1.1 hand-off found (design review, H1 to H5):

- The register files' setup and hold requirements take the same 10% derate
  as their delays, so a hold of 50 ps is checked as 55 ps. Under it the top
  of release 1.1 misses hold at FF by 2.9 ps (3.1 ps at 1.050 GHz).
- `ukK_ready` and `imK_ready` have 475 ps of input delay, the budget of the
  data that the top sends the gather engines, instead of the loader's 380 ps.
- `make signoff` times the 1.050 GHz revision flat as well, after its
  sign-off. Release 1.1's ECO revision misses hold there by 1.7 ps at SS.
- The top's abstract is the L, with nothing over the link engine's quarter.
  Both levels and revisions have `shift` timing views, and the integration
  notes list exactly what `make handoff` writes, which a check compares.
- The benches kill five of the nine drawn mutants that survived release 1.1,
  one of them through a new interface rule (stream data holds the last beat
  while valid is low). The other four cannot change what the ports show, and
  the design specification lists them under Known weaknesses.

Both levels were closed again in the layout flow, whose routed repair of the
top now pads hold to 10 ps, and taken to 1.050 GHz by a new timing ECO in one
round. One `make signoff` from a clean checkout of 1760819 (release run r3,
`runs/r3_release.rst`, 84 minutes) gave SIGNOFF PASS for all four
runs, and `make handoff` ran in the same build. The record of run r3 gives
its figures; its boundary table was made by `report-boundary-timing` as
mended in commit 2858733, rerun on the same build.

Release 1.1 is commit c7c1bbf (release run r2, `runs/r2_release.rst`). It
gave the allocator's records candidate slots of their own and added the
two-batch hold, which took the worst record order from 47.79 to 32.00 cycles
a batch. Its figures rest on the constraints that H1 to H3 correct, and its
hand-off on the views that H4 corrects.

Release 1.0 is commit 977e120 (release run r1, `runs/r1_release.rst`). It
measured setup +5.7 ps and hold +5.8 ps in the partition and setup +26.1 ps
and hold +1.7 ps in the top at 1.000 GHz, and the worst record order at
47.79 cycles a batch, which was its one open item.

To rebuild a release, check its commit out into an empty folder and run
`make signoff`, then `make handoff`. Sign-off compares the committed limits
with the locked limits of the machine. Each release was signed off under the
limits below. A rebuild of 1.0 as committed fails the lock check, because its
limits predate the worst-order goal, and with the current limits in their
place it fails that goal as well (47.79 cycles a batch against 32).

| Release | Commit | Top limits, SHA-256 | Partition limits, SHA-256 | Goals |
|---|---|---|---|---|
| 1.0 | 977e120 | d99d2c80ecb0... | d721ba41c534... | `bench_batch_cycles` at most 32, `bench_readout_latency_cycles`, `die_area_um2` of both levels |
| 1.1 | c7c1bbf | 56b2c6d0839f... | d721ba41c534... | as 1.0, and `bench_batch_cycles_worst_order` at most 32 |
| 1.2 | 1760819 | 56b2c6d0839f... | d721ba41c534... | as 1.1 |
| 1.3 | 5b80579 | 56b2c6d0839f... | d721ba41c534... | as 1.1 |
| 1.4 | 0308057 | 56b2c6d0839f... | d721ba41c534... | as 1.1, with `period_ns` at most 0.869 in the speed grade's own configurations |
| 1.5 | 6e649b2 | bb24bbc98505... | d721ba41c534... | as 1.4, and `bench_batch_cycles_stack_runs` at most 32 |
| 1.6 | aea7043 | 52bf124d286a... | d721ba41c534... | as 1.5, and `bench_batch_cycles_stack_orders` at most 32 |

The digests are those of `signoff/ddu_top.limits.toml` and
`signoff/ddu_partition.limits.toml` at each commit.

## Targets and results of release 1.6

Every figure below is from run r12 unless its row names another run. Setup is
at SS and hold at FF unless a row says otherwise. The speed grade is timed at
0.869 ns, the ECO and metal revisions at 0.952 ns and the base at 1.000 ns.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition, 1.000 GHz | SIGNOFF PASS | PASS: setup +2.7 ps, hold +8.1 ps | run r12 |
| Sign-off, partition, 1.050 GHz | SIGNOFF PASS | PASS: setup +2.1 ps, hold +8.1 ps | run r12 |
| Sign-off, partition, metal fix | SIGNOFF PASS | PASS: setup +2.7 ps, hold +5.1 ps | run r12 |
| Sign-off, partition, 1.150 GHz | SIGNOFF PASS | PASS: setup +5.5 ps, hold +7.2 ps | run r12 |
| Sign-off, top, 1.000 GHz | SIGNOFF PASS | PASS: setup +26.2 ps, hold +5.1 ps | run r12 |
| Sign-off, top, 1.050 GHz | SIGNOFF PASS | PASS: setup +7.1 ps, hold +9.6 ps | run r12 |
| Sign-off, top, metal fix | SIGNOFF PASS | PASS: setup +6.5 ps, hold +9.9 ps | run r12 |
| Sign-off, top, 1.150 GHz | SIGNOFF PASS | PASS: setup +13.2 ps, hold +5.1 ps | run r12 |
| Flat timing, all five levels, 1.000 GHz | no negative slack | setup +25.7 ps (in the top), hold +5.1 ps (in the top) | `check-flat-timing` |
| Flat timing, all five levels, 1.050 GHz | no negative slack | setup +3.8 ps (inside a partition), hold +8.1 ps (inside a partition) | `check-flat-timing-eco` |
| Flat timing, all five levels, metal fix | no negative slack | setup +2.5 ps (inside a partition), hold +5.0 ps (inside a partition) | `check-flat-timing-metal` |
| Flat timing, all five levels, 1.150 GHz | no negative slack | setup +6.1 ps (inside a partition), hold +5.0 ps (in the top) | `check-flat-timing-fast` |
| SLVT | at most 25% of each level's cells | base and ECO under 1%; speed grade 13.0% of the partition placed (15.9% routed) and 4.8% of the top | `check-floorplan-*`, `eco/*/summary.txt` |
| Timing ECO | at most 3% of each level's instances, spares untouched | one round each: partition 96 (0.27%), top 715 (1.16%, 588 of them added buffers); no spare changed | `eco/`, `check-spares-eco` |
| Metal fix | no cell added, removed, moved or resized | none at either level; 109 gates on spares in the partition and 126 in the top | `check-metal-*`, sign-off `frozen` |
| Metal fix, rerouting | only the touched nets | 190 and 203 touched nets routed again; no untouched net's wiring changed | `check-metal-*` |
| Full scan of every revision | every flop on a chain but the synchronizer stages and free spares | base, metal and speed grade pass at both levels; the metal fix stitched its 10 and 9 flops into chains | `check-scan-*` |
| Synthesized netlists | base and metal revision: the partition's as in releases 1.3 to 1.5, the top's as synthesized from commit 827c913 | equal at both levels | `check-netlists` |
| Equivalence | ECO netlist equal to the frozen netlist and the RTL; metal and speed grade netlists equal to the RTL with saturating counters | proved: the partition's placed, routed and ECO netlists equal to its RTL, its metal netlist to the RTL with saturating counters; the top's synthesized and routed ECO netlists equal to its RTL, its routed metal netlist to the RTL with saturating counters; the speed grade's routed partition and synthesized top equal to their RTL; and the ECO netlists of both levels equal to the base's routed netlists register by register. The top's proofs take the lane buffers' head record as the one place where the RTL's x may be any value, and its routed proofs start from both resets (`flow/equiv.mk`); the metal proof names the RTL's counter flags after the spares that hold them | `equiv-*`, sign-off `equiv` and `rtl` |
| Spare cells | about 1% of each level's cells | partition 396 (18 groups, 1.1%), top 513 (19 groups, 1.3%, with six AND2x2 and OR2x2 and three INVx1 a group), scan flops among them | `check-spares-*` |
| Spare cells kept | every spare of the base's map in each revision with its cell, place and orientation, and with its ties unless the metal fix uses it | kept in all revisions at both levels | `check-spares-*` |
| Partition outline | at most 14,600 um2, 48% utilization within one point on the placed database | 114 x 126 um (14,364 um2) in every revision | `check-floorplan-partition`, sign-off `size` |
| Top outline | at most 153,000 um2 | 501.1 x 300.2 um (150,456 um2) in every revision | sign-off `size` |
| Throughput, hashed keys | one 256-ID batch per 32 cycles | 32.00 cycles | top bench `workload` |
| Throughput, worst record order | one batch per 32 cycles | 32.00 cycles | top bench `worst_order` |
| Throughput, stacks in runs of eight beats, worst drain | one batch per 32 cycles | 32.00 cycles, `s_axis_tready` never low | top bench `worst_order` (`bench_batch_cycles_stack_runs`; run q2 for the ready) |
| Throughput, the same in a changing order of the stacks | one batch per 32 cycles | 32.00 cycles, reversed in every other pair of batches and drawn for each batch, `s_axis_tready` never low; 32.00 in all 690 streams of a probe, in orders reversed, rotated and drawn | top bench `worst_order` (`bench_batch_cycles_stack_orders`; run q2) |
| Read-out latency | at most 11 cycles | 9 | partition bench |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | partition 29 and 20, top 28 and 19, in every revision and the speed grade | sign-off `mutants` |
| Mutants of the new logic | every one caught | 71 of 71: 25 of the candidate slots, the drain hold, the close tokens, the bound on open batches and the shard queues, and 46 of the saturating counters (69 of 71 in the sequence, before two mutants were mended; run again in the same build) | `check-new-mutants` |
| Static IR drop | 1% partition, 2% top | partition 0.68/0.60% (base), 0.71/0.62% (ECO and metal), 0.77/0.67% (speed grade); top 1.05/1.14% (base), 1.11/1.19% (ECO and metal), 1.11/1.30% (speed grade), VDD/VSS | sign-off `ir` |
| Power (workload) | none | a partition 56.8 mW (base), 59.2 mW (ECO and metal), 64.2 mW (speed grade); the top with its partitions 297.0 (base), 309.4 (ECO and metal) and 336.0 mW (speed grade) | sign-off `power` |

Flow against sign-off (design review, H9), setup at SS and hold at FF in ps,
from run r12:

| Level and revision | Setup, flow | Setup, sign-off | Hold, flow | Hold, sign-off |
|---|---|---|---|---|
| partition, base | -2.1 | +2.7 | +8.1 | +8.1 |
| partition, ECO | -2.1 | +2.1 | +8.1 | +8.1 |
| partition, metal | -1.8 | +2.7 | +5.0 | +5.1 |
| partition, speed grade | -0.2 | +5.5 | +7.2 | +7.2 |
| top, base | +25.7 | +26.2 | +5.1 | +5.1 |
| top, ECO | +6.6 | +7.1 | +9.9 | +9.6 |
| top, metal | +6.5 | +6.5 | +9.8 | +9.9 |
| top, speed grade | +12.4 | +13.2 | +5.0 | +5.1 |

The partition's layouts repeat those of run r9 (the same ECO database, byte for
byte), and so do its figures. The partition's setup reads 4.2 to 5.7 ps worse
in the flow, a pessimism of the router's timer on the port paths
(`tools/README.rst`). The metal fix starts from the ECO round's own figures
(H12).

The metal fix of each level, from `eco/*/metal.txt` and `check-metal-*` of run r12:

| Metal fix | Partition | Top |
|---|---|---|
| gates on spare cells | 109 | 126 |
| spares used | INV 9, NAND2 10, NOR2 8, AND2 36, OR2 19, AOI21 10, OAI21 7, SDFH 10 | INV 16, NAND2 15, NOR2 6, AND2 28, OR2 39, AOI21 4, OAI21 4, AO22 4, XOR2 1, SDFH 9 |
| flops stitched into a scan chain | 10 | 9 |
| nets touched and routed again | 190 | 203 |
| tie nets left with their tie cell alone | 0 | 0 |
| untouched nets whose wiring changed | 0 of 36,285 | 0 of 65,954 |
| layers changed | M1 to M5 | M1 to M7 |
| setup at SS, sign-off, ECO and metal | +2.1 ps, +2.7 ps | +7.1 ps, +6.5 ps |
| pins over the slew limit | 0 | 0 |

The speed grade met 0.869 ns at the first attempt after the paths were read
by class (run f1): SLVT in repair and a BUFx16f on each bank's clock pins,
with no change to the RTL, the floorplan or the pins. A chip of the 9.2 Gb/s
bin takes the speed grade, and one of the 8.0 or 8.4 Gb/s bin the metal
revision (integration notes, Speed grade).

The timing views of every level rest on the register files' typical-only
views, derated by 10% on delays and on setup and hold requirements, so every
figure through a register file is an estimate.

## Open items and weaknesses

`signoff/pending` is empty. Run r12 gave SIGNOFF PASS for all eight runs:
the base, ECO and metal revisions and the speed grade of both levels. Every
project check of `make signoff` and of `make handoff` has passed in run r12's
build: `check-new-mutants`, both floorplan checks and both routed equivalence
proofs of the top when run again there after the changes that
`runs/r12_release.rst` lists. `make ci` passed in CI on commit 34fdf81, whose
RTL, constraints and flow are those of f03f9f5, and in a clean checkout of
ba040e4, whose flow and checks are those of aea7043, with an empty build
(1607 s). No item is open.

These stand as known weaknesses:

- The top's metal revision loses setup against the ECO revision at
  sign-off: +7.1 ps to +6.5 ps in run r12, not traced (+6.6 ps to +4.5 ps in
  run r9, on the counters' carry chain; run r6's loss was traced to the
  fix's wires beside the crossbar's clock trunk, run m9,
  `runs/m9_metal_paths.rst`).
- The top's routed netlists are proved equal to the RTL only from both
  resets, for the states that follow them: from any state at all the proof
  found no relation between their registers. The metal proof also needs the
  RTL's counter flags and held response named after the spare flops and the
  response register that hold them in the netlist, which it takes from the
  metal fix's report; names guide the pairing and change no logic. The
  proof's outcome depends on its time budget: with 1800 s the ECO netlist
  was undecided, with 2400 s proved (`tools/README.rst`). A fault in the
  metal fix's saturation logic that shows only after 2^31 counts left the
  proof undecided rather than different (run r12), so such a fault fails
  the check without a trace to show it.
- The metal fix's placement of its patch is annealed from a seed that is a
  setting of each level. The partition uses seed 3: with scan flops as
  spares, seed 1 laid the address decode, terms and mask enable across the
  partition at -54.8 ps of setup, and seeds 2 to 5 gave -15.4 to -1.8 ps
  (run s1). The wire cost sees neither the patch's longest paths nor slew.
  It keeps gates near weak drivers by reach alone: the top's reach for
  existing nets, 40 um, was chosen between 60 and 40 um on one layout
  (run s3), where 60 um left four pins over the slew limit. A patch gate
  whose loads lie on both sides of a block is split in the patch's own
  description: on run r9's layout one NOR2x1 for the decode state broke the
  limit at two pins until the state was decoded twice (run d9b). The slew of
  another fix is known only after it is routed, from the fix's own report.
- The top's spare groups carry six AND2x2 and OR2x2 and three INVx1 each,
  sized for the response fix of release 1.4; a fix that needs more of one
  kind around one block may again run short there.
- The stitched spare flops are the worst hold of the partition's metal
  revision at FF (+5.1 ps, run r9), because a spare flop
  sits on a leaf up to 60 ps later than the chain element before it. A
  stitch chosen by the clock arrivals at both ends would keep more.
- The partition's metal abstract keeps the ECO revision's cover over the
  wires that the fix took away, so it shows more metal than there is. The
  top's own metal fix routes against the ECO abstract inside its database,
  and only the top's sign-off, which reads the metal abstract, checks its
  wires against the partition's new ones.
- The partition's flow reads setup 4.2 to 5.7 ps harsher than sign-off
  (runs r7 to r9), because the router's timer times an output delay against a
  reference pin from the reference register's early arrival with
  reconvergence credit, and picks a different mean-arrival register. It is
  pessimistic only; its hold agrees with sign-off within 0.1 ps
  (`tools/README.rst`).
- The metal revision's netlists are not simulated near the counters' top:
  a routed netlist takes no deposit, and the sign-off runs never bring a
  counter near 2^32. The equivalence proofs against the RTL with the
  saturating counters cover them, and the deposit benches cover that RTL.
- Allocation worst case: the bound of 32 cycles a batch rests on a search of
  the allocator's model (21 cycles a batch with every record queued) and on
  a cycle model of the stream, not on a proof. No order is known to be
  slower, and none has been shown impossible.
- In the stream the allocators seldom wait, so the `worst_order` run shows
  the order reaching them by sending it one stack at a time as well.
- Three drawn mutants survive both benches, because they cannot change what
  the ports show (design specification, Known weaknesses). Two of those
  reasons rest on proofs run once outside the project's checks, and one on
  reasoning with a monitor, not on a proof.
- The flat timing check counts the port budgets from the mean clock arrival
  of all registers of the block, the partitions' included, and the top's
  sign-off from those of the top alone, so the two read port paths apart.
- `check-handoff-timing` compares the worst setup and hold of each delivered
  view with sign-off's, not every port path, so a wrong reference register
  shows only where a port path is the worst. The typical corner's SDC is
  written but not re-timed, and the partition's `func` Liberty views come
  from the layout flow, on sign-off's extraction.
- The top's own `shift` sign-off times the partitions with their `func`
  views, and the flat check is what times the partitions' chain ends in
  `shift` (integration notes, Views).
- The allocator's exclusion carries a redundant term: records of one row
  never share a candidate, so excluding a record's own row would change
  nothing. `check-new-mutants` therefore mutates the exclusion elsewhere.
- A record of batch b + 2 waits in its shard's queue in the lanes for its
  own partition's drain of b. In the streams whose stacks come in runs of
  eight beats, one batch per 32 cycles holds because the lanes' heads clear
  each shard's backlog during the next stacks' runs. The probe of run q2
  found no slower stream in 690 (at three periods, in orders reversed,
  rotated and drawn at random), and two in which `s_axis_tready` fell for
  one cycle and for two, which the rate absorbed. It is not a proof.
- The lane buffers' room for a lane of one shard is 54 words and three
  front entries above the six records in flight, against 58 words and three
  entries in release 1.5. The `skew` run, in which two partitions take four
  records a cycle and `s_axis_tready` must not fall, passes, but failed by
  one cycle with two front entries a shard (run q2), so its margin is small.
- The lane buffers' head choice (the oldest open batch first, the shards in
  a turning order) and their read order change only the rate. The benches'
  verdicts do not judge the rate, so `check-new-mutants` mutates only the
  decisions whose mutants a bench fails, and the figures of sign-off's goals
  hold the rest.
- The top synthesizes to 50,291 cells of its own against sign-off's limit of
  51,000 (34,000 planned): 50,145 by sign-off's count in run r12, and 50,645 in the speed grade, so little room is left for
  logic added to the top.
- The input stage's bound on open batches counts the beat at the pin
  register and the beat being taken as if each ended a batch, so with
  one-beat batches `s_axis_tready` falls while the lanes still have room.
  Batches shorter than 32 beats have no rate target.
- Sign-off's draw of the top has a mutant that the benches do not catch
  although the ports could show it: 19, `u_buffer6.u_ram.write_enable`
  stuck at 1, writes words that no list holds unless a lane has no free page
  left, which no run of the locked top testbench reaches (one free page at
  least, run q2; design specification, Known weaknesses).
- The partition's metal fix, from an ECO revision with the same changes and
  figures as in run r8 and at the same thread count, routed its 81 nets with
  changed pins with slightly different shapes in run r9 (one net more or
  fewer on M2, M4, M5 and VIA34), with the same gates, nets and figures, so
  the fix's routing may not repeat exactly.
- `report-boundary-timing` reads the base and ECO sign-off runs only, not
  the metal revision or the speed grade.

## Building

The repository builds from its own checkout with the installed tools. The
sign-off command `signoff` is required: it is the project's sign-off, and only
its SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
programs and the step each one runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the benches' port widths, sources, benches, coverage and mutants of both levels, the saturating counters' deposit benches, coverage and mutants, the partition through placement with its checks, equivalence of the placed partition and the synthesized top, early sign-off of both levels, and the floorplan check |
| `make bench` | both testbenches |
| `make gds-partition views-partition` | the partition to GDS and its views for the top |
| `make gds-top` | the top to GDS, with the partitions' layouts merged |
| `make signoff` | every level and revision from a clean checkout to GDS (the base, the timing ECO, the metal fix and the speed grade), the sign-off command on each, then the project's own checks, the flat timing of the four revisions and `report-boundary-timing` (`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`) |
| `make gds-partition-fast gds-top-fast` | the speed grade at 0.869 ns under `build/fast` |
| `make handoff` | the hand-off views of the four revisions of each level under `build/handoff/`: database, DEF, GDS, LEF (the top's as the L, with its `OVERLAP` layer fragment), Liberty of both modes and SPEF and SDC of each mode at each corner, netlist, pin order, spare-cell map and ECO records, then `check-top-abstract`, `check-handoff-list`, `check-shift-views` and `check-handoff-timing` |
| `python3 model/alloc_order.py` | the search for the allocator's worst record order (`--emit` rewrites the bench's order, `--rule 1.0` searches the rule of release 1.0) |

`build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the shared wrappers |
| `macros/` | simulation models of the two register files |
| `tb/` | the partition and top testbenches, and the worst record order that the model's search wrote |
| `model/` | the reference model, the vector generator and the allocator's model with its search |
| `tests/` | model and check tests, and generated vectors in `tests/cases/` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout scripts and make rules, by level and stage |
| `scripts/` | database scripts and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records and pictures |
| `eco/` | the ECO rounds' changed-instance lists and counts, written by `make eco-records`, and each level's metal fix (`metal.txt`), written by `make metal-records` |
| `tools/` | everything that names the team's programs |
