# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Routed top level with its four partitions, run r3](runs/ddu_top_r3_route.png)

## Releases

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
runs and measured every figure below, and `make handoff` ran in the same
build.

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

The digests are those of `signoff/ddu_top.limits.toml` and
`signoff/ddu_partition.limits.toml` at each commit.

## Targets and results of release 1.2

Every figure is from run r3. Setup is at SS and hold at FF unless a row says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition, 1.000 GHz | SIGNOFF PASS | PASS: setup +3.6 ps, hold +3.4 ps | run r3 |
| Sign-off, partition, 1.050 GHz | SIGNOFF PASS | PASS: setup +6.2 ps, hold +5.1 ps | run r3 |
| Sign-off, top, 1.000 GHz | SIGNOFF PASS | PASS: setup +13.0 ps, hold +3.5 ps | run r3 |
| Sign-off, top, 1.050 GHz | SIGNOFF PASS | PASS: setup +7.4 ps, hold +3.5 ps | run r3 |
| Flat timing, all five levels, 1.000 GHz | no negative slack | setup +9.1 ps (inside a partition), hold +3.5 ps (in the top) | `check-flat-timing` |
| Flat timing, all five levels, 1.050 GHz | no negative slack | setup +7.1 ps (in the top), hold +3.5 ps (in the top) | `check-flat-timing-eco` |
| ECO changes | at most 3% of each level's instances | partition 183 (0.51%), top 189 (0.50%), one round each | `eco/` |
| ECO equivalence | ECO netlist equal to the frozen base netlist and to the RTL | proved at both levels | `equiv-*-eco`, `equiv-*-eco-base` |
| Throughput, hashed keys | one 256-ID batch per 32 cycles | 32.00 cycles | top bench `workload` |
| Throughput, worst record order | one batch per 32 cycles | 32.00 cycles; 21 allocator cycles a batch with every record queued | top bench `worst_order`, `model/alloc_order.py` |
| Throughput, random conflict-heavy batches | reported | longest batch 32 cycles | top bench `conflict_random` |
| Read-out latency | at most 11 cycles | 7 from the read, 9 from the close | partition bench |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | partition 29 and 20, top 28 and 19 | sign-off `mutants` |
| Partition outline | at most 14,600 um2, 48% utilization within one point | 114 x 126 um (14,364 um2), 48.4% placed, 50.0% routed | `check-floorplan-partition` |
| Top outline | at most 153,000 um2 | 501.1 x 300.2 um (150,456 um2) | sign-off `size` |
| Channels | at most 12 um | 10.42 um | `check-floorplan-top` |
| Partition size | about 25,000 cells, 8 macros | 30,529 cells in synthesis, 35,788 placed, 8 macros | sign-off `size` |
| Top's own logic | about 17,000 cells, 8 macros | 27,162 cells in synthesis, 38,154 placed, 8 macros | sign-off `size` |
| SLVT share | at most 25% per level | 0% base, 0.5% and 0.3% after the ECO | `eco/` |
| Static IR drop, 1.000 GHz | 1% partition, 2% top | partition 0.68% VDD, 0.60% VSS; top 1.05% VDD, 1.14% VSS | sign-off `ir` |
| Static IR drop, 1.050 GHz | 1% partition, 2% top | partition 0.71% VDD, 0.62% VSS; top 1.10% VDD, 1.19% VSS | sign-off `ir` |
| Power (workload) | none | 56.7 mW a partition, 290.9 mW in all; 59.1 mW and 303.0 mW at 1.050 GHz | sign-off `power` |

The table below gives, for each sign-off run, its worst hold at FF, the worst
hold and setup at a register file's pins, and the worst path from the ready
inputs at SS, as `report-boundary-timing` reads them in the sign-off runs'
databases and parasitics under the same constraints.

| Run | Worst hold at FF | Register file pin, hold at FF | Register file pin, setup at SS | Ready inputs, setup at SS |
|---|---|---|---|---|
| partition, 1.000 GHz | +3.4 ps, `rec_data[49]` to its pin register | +22.1 ps, `u_queue.g_bank[0].g_row[3].entry[9]` to `g_bank[0].u_bank.u_macro/wdata_in[9]` | +127.9 ps, `u_queue.taken_read_row[2]` to `g_bank[6].u_bank.u_macro/wdata_in[2]` | +3.6 ps, `im_ready` to `u_drain.im_outstanding[0]` |
| partition, 1.050 GHz | +5.1 ps, `rec_data[49]` to its pin register | +22.1 ps, as at 1.000 GHz | +79.9 ps, as at 1.000 GHz | +6.2 ps, `im_ready` to `u_im_out.out_data_n[69]` |
| top, 1.000 GHz | +3.5 ps, `u_hash5.key[13]` to `u_buffer5.u_ram.u_macro/wdata_in[13]` | +3.5 ps, the same path | +322.4 ps, `u_buffer7.ram_count[0]` to `u_buffer7.u_ram.u_macro/wen_in` | +148.1 ps, `im3_ready` to `u_part3/im_ready` |
| top, 1.050 GHz | +3.5 ps, as at 1.000 GHz | +3.5 ps, the same path | +274.4 ps, as at 1.000 GHz | +101.4 ps, `im3_ready` to `u_part3/im_ready` |

The top's slack counts the partitions by their timing views, and the flat
timing checks time all five levels together. Macro timing rests on the kit's
typical-only views, derated by 10% on delays and on setup and hold
requirements, so every figure through a register file is an estimate. The
runs and their records are in `runs/`: runs d1 and d2
(`runs/d2_release_1_2.rst`) are the development runs of release 1.2, and the
release run r3 rebuilt them from a clean checkout.

## Open items and weaknesses

Nothing is open in `signoff/pending`. These stand as known weaknesses:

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
- The top's hold margin is 3.5 ps at FF in both revisions, on the write data
  of a lane buffer's register file, whose view is typical only.
- The flat timing check counts the port budgets from the mean clock arrival
  of all registers of the block, the partitions' included, and the top's
  sign-off from those of the top alone, so the two read port paths apart
  (release 1.1's ECO revision: +14.6 ps against -1.7 ps on one input). Its
  timer also chose another mean-arrival register than sign-off on a
  partition read from its netlist alone (`tools/README.rst`).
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
| `make ci` | the test command: model tests, the benches' port widths, sources, benches, coverage and mutants of both levels, the partition through placement with its checks, equivalence of the placed partition and the synthesized top, early sign-off of both levels, and the floorplan check |
| `make bench` | both testbenches |
| `make gds-partition views-partition` | the partition to GDS and its views for the top |
| `make gds-top` | the top to GDS, with the partitions' layouts merged |
| `make signoff` | every level and both revisions from a clean checkout to GDS, the sign-off command on each, then the project's own checks, the flat timing of both revisions and `report-boundary-timing` (`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`) |
| `make handoff` | the hand-off views of both revisions of each level under `build/handoff/`: database, DEF, GDS, LEF (the top's as the L), Liberty of both modes and SPEF at each corner, netlist, SDC of each mode, pin order and ECO records, then `check-top-abstract` and `check-handoff-list` |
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
| `eco/` | the ECO rounds' changed-instance lists and counts, written by `make eco-records` |
| `tools/` | everything that names the team's programs |
