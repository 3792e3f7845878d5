# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Routed top level with its four partitions](runs/ddu_top_t3_route.png)

The design is **not signed off**. The partition passes the whole sign-off in
both revisions (SIGNOFF PASS at 1.000 GHz and, after one timing ECO round, at
1.050 GHz). The top level meets setup and hold at every corner and mode but
fails five checks of its first whole run, and its ECO database has not had a
whole run. Every open item stands in `signoff/pending` with its figure and
cause.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off, partition, 1.000 GHz | SIGNOFF PASS | PASS: setup +4.4 ps at SS, hold +8.0 ps at FF | run p3 |
| Sign-off, partition, 1.050 GHz | SIGNOFF PASS | PASS: setup +7.9 ps at SS, hold +8.0 ps at FF | run e2 |
| Sign-off, top, 1.000 GHz | SIGNOFF PASS | FAIL on 5 checks; setup +39.0 ps at SS, hold +2.2 ps at FF | run t3 |
| Sign-off, top, 1.050 GHz | SIGNOFF PASS | not run whole; setup +3.8 ps in the flow | run e2 |
| ECO changes | at most 3% of each level's instances | partition 146 (0.42%), top 128 (0.34%) | run e2 |
| Throughput | one 256-ID batch per 32 cycles | 32.00 cycles | top bench, `+test=workload` |
| Read-out latency | at most 11 cycles | 7 from the read, 9 from the close | partition bench, `+test=latency` |
| Partition size | about 25,000 cells, 8 macros | 29,502 logic cells, 8 macros | run p3 |
| Top's own logic | about 17,000 cells, 8 macros | 27,079 cells at synthesis, 8 macros | run t3 |
| Partition utilization | 48% | 49.9% placed, 51.5% routed | run p3 |
| Channels | at most 12 um | 10.69 um | run t3 |
| SLVT share | at most 25% per level | 0% base, 0.4% and 0.2% after the ECO | runs p3, e2 |
| Static IR drop | 1% partition, 2% top | 0.69% partition, 1.99% top | runs p3, t3 |
| Power (workload) | none | 56.8 mW a partition, 291.4 mW in all | runs p3, t3 |

Every figure names the run that made it. The runs and their records are in
`runs/`: run p3 is the layout of commit 4b8b45a, run e2 the ECO scripts of
commit 6e0a78d on that base, and run t3 the top layout of commit 4acbad8. The
top's slack counts the partitions by their timing views; the project's own flat
timing check (`make check-flat-timing`) times all five levels together.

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
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |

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
| `tools/` | everything that names the team's programs |
