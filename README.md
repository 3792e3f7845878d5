# Delaware-DDU

Delaware-DDU is the sparse-ID hash and batch deduplication unit of a
recommendation training accelerator. It takes eight 64-bit feature IDs a cycle
from the sparse-feature loader on a 512-bit AXI4-Stream input, hashes each ID to
a 32-bit key with a per-table salt, sends every key to the shard of one of four
HBM3E stacks, and returns for each stack a stream of unique keys and a stream of
inverse-map entries for every 256-ID batch. It is built in ASAP7 as one top
level, `ddu_top`, with four copies of one hardened partition, `ddu_partition`,
and 40 register-file macros.

![Placed top level](runs/ddu_top_r1_place.png)

The design is **not signed off**. The open items stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, base | 1.000 GHz at SS 0.63 V 100 C, 5% OCV | see below | |
| Core clock, ECO | 1.050 GHz by timing ECO | not reached | |
| Throughput | one 256-ID batch per 32 cycles | 32.00 cycles | top bench, `+test=workload` |
| Read-out latency | at most 11 cycles | 7 from the read, 9 from the close | partition bench, `+test=latency` |
| Partition size | about 25,000 cells, 8 macros | 28,518 cells at synthesis | run p1 |
| Top's own logic | about 17,000 cells, 8 macros | 26,093 cells at synthesis | run t1 |
| Partition utilization | 48% | 48% placed | run p1 |
| Channels | at most 12 um | 10.96 um | run t1 |
| SLVT share | at most 25% per level | 0% | runs p1, t1 |
| Static IR drop | 1% partition, 2% top | 0.81% partition (assumed activity) | run p1 |

Every figure names the run that made it. The runs and their records are in
`runs/`.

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
