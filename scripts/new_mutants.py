#!/usr/bin/env python3
"""Mutants of the allocation's candidate slots and of the drain hold, each killed by a bench run.

The sign-off command draws its own mutants at random over the whole design. This check
adds one mutant, at least, for every arbitration and credit decision that release 1.1
brought in: which banks a record may take, which it takes, when it waits, and when a
batch is eligible. Each mutant is one textual change to a copy of the RTL. The bench
that covers the decision is built on the copy and its listed runs are started; the
mutant is killed when one of them fails or hangs. The check fails when a mutant
survives, when its text is not found exactly once, or when a bench does not build.

    new_mutants.py --verilator verilator --jobs 3 [--only NAME] [--noop]

--noop adds a mutant that changes nothing (two operands of an OR swapped), which
must survive, so that the check is seen to fail.
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SEQ_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

ALLOC = "rtl/partition/ddu_slot_alloc.sv"
RANKER = "rtl/top/ddu_ranker.sv"
PARTITION = "rtl/partition/ddu_partition.sv"
LANE = "rtl/top/ddu_lane_buffer.sv"
INPUT = "rtl/top/ddu_input_stage.sv"

# name, file, text, replacement, bench, runs
MUTANTS = [
    ("no exclusion", ALLOC,
     "excluded[p] = excluded[p] | ({SLOTS{is_record[q] && !pass[q] && !same_row[p][q]}} & candidate_set[q]);",
     "excluded[p] = excluded[p];",
     "partition", ["alloc", "random"]),
    # Excluding a record's own row as well would change nothing: the candidates of
    # one row's records never overlap. That term of the RTL is redundant, and a
    # mutant there cannot be killed, so the mutant below narrows the exclusion instead.
    ("only the record just before excludes", ALLOC,
     "      for (int q = 0; q < p; q++) begin\n        excluded[p] = excluded[p]",
     "      for (int q = p - 1; q < p; q++) begin\n        excluded[p] = excluded[p]",
     "partition", ["alloc", "random"]),
    ("records of a row share candidates", ALLOC,
     "sharing_select[p][r] = sharing[p] == RANK_W'(r);",
     "sharing_select[p][r] = r == 0;",
     "partition", ["alloc", "random"]),
    ("last open candidate taken", ALLOC,
     "candidate_taken[p][k] = candidate_taken[p][k] & !candidate_open[p][i];",
     "candidate_taken[p][k] = candidate_taken[p][k] & candidate_open[p][i];",
     "partition", ["alloc", "random"]),
    ("no wait with every candidate excluded", ALLOC,
     "conflict[p] = is_record[p] && !pass[p] && candidate_open[p] == '0;",
     "conflict[p] = 1'b0;",
     "partition", ["alloc", "random"]),
    ("one candidate at every place", ALLOC,
     "          if (k <= p) begin\n            for (int m = 1; m <= PORTS; m++) begin",
     "          if (k == 0) begin\n            for (int m = 1; m <= PORTS; m++) begin",
     "partition", ["alloc"]),
    ("next batch always eligible", RANKER,
     "allow_next = allow_next & (lag[k] == 2'd0);",
     "allow_next = allow_next;",
     "top", ["worst_order", "skew"]),
    ("oldest batch eligible with a lag of two", RANKER,
     "allow_oldest = allow_oldest & (lag[k] <= 2'd1);",
     "allow_oldest = allow_oldest & (lag[k] <= 2'd2);",
     "top", ["worst_order", "skew", "workload"]),
    ("drain pulses not counted", RANKER,
     "lag[k] <= lag[k] + 2'(batch_closed) - 2'(drained_seen[k]);",
     "lag[k] <= lag[k] + 2'(batch_closed);",
     "top", ["workload"]),
    ("no drain pulse", PARTITION,
     "drained_n <= !(|half_free);",
     "drained_n <= 1'b1;",
     "top", ["workload"]),
    ("lane heads ignore the hold", LANE,
     "assign entry_eligible[entry] = ((stored[RECORD_W-2-:BATCH_W] == oldest_batch) & allow_oldest) | ((stored[RECORD_W-2-:BATCH_W] == oldest_batch_next) & allow_next);",
     "assign entry_eligible[entry] = (stored[RECORD_W-2-:BATCH_W] == oldest_batch) | (stored[RECORD_W-2-:BATCH_W] == oldest_batch_next);",
     "top", ["worst_order", "skew"]),
    ("new records ignore the hold", INPUT,
     "t3_eligible <= ((t2_batch == oldest_batch) & allow_oldest) | ((t2_batch == oldest_batch_next) & allow_next);",
     "t3_eligible <= (t2_batch == oldest_batch) | (t2_batch == oldest_batch_next);",
     "top", ["worst_order", "skew", "workload"]),
]

NOOP = ("swapped operands (changes nothing)", ALLOC,
        "candidate_set[p] = candidate_set[p] | candidate_bank[p][k];",
        "candidate_set[p] = candidate_bank[p][k] | candidate_set[p];",
        "partition", ["alloc"])


def sources(bench):
    common = ["rtl/common/ddu_pkg.sv", "rtl/common/ddu_clock_gate.sv", "rtl/common/ddu_reset_sync.sv",
              "rtl/common/ddu_sync.sv"]
    partition = sorted("rtl/partition/" + f for f in os.listdir(os.path.join(ROOT, "rtl/partition")))
    files = common + partition + ["macros/fakeregfile_32x46.v"]
    if bench == "partition":
        return files + [SEQ_MODEL, "tb/ddu_tb_pkg.sv", "tb/ddu_partition_tb.sv"], "ddu_partition_tb"
    top = sorted("rtl/top/" + f for f in os.listdir(os.path.join(ROOT, "rtl/top")))
    return (files + top + ["macros/fakeregfile_64x64.v", SEQ_MODEL, "tb/ddu_tb_pkg.sv",
                           "tb/ddu_worst_order_pkg.sv", "tb/ddu_top_tb.sv"], "ddu_top_tb")


def verdict(log_text):
    lines = [line for line in log_text.splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    return last == "BENCH PASS" and "BENCH FAIL" not in log_text and "Assertion failed" not in log_text


def run_mutant(mutant, verilator):
    name, path, text, replacement, bench, runs = mutant
    with tempfile.TemporaryDirectory(prefix="mutant_") as work:
        for folder in ("rtl", "tb", "macros"):
            shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder))
        target = os.path.join(work, path)
        with open(target) as source:
            code = source.read()
        if code.count(text) != 1:
            return name, "ERROR", "its text is found %d times in %s" % (code.count(text), path)
        with open(target, "w") as source:
            source.write(code.replace(text, replacement))
        files, top = sources(bench)
        build = subprocess.run([verilator, "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
                                "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
                                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                                "--top-module", top, "-Mdir", "obj"] + files,
                               cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        binary = os.path.join(work, "obj", "V" + top)
        if build.returncode != 0 or not os.path.exists(binary):
            return name, "ERROR", "the %s bench does not build" % bench
        for run in runs:
            try:
                result = subprocess.run([binary, "+test=" + run, "+period_ns=1.0"], cwd=ROOT,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
            except subprocess.TimeoutExpired:
                return name, "KILLED", "run %s hung" % run
            if result.returncode != 0 or not verdict(result.stdout):
                return name, "KILLED", "run %s failed" % run
        return name, "SURVIVED", "runs %s all passed" % ", ".join(runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", help="run the mutant of this name alone")
    parser.add_argument("--noop", action="store_true", help="add a mutant that changes nothing")
    args = parser.parse_args()
    if shutil.which(args.verilator) is None:
        print("FAIL new mutants: %s not found" % args.verilator)
        return 1
    mutants = [m for m in MUTANTS if args.only in (None, m[0])]
    if args.noop:
        mutants.append(NOOP)
    if not mutants:
        print("FAIL new mutants: no mutant named %s" % args.only)
        return 1
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda m: run_mutant(m, args.verilator), mutants))
    failed = 0
    for name, outcome, detail in results:
        mark = "PASS" if outcome == "KILLED" else "FAIL"
        failed += mark == "FAIL"
        print("%s %-40s %s: %s" % (mark, name, outcome.lower(), detail))
    print("new mutants: %d of %d killed" % (sum(r[1] == "KILLED" for r in results), len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
