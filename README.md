# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Routed top level with its four partitions](runs/ddu_top_t7_route.png)

Release 1.0 describes commit 977e120. Both levels are signed off in both
revisions: the base at 1.000 GHz and the timing-ECO revision at 1.050 GHz
each give SIGNOFF PASS at the partition and at the top, and the project's own
checks pass. One figure of the design is open: a continuous stream of the
allocator's worst record order runs at 47.79 cycles a batch instead of 32
(see below). The hand-off views of both revisions are built by `make handoff`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition, 1.000 GHz | SIGNOFF PASS | PASS: setup +5.7 ps at SS, hold +5.8 ps at FF | run p4 |
| Sign-off, partition, 1.050 GHz | SIGNOFF PASS | PASS: setup +5.7 ps at SS, hold +5.8 ps at FF | run e3 |
| Sign-off, top, 1.000 GHz | SIGNOFF PASS | PASS: setup +26.1 ps at SS, hold +1.7 ps at FF | run t7 |
| Sign-off, top, 1.050 GHz | SIGNOFF PASS | PASS: setup +6.4 ps at SS, hold +1.6 ps at FF | run e3 |
| Flat timing, all five levels | no negative slack | setup +26.1 ps, hold +1.7 ps | run t7, `check-flat-timing` |
| ECO changes | at most 3% of each level's instances | partition 44 (0.13%), top 147 (0.40%), one round each | run e3, `eco/` |
| ECO equivalence | ECO netlist equal to the frozen base netlist | proved at both levels | run e3 |
| Throughput | one 256-ID batch per 32 cycles | 32.00 cycles (hashed keys); 47.79 for the worst record order, open | top bench |
| Read-out latency | at most 11 cycles | 7 from the read, 9 from the close | partition bench |
| Partition outline | at most 14,600 um2, 48% utilization within one point | 114 x 124 um (14,136 um2), 48.3% placed, 50.0% routed | run p4 |
| Top outline | at most 153,000 um2 | 501.1 x 295.9 um (148,291 um2) | run t7 |
| Channels | at most 12 um | 10.42 um | run t7 |
| Partition size | about 25,000 cells, 8 macros | 29,502 logic cells, 8 macros | run p4 |
| Top's own logic | about 17,000 cells, 8 macros | 27,117 logic cells, 8 macros | run t7 |
| SLVT share | at most 25% per level | 0% base, 0.1% and 0.3% after the ECO | runs p4, t7, e3 |
| Static IR drop, 1.000 GHz | 1% partition, 2% top | 0.68% partition, 1.09% VDD and 1.17% VSS top | runs p4, t7 |
| Static IR drop, 1.050 GHz | 1% partition, 2% top | 0.71% partition, 1.15% VDD and 1.22% VSS top | run e3 |
| Power (workload) | none | 56.6 mW a partition, 290.5 mW in all; 59.0 and 302.6 mW at 1.050 GHz | runs p4, t7, e3 |

The runs and their records are in `runs/`. Runs p4, t7 and e3 are the layouts
of commit 977e120. The release run r1 (`runs/r1_release.rst`) rebuilt them
from a clean checkout of that commit with one `make signoff`, which gave
SIGNOFF PASS for all four runs, passed every project check, and reproduced
every figure of this table. The top's slack counts the
partitions by their timing views, and the flat timing check times all five
levels together. Macro timing rests on the kit's typical-only views with a
10% derate, so every figure through a register file is an estimate.

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

- Worst record order (`batch_cycles_worst_order`): 47.79 cycles a batch. Eight
  records in each of the eight pairs of sub-buckets that share a start bank,
  sent alternately with the two lanes of a stack trading places every beat,
  conflict in every allocation cycle, and a batch's records then wait behind
  the next batch's at the head of a partition's queue. Hashed keys run at one
  batch per 32 cycles. The RTL is frozen, and no fix that keeps the one-cycle
  fill-count update has been shown.
- The top's hold margin is 1.7 ps at FF in the base and 1.6 ps in the ECO
  revision, on macro views that are typical only.

## Building

The repository builds from its own checkout with the installed tools. The
sign-off command `signoff` is required: it is the project's sign-off, and only
its SIGNOFF PASS counts. The synthesis, layout, simulation and equivalence
programs and the step each one runs are listed in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sources, benches, coverage and mutants of both levels, the partition through placement with its checks, equivalence of the placed partition and the synthesized top, early sign-off of both levels, and the floorplan check |
| `make bench` | both testbenches |
| `make gds-partition views-partition` | the partition to GDS and its views for the top |
| `make gds-top` | the top to GDS, with the partitions' layouts merged |
| `make signoff` | every level and both revisions from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make handoff` | the hand-off views of both revisions of each level under `build/handoff/`: database, DEF, GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of each mode, pin order and ECO records |

`build/` holds every result and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the shared wrappers |
| `macros/` | simulation models of the two register files |
| `tb/` | the partition and top testbenches |
| `model/` | the reference model and the vector generator |
| `tests/` | model and check tests, and generated vectors in `tests/cases/` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | layout scripts and make rules, by level and stage |
| `scripts/` | database scripts and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records and pictures |
| `eco/` | the ECO rounds' changed-instance lists and counts, written by `make eco-records` |
| `tools/` | everything that names the team's programs |
