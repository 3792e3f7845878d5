# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Routed top level with its four partitions](runs/ddu_top_t8_route.png)

## Releases

Release 1.1 describes commit c7c1bbf. It removes the one open figure of
release 1.0: a continuous stream of the allocator's worst record order ran at
47.79 cycles a batch instead of 32. Each record of an allocator cycle now has
candidate slots of its own, so a bank conflict no longer holds back the rest
of the cycle, and the top holds the records of batch b + 2 in its lanes until
every partition has drained batch b (see the design specification, Slot
allocation, Two-batch hold and Throughput). Both levels were closed again at
1.000 GHz and taken to 1.050 GHz by a new timing ECO. Both revisions of both
levels give SIGNOFF PASS, the project's own checks pass, and `make handoff`
builds the hand-off views of both revisions. One `make signoff` from a clean
checkout of c7c1bbf (release run r2, `runs/r2_release.rst`, 80 minutes)
measured every figure of the table below, and `make handoff` ran in the same
build.

Release 1.0 is commit 977e120. To rebuild it, check that commit out into an
empty folder and run `make signoff`, then `make handoff`; its release run r1
(`runs/r1_release.rst`) took 69 minutes and gave SIGNOFF PASS for all four
runs. It measured setup +5.7 ps and hold +5.8 ps in the partition and setup
+26.1 ps and hold +1.7 ps in the top at 1.000 GHz, +5.7/+5.8 ps and
+6.4/+1.6 ps at 1.050 GHz, 14,136 and 148,291 um2 of die, and the worst
record order at 47.79 cycles a batch, which was its one open item.

## Targets and results of release 1.1

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition, 1.000 GHz | SIGNOFF PASS | PASS: setup +7.5 ps at SS, hold +9.2 ps at FF | run r2 |
| Sign-off, partition, 1.050 GHz | SIGNOFF PASS | PASS: setup +8.0 ps at SS, hold +8.9 ps at FF | run r2 |
| Sign-off, top, 1.000 GHz | SIGNOFF PASS | PASS: setup +12.3 ps at SS, hold +2.0 ps at FF | run r2 |
| Sign-off, top, 1.050 GHz | SIGNOFF PASS | PASS: setup +11.6 ps at SS, hold +1.9 ps at FF | run r2 |
| Flat timing, all five levels, 1.000 GHz | no negative slack | setup +10.2 ps (inside a partition), hold +2.1 ps | `check-flat-timing`, run r2 |
| ECO changes | at most 3% of each level's instances | partition 141 (0.39%), top 124 (0.33%), one round each | run r2, `eco/` |
| ECO equivalence | ECO netlist equal to the frozen base netlist and to the RTL | proved at both levels | run r2 |
| Throughput, hashed keys | one 256-ID batch per 32 cycles | 32.00 cycles | top bench `workload` |
| Throughput, worst record order | one batch per 32 cycles | 32.00 cycles (47.79 in 1.0); 21 allocator cycles a batch with every record queued | top bench `worst_order`, `model/alloc_order.py` |
| Throughput, random conflict-heavy batches | reported | longest batch 32 cycles | top bench `conflict_random` |
| Read-out latency | at most 11 cycles | 7 from the read, 9 from the close | partition bench |
| Partition outline | at most 14,600 um2, 48% utilization within one point | 114 x 126 um (14,364 um2), 48.5% placed, 50.0% routed | run r2 |
| Top outline | at most 153,000 um2 | 501.1 x 300.2 um (150,456 um2) | run r2 |
| Channels | at most 12 um | 10.42 um | run r2 |
| Partition size | about 25,000 cells, 8 macros | 30,504 cells in synthesis (29,504 in 1.0), 35,824 placed, 8 macros | run r2 |
| Top's own logic | about 17,000 cells, 8 macros | 27,298 cells in synthesis (27,123 in 1.0), 37,636 placed, 8 macros | run r2 |
| SLVT share | at most 25% per level | 0% base, 0.4% and 0.2% after the ECO | run r2 |
| Static IR drop, 1.000 GHz | 1% partition, 2% top | partition 0.68% VDD, 0.60% VSS; top 1.05% VDD, 1.14% VSS | run r2 |
| Static IR drop, 1.050 GHz | 1% partition, 2% top | partition 0.71% VDD, 0.62% VSS; top 1.10% VDD, 1.19% VSS | run r2 |
| Power (workload) | none | 56.6 mW a partition, 290.4 mW in all; 59.0 mW and 302.5 mW at 1.050 GHz | run r2 |

The runs and their records are in `runs/`. Runs p5, t8 and e4 (`runs/p5_release_1_1.rst`) are the development layouts of release 1.1, and the release run r2 rebuilt them from a clean checkout with the same figures. The top's slack
counts the partitions by their timing views, and the flat timing check times
all five levels together. Macro timing rests on the kit's typical-only views
with a 10% derate, so every figure through a register file is an estimate.

## Open items and weaknesses

Nothing is open in `signoff/pending`. These stand as known weaknesses:

- Allocation worst case: the bound of 32 cycles a batch rests on a search of
  the allocator's model (21 cycles a batch with every record queued) and on
  a cycle model of the stream, not on a proof. No order is known to be
  slower, and none has been shown impossible.
- In the stream the allocators seldom wait, so the `worst_order` run shows
  the order reaching them by sending it one stack at a time as well.
- The top's hold margin is 2.0 ps at FF in the base (+1.9 ps in the ECO
  revision), on the write data of a lane buffer's register file, whose view
  is typical only.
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
| `make signoff` | every level and both revisions from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make handoff` | the hand-off views of both revisions of each level under `build/handoff/`: database, DEF, GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode, pin order and ECO records |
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
