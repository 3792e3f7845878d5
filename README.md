# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Routed top level of the metal revision with its four partitions, run r6](runs/ddu_top_r6_route.png)

## Releases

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

`check-netlists`, a step of `make signoff`, holds the synthesized netlists of
the base (which the ECO revision starts from) and of the metal revision at
both levels to those of run r6, by the SHA-256 digests in
`flow/netlists.sha256` (written by `make netlist-digests`), so RTL added
behind a define must leave them unchanged. Synthesized again from commit
b485552, all four came out equal, and so did the base's two from a checkout
of release 1.2 (1760819), with the synthesis program of `tools/README.rst`.
A new version of that program or of the kit's libraries can change them,
and the digests are then written again from a build that has passed
sign-off.

One `make signoff` from a clean checkout of 5b80579 (release run r6,
`runs/r6_release.rst`) measured every figure below, and `make handoff` ran in
the same build. All six sign-off runs gave SIGNOFF PASS, and every project
check passed. The two runs before it failed only on the top's metal
revision: run r4 (`runs/r4_release.rst`, commit 0c3c0dc) on LVS and routing,
where the metal fix had moved untouched nets and put partition wires under
the top's supply, and run r5 (`runs/r5_release.rst`, commit a71e7d1) on
routing, against the partition's metal abstract.

Since release 1.3 the spare flops are scan flops, and the metal fix stitches
each flop that it takes into the nearest scan chain of its clock by rewiring
alone, so the metal revision is full scan (design review, H14). The metal
revision has scan and floorplan checks of its own in `make signoff`, and the
top's metal sign-off names the one spare flop that holds the forced flag
(H13). Run s1 (`runs/s1_spare_scan.rst`) built all three revisions of both
levels with these changes. The figures below are those of release 1.3.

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

The digests are those of `signoff/ddu_top.limits.toml` and
`signoff/ddu_partition.limits.toml` at each commit.

## Targets and results of release 1.3

Every figure below is from run r6 unless its row names another run. Setup is
at SS and hold at FF unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition, 1.000 GHz | SIGNOFF PASS | PASS: setup +4.2 ps, hold +7.8 ps | run r6 |
| Sign-off, partition, 1.050 GHz | SIGNOFF PASS | PASS: setup +4.9 ps, hold +7.8 ps | run r6 |
| Sign-off, partition, metal fix | SIGNOFF PASS | PASS: setup +3.9 ps, hold +7.8 ps | run r6 |
| Sign-off, top, 1.000 GHz | SIGNOFF PASS | PASS: setup +7.5 ps, hold +4.3 ps | run r6 |
| Sign-off, top, 1.050 GHz | SIGNOFF PASS | PASS: setup +2.2 ps, hold +9.9 ps | run r6 |
| Sign-off, top, metal fix | SIGNOFF PASS | PASS: setup +0.6 ps, hold +9.4 ps | run r6 |
| Flat timing, all five levels, 1.000 GHz | no negative slack | setup +0.9 ps (inside a partition), hold +4.3 ps (in the top) | `check-flat-timing` |
| Flat timing, all five levels, 1.050 GHz | no negative slack | setup +1.6 ps (inside a partition), hold +7.8 ps (inside a partition) | `check-flat-timing-eco` |
| Flat timing, all five levels, metal fix | no negative slack | setup +0.2 ps (in the top), hold +7.8 ps (inside a partition) | `check-flat-timing-metal` |
| Timing ECO | at most 3% of each level's instances, spares untouched | one round each: partition 138 (0.38%), top 262 (0.69%, 209 of them hold buffers); SLVT 0.4% and 0.0%; no spare changed | `eco/` |
| Metal fix | no cell added, removed, moved or resized | none at either level; 109 gates on spares in the partition and 124 in the top | `check-metal-*`, sign-off `frozen` |
| Metal fix, rerouting | only the touched nets | 175 and 197 touched nets routed again; no untouched net's wiring changed | `check-metal-*` |
| Synthesized netlists | those of release 1.3 | base and metal revision equal at both levels, synthesized again from b485552 | `check-netlists` |
| Equivalence | ECO netlist equal to the frozen netlist and the RTL; metal netlist equal to the changed RTL and its resynthesis | proved at both levels and every revision | `equiv-*`, sign-off `equiv` and `rtl` |
| Spare cells | about 1% of each level's cells | partition 396 (18 groups), top 418 (19 groups) | `build/handoff/*/*_spares.csv` |
| Spare cells kept | every spare of the base's map in each revision with its cell, place and orientation, and with its ties unless the metal fix uses it | kept in all three revisions at both levels; 109 and 124 used by the metal fix, the other 287 and 294 tied, on run r6's build after the run | `check-spares-*` |
| Partition outline | at most 14,600 um2, 48% utilization within one point on the placed database | 114 x 126 um (14,364 um2), 48.6% placed, 50.2% routed | `check-floorplan-partition` |
| Top outline | at most 153,000 um2 | 501.1 x 300.2 um (150,456 um2) | sign-off `size` |
| Partition size | about 25,000 cells, 8 macros | 30,529 cells in synthesis, 36,056 routed, 8 macros | sign-off `size` |
| Top's own logic | about 17,000 cells, 8 macros | 27,162 cells in synthesis, 38,054 (base) routed, 8 macros | sign-off `size` |
| Throughput, hashed keys | one 256-ID batch per 32 cycles | 32.00 cycles | top bench `workload` |
| Throughput, worst record order | one batch per 32 cycles | 32.00 cycles | top bench `worst_order` |
| Read-out latency | at most 11 cycles | 7 from the read, 9 from the close | partition bench |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | partition 29 and 20, top 28 and 19 | sign-off `mutants` |
| Mutants of the new logic | every one caught | 58 of 58 in run r6: 12 of the candidate slots and the drain hold and 46 of the saturating counters | `check-new-mutants` |
| Mutants of the saturating counters | every one caught | 46 of 46 in run r6, among the 58 above; 46 of 46 alone in `make ci` at a71e7d1, whose RTL and benches are those of 5b80579 | `check-new-mutants`, `check-saturation-mutants` |
| Static IR drop | 1% partition, 2% top | partition 0.68/0.60% (base), 0.71/0.62% (ECO and metal); top 1.05/1.15% (base), 1.10/1.19% (ECO and metal), VDD/VSS | sign-off `ir` |
| Power (workload) | none | 56.8 mW a partition, 292.2 mW in all; 59.2 mW and 304.3 mW at 1.050 GHz, 304.4 mW with the metal fix | sign-off `power` |

The table below gives, for the base and ECO sign-off runs, the worst hold at
FF, the worst hold and setup at a register file's pins, and the worst path
from the ready inputs at SS, as `report-boundary-timing` read them in run r6
from the sign-off runs' databases and parasitics under the same constraints.
The step does not cover the metal revision.

| Run | Worst hold at FF | Register file pin, hold at FF | Register file pin, setup at SS | Ready inputs, setup at SS |
|---|---|---|---|---|
| partition, 1.000 GHz | +7.8 ps, `u_alloc.fill_map[78]` to the scan input of `fill_map[98]` | +16.7 ps, `u_alloc.write_half[2]` to `g_bank[3].u_bank.u_macro/waddr_in[4]` | +157.1 ps, `u_queue.taken_read_row[6]` to `g_bank[6].u_bank.u_macro/wdata_in[5]` | +4.3 ps, `uk_ready` to `u_uk_out.out_data_n[5]` |
| partition, 1.050 GHz | +7.8 ps, as at 1.000 GHz | +16.7 ps, as at 1.000 GHz | +109.1 ps, as at 1.000 GHz | +5.0 ps, as at 1.000 GHz |
| top, 1.000 GHz | +4.3 ps, `u_hash4.key[27]` to `u_buffer4.u_ram.u_macro/wdata_in[27]` | +4.3 ps, the same path | +342.7 ps, `u_input.t3_table[0]` to `u_buffer7.u_ram.u_macro/wdata_in[37]` | +178.5 ps, `uk3_ready` to `u_part3/uk_ready` |
| top, 1.050 GHz | +9.9 ps, `u_hash2.product_carry[2]` to `u_hash2.key[2]` | +10.4 ps, `u_hash5.key[29]` to `u_buffer5.u_ram.u_macro/wdata_in[29]` | +294.2 ps, as at 1.000 GHz | +131.7 ps, `uk0_ready` to `u_part0/uk_ready` |

Flow against sign-off (design review, H9), setup at SS and hold at FF in ps,
from run r6. The flow's figure is its stage's last report on the saved
layout, now on sign-off's own extraction:

| Level and revision | Setup, flow | Setup, sign-off | Hold, flow | Hold, sign-off |
|---|---|---|---|---|
| partition, base | -3.6 | +4.2 | +7.8 | +7.8 |
| partition, ECO | -3.6 | +4.9 | +7.8 | +7.8 |
| partition, metal | +0.2 | +3.9 | +7.8 | +7.8 |
| top, base | +7.3 | +7.5 | +4.4 | +4.3 |
| top, ECO | +1.8 | +2.2 | +9.9 | +9.9 |
| top, metal | +0.2 | +0.6 | +9.4 | +9.4 |

The top agrees within 0.4 ps on setup and 0.1 ps on hold, and the
partition's hold within 0.1 ps. The partition's setup reads 3.7 to 8.5 ps
worse in the flow, outside the 2 ps asked of it, because the router's timer
reads the partition's output ports 22 to 32 ps harsher than sign-off
(`runs/r6_release.rst`). The gap is pessimistic only.

The metal fix of each level, from `eco/*/metal.txt` and `check-metal-*` of run r6:

| Metal fix | Partition | Top |
|---|---|---|
| gates on spare cells | 109 | 124 |
| spares used | INV 9, NAND2 10, NOR2 8, AND2 35, OR2 20, AOI21 10, OAI21 7, DFF 10 | INV 16, NAND2 15, NOR2 5, AND2 27, OR2 39, AOI21 4, OAI21 4, AO22 4, XOR2 1, DFF 9 |
| spares left (of 396 and 418, ties included) | 287 | 294 |
| nets touched and routed again | 175 | 197 |
| untouched nets whose wiring changed | 0 of 36,314 | 0 of 41,974 |
| layers changed | M1 to M5 | M1 to M7 |
| setup at SS, sign-off, ECO and metal | +4.9 ps, +3.9 ps | +2.2 ps, +0.6 ps |

The timing views of every level rest on the register files' typical-only
views, derated by 10% on delays and on setup and hold requirements, so every
figure through a register file is an estimate.

## Open items and weaknesses

`signoff/pending` lists no open item: all six sign-off runs of release run
r6 gave SIGNOFF PASS.

These stand as known weaknesses:

- The top's metal revision has +0.6 ps of setup at SS in its sign-off and
  +0.2 ps in the flat timing (run r6), on the crossbar's paths to the port
  registers, whose cells the fix does not touch. The fix's new wires run on
  M6 and M7 beside three trunk nets of the crossbar's clock branch, whose
  launch clock arrives 1.5 to 1.8 ps later than in the ECO revision while
  the port registers' capture clock does not move (run m9,
  `runs/m9_metal_paths.rst`, from `make report-metal-paths`). Keeping the
  new wires off the trunk, or off M6 and M7, cost 2.1 to 6.8 ps more in the
  flow, so the fix's settings are unchanged. A later fix in metal there has
  no margin to spend.
- The partition's metal abstract keeps the ECO revision's cover over the
  wires that the fix took away (551 shapes), so it shows more metal than
  there is. The top's own metal fix routes against the ECO abstract inside
  its database, and only the top's sign-off, which reads the metal
  abstract, checks its wires against the partition's new ones.
- The partition's flow reads setup on its output ports 22 to 32 ps harsher
  than sign-off, because the router's timer times an output delay against a
  reference pin from the reference register's early arrival with
  reconvergence credit. It also picks a different mean-arrival register.
  The flow is therefore pessimistic on the partition's setup; its hold
  agrees with sign-off within 0.1 ps (`tools/README.rst`).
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
- Four drawn mutants survive both benches, because they cannot change what
  the ports show (design specification, Known weaknesses). Two of those
  reasons rest on proofs run once outside the project's checks, and two on
  reasoning with a monitor, not on a proof.
- The top's hold margin is 4.3 ps at FF in the base revision, on the write
  data of a lane buffer's register file (`u_hash4.key[27]`), whose view is
  typical only; the ECO revision has 9.9 ps.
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
- The drain hold waits for the slowest partition, and a record of batch
  b + 2 holds back the later records of its lane while it waits.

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
| `make signoff` | every level and all three revisions from a clean checkout to GDS (the base, the timing ECO and the metal fix), the sign-off command on each, then the project's own checks, the flat timing of the three revisions and `report-boundary-timing` (`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`) |
| `make handoff` | the hand-off views of the three revisions of each level under `build/handoff/`: database, DEF, GDS, LEF (the top's as the L, with its `OVERLAP` layer fragment), Liberty of both modes and SPEF and SDC of each mode at each corner, netlist, pin order, spare-cell map and ECO records, then `check-top-abstract`, `check-handoff-list`, `check-shift-views` and `check-handoff-timing` |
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
