#!/usr/bin/env python3
"""Mutants of the allocation's candidate slots, of the drain hold and close tokens and of the saturating counters, each killed by a bench run.

The sign-off command draws its own mutants at random over the whole design. This check
adds one mutant, at least, for every arbitration and credit decision that release 1.1
brought in: which banks a record may take, which it takes, when it waits, and when a
batch is eligible; and for the close tokens: when a partition's token is due and what
its lag counts. Each of these is one textual change to a copy of the RTL. The bench
that covers the decision is built on the copy and its listed runs are started.

It also mutates every condition, constant and register of the saturating counters,
which exist only with DDU_SATURATING_COUNTERS defined and are reached only by the
deposit benches. The sign-off command cannot run those benches, because its mutants are
drawn in the RTL as Yosys reads it, where the benches' references into the design no
longer resolve. These mutants are small, so each level is built once with all of them
in place, each behind a choice made by +mutant=N at run time, and the build must pass
with no mutant chosen. --separate builds each of them on its own instead.

A mutant is killed when one of its runs fails or hangs. The check fails when a mutant
survives, when its text is not found exactly once, or when a bench does not build.

    new_mutants.py --verilator verilator --jobs 2 [--saturation] [--separate] [--only NAME] [--noop]

--noop adds mutants that change nothing (two operands of an OR swapped), which must
survive, so that the check is seen to fail.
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
REGS = "rtl/top/ddu_regs.sv"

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
     "allow_next[k] = lag[k] <= 2'(close_sent[k]);",
     "allow_next[k] = 1'b1;",
     "top", ["worst_order", "skew"]),
    ("oldest batch eligible with a lag of two", RANKER,
     "allow_oldest[k] = lag[k] <= 2'd1 + 2'(close_sent[k]);",
     "allow_oldest[k] = lag[k] <= 2'd2;",
     "top", ["worst_order", "skew", "workload"]),
    ("drain pulses not counted", RANKER,
     "lag[k] <= lag[k] + 2'(close_send[k]) - 2'(drained_seen[k]);",
     "lag[k] <= lag[k] + 2'(close_send[k]);",
     "top", ["workload"]),
    ("lag raised when the batch closes, not by the partition's token", RANKER,
     "lag[k] <= lag[k] + 2'(close_send[k]) - 2'(drained_seen[k]);",
     "lag[k] <= lag[k] + 2'(batch_closed) - 2'(drained_seen[k]);",
     "top", ["one_stack"]),
    ("token with records of its shard left in the lanes", RANKER,
     "close_pending[k] <= !batch_closed & entered[oldest_slot] & (outstanding[oldest_slot][k] == 9'd0);",
     "close_pending[k] <= !batch_closed & entered[oldest_slot];",
     "top", ["workload", "worst_order"]),
    ("token before the batch's last beat", RANKER,
     "close_pending[k] <= !batch_closed & entered[oldest_slot] & (outstanding[oldest_slot][k] == 9'd0);",
     "close_pending[k] <= !batch_closed & (outstanding[oldest_slot][k] == 9'd0);",
     "top", ["workload", "worst_order"]),
    ("token without the drain of the batch two before", RANKER,
     "close_send[k] = close_pending[k] & !close_sent[k] & (credits[k] != 6'd0) & (lag[k] <= 2'd1);",
     "close_send[k] = close_pending[k] & !close_sent[k] & (credits[k] != 6'd0);",
     "top", ["one_stack", "framing", "skew", "ready_random"]),
    ("grants not counted", RANKER,
     "taken = {6'd0, grant_count[oldest_slot[0]][k]};",
     "taken = 9'd0;",
     "top", ["workload"]),
    ("grants of the next batch counted against the oldest", RANKER,
     "taken = {6'd0, grant_count[next_slot[0]][k]};",
     "taken = {6'd0, grant_count[oldest_slot[0]][k]};",
     "top", ["workload", "worst_order"]),
    ("no drain pulse", PARTITION,
     "drained_n <= !(|half_free);",
     "drained_n <= 1'b1;",
     "top", ["workload"]),
    ("lane heads ignore the hold", LANE,
     "return ((batch == oldest[TELL_W-1:0]) & allow_o) | ((batch == oldest_next[TELL_W-1:0]) & allow_n);",
     "return (batch == oldest[TELL_W-1:0]) | (batch == oldest_next[TELL_W-1:0]);",
     "top", ["worst_order", "skew"]),
    ("head offered whatever its hold test", LANE,
     "rank_k = {next_valid[k] & next_eligible[k] & next_oldest[k], next_valid[k] & next_eligible[k], next_valid[k]};",
     "rank_k = {1'b0, 1'b0, next_valid[k]};",
     "top", ["worst_order", "workload"]),
    ("a new record bypasses its shard's queue", LANE,
     "bypass_open[k] = (ram_count[k] == 7'd0) & !pending[k] & (front_count[k] != 2'(FRONT));",
     "bypass_open[k] = !pending[k] & (front_count[k] != 2'(FRONT));",
     "top", ["workload", "worst_order", "one_stack"]),
    ("room without the pages for the records in flight", LANE,
     "assign room = free_pages >= (PAGE_W + 1)'(PAGES_IN_FLIGHT);",
     "assign room = free_pages != '0;",
     "top", ["one_stack", "skew", "full_queue"]),
    ("a page freed at its first word", LANE,
     "assign page_done = read_issue & (head_word[issue_shard] == WORD_W'(PAGE_WORDS - 1));",
     "assign page_done = read_issue & (head_word[issue_shard] == '0);",
     "top", ["workload", "one_stack"]),
    ("a page linked in the same cycle not followed", LANE,
     "head_page[k] <= (stored & new_page & (head_page[k] == tail_page[k])) ? first_free : page_after;",
     "head_page[k] <= page_after;",
     "top", ["workload", "one_stack", "skew", "worst_order"]),
    ("an emptied list starts a new page with a word left", LANE,
     "assign new_page = (ram_count[new_shard] == 7'd0) ? (head_word[new_shard] == '0) : tail_used[new_shard][WORD_W];",
     "assign new_page = (ram_count[new_shard] == 7'd0) | tail_used[new_shard][WORD_W];",
     "top", ["worst_order", "full_queue", "ready_random"]),
    ("new records ignore the hold", INPUT,
     "t3_eligible <= ({STACKS{t2_batch == oldest_batch}} & allow_oldest) | ({STACKS{t2_batch == oldest_batch_next}} & allow_next);",
     "t3_eligible <= {STACKS{(t2_batch == oldest_batch) | (t2_batch == oldest_batch_next)}};",
     "top", ["worst_order", "skew", "workload"]),
    ("no bound on the open batches", INPUT,
     "tready_reg <= (&lane_room) & ahead_within;",
     "tready_reg <= &lane_room;",
     "top", ["framing"]),
]

NOOP = ("swapped operands (changes nothing)", ALLOC,
        "candidate_set[p] = candidate_set[p] | candidate_bank[p][k];",
        "candidate_set[p] = candidate_bank[p][k] | candidate_set[p];",
        "partition", ["alloc"])

# saturating counters: name, file, line, expression in that line, replacement
PART_WAS_HIGH = "top_was_high[i] <= counter[i][31] && !(reset || counter_clear[i]);"
PART_FELL = "counter_fell[i] = top_was_high[i] && !counter[i][31];"
PART_CLEAR = "counter_clear[i] = stat_clear_taken && stat_addr_pin == 3'(i);"
PART_FLAG_CLEAR = "if (reset || counter_clear[i]) begin"
PART_SELECT = "if (stat_addr_pin == 3'(i)) begin\n          saturated_selected"
PART_SHOWN = "saturated_selected = counter_saturated[i] || counter_fell[i];"
PART_READ = "stat_rdata_n <= reset ? '1 : ~(counter_selected | {32{saturated_selected}});"
REGS_WAS_HIGH = "top_was_high[n] <= counters[n][31] && !(!reset_n || counter_clear[n]);"
REGS_FELL = "assign counter_fell[n] = top_was_high[n] && !counters[n][31];"
REGS_SHOWN = "assign counter_shown[n] = counter_saturated[n] || counter_fell[n];"
REGS_FLAG_CLEAR = "if (!reset_n || counter_clear[n]) begin"
REGS_FORCED = "response_forced <= !is_salt && counter_shown[access_address[1:0]];"
REGS_READ = "assign response_data = response_held | {32{response_forced}};"

# Not listed: top_was_high of the top kept over the core reset (its term !reset_n dropped).
# No port can show it. The core reset reaches ddu_regs through a two-stage synchronizer and
# a register, so it is low at two edges or more in a row even for the shortest pulse on
# rst_n (and rst_n itself at sixteen or more in test mode). The first edge zeroes the
# counts and the second loads top_was_high from those zeroes, and no read is decoded in
# the reset. The partition has no such minimum at its own rst_n, and its bench pulses it
# for one cycle.
SATURATION_MUTANTS = [
    ("partition top_was_high from bit 30", PARTITION, PART_WAS_HIGH,
     "counter[i][31] && !(reset || counter_clear[i])", "counter[i][30] && !(reset || counter_clear[i])"),
    ("partition top_was_high without bit 31", PARTITION, PART_WAS_HIGH,
     "counter[i][31] && !(reset || counter_clear[i])", "!(reset || counter_clear[i])"),
    ("partition top_was_high kept over a clear", PARTITION, PART_WAS_HIGH,
     "counter[i][31] && !(reset || counter_clear[i])", "counter[i][31] && !reset"),
    ("partition top_was_high kept over the reset", PARTITION, PART_WAS_HIGH,
     "counter[i][31] && !(reset || counter_clear[i])", "counter[i][31] && !counter_clear[i]"),
    ("partition fall without bit 31 low", PARTITION, PART_FELL,
     "top_was_high[i] && !counter[i][31]", "top_was_high[i]"),
    ("partition fall seen at bit 30", PARTITION, PART_FELL,
     "top_was_high[i] && !counter[i][31]", "top_was_high[i] && !counter[i][30]"),
    ("partition fall without top_was_high", PARTITION, PART_FELL,
     "top_was_high[i] && !counter[i][31]", "!counter[i][31]"),
    ("partition fall taken as a rise", PARTITION, PART_FELL,
     "top_was_high[i] && !counter[i][31]", "!top_was_high[i] && counter[i][31]"),
    ("partition clear of any counter", PARTITION, PART_CLEAR,
     "stat_clear_taken && stat_addr_pin == 3'(i)", "stat_clear_taken"),
    ("partition flag kept over a clear", PARTITION, PART_FLAG_CLEAR,
     "reset || counter_clear[i]", "reset"),
    ("partition flag kept over the reset", PARTITION, PART_FLAG_CLEAR,
     "reset || counter_clear[i]", "counter_clear[i]"),
    ("partition flag cleared to one", PARTITION, "counter_saturated[i] <= 1'b0;", "1'b0", "1'b1"),
    ("partition flag never set", PARTITION, "counter_saturated[i] <= 1'b1;", "1'b1", "1'b0"),
    ("partition flag set by top_was_high", PARTITION, "end else if (counter_fell[i]) begin",
     "counter_fell[i]", "top_was_high[i]"),
    ("partition flag set at every edge", PARTITION, "end else if (counter_fell[i]) begin",
     "counter_fell[i]", "1'b1"),
    ("partition read of the last counter's flag", PARTITION, PART_SELECT,
     "stat_addr_pin == 3'(i)", "1'b1"),
    ("partition read of counter 0's flag", PARTITION, PART_SHOWN,
     "counter_saturated[i] || counter_fell[i]", "counter_saturated[0] || counter_fell[0]"),
    ("partition read without the fall", PARTITION, PART_SHOWN,
     "counter_saturated[i] || counter_fell[i]", "counter_saturated[i]"),
    ("partition read without the flag", PARTITION, PART_SHOWN,
     "counter_saturated[i] || counter_fell[i]", "counter_fell[i]"),
    ("partition read ignores saturation", PARTITION, PART_READ,
     "reset ? '1 : ~(counter_selected | {32{saturated_selected}})", "reset ? '1 : ~counter_selected"),
    ("partition saturation on bit 0 of the read only", PARTITION, PART_READ,
     "reset ? '1 : ~(counter_selected | {32{saturated_selected}})",
     "reset ? '1 : ~(counter_selected | {31'd0, saturated_selected})"),
    ("partition read not zero in the reset", PARTITION, PART_READ,
     "reset ? '1 : ~(counter_selected | {32{saturated_selected}})", "~(counter_selected | {32{saturated_selected}})"),

    ("top top_was_high from bit 30", REGS, REGS_WAS_HIGH,
     "counters[n][31] && !(!reset_n || counter_clear[n])", "counters[n][30] && !(!reset_n || counter_clear[n])"),
    ("top top_was_high without bit 31", REGS, REGS_WAS_HIGH,
     "counters[n][31] && !(!reset_n || counter_clear[n])", "!(!reset_n || counter_clear[n])"),
    ("top top_was_high kept over a clear", REGS, REGS_WAS_HIGH,
     "counters[n][31] && !(!reset_n || counter_clear[n])", "counters[n][31] && reset_n"),
    ("top top_was_high dropped by any clear", REGS, REGS_WAS_HIGH,
     "counters[n][31] && !(!reset_n || counter_clear[n])", "counters[n][31] && !(!reset_n || |counter_clear)"),
    ("top fall without bit 31 low", REGS, REGS_FELL,
     "top_was_high[n] && !counters[n][31]", "top_was_high[n]"),
    ("top fall seen at bit 30", REGS, REGS_FELL,
     "top_was_high[n] && !counters[n][31]", "top_was_high[n] && !counters[n][30]"),
    ("top fall without top_was_high", REGS, REGS_FELL,
     "top_was_high[n] && !counters[n][31]", "!counters[n][31]"),
    ("top fall taken as a rise", REGS, REGS_FELL,
     "top_was_high[n] && !counters[n][31]", "!top_was_high[n] && counters[n][31]"),
    ("top flag kept over a clear", REGS, REGS_FLAG_CLEAR, "!reset_n || counter_clear[n]", "!reset_n"),
    ("top flag kept over the reset", REGS, REGS_FLAG_CLEAR, "!reset_n || counter_clear[n]", "counter_clear[n]"),
    ("top flag cleared by any clear", REGS, REGS_FLAG_CLEAR,
     "!reset_n || counter_clear[n]", "!reset_n || |counter_clear"),
    ("top flag cleared to one", REGS, "counter_saturated[n] <= 1'b0;", "1'b0", "1'b1"),
    ("top flag never set", REGS, "counter_saturated[n] <= 1'b1;", "1'b1", "1'b0"),
    ("top flag set by top_was_high", REGS, "end else if (counter_fell[n]) begin",
     "counter_fell[n]", "top_was_high[n]"),
    ("top flag set at every edge", REGS, "end else if (counter_fell[n]) begin", "counter_fell[n]", "1'b1"),
    ("top read without the fall", REGS, REGS_SHOWN,
     "counter_saturated[n] || counter_fell[n]", "counter_saturated[n]"),
    ("top read without the flag", REGS, REGS_SHOWN,
     "counter_saturated[n] || counter_fell[n]", "counter_fell[n]"),
    ("top read of counter 0's flag", REGS, REGS_FORCED,
     "!is_salt && counter_shown[access_address[1:0]]", "!is_salt && counter_shown[0]"),
    ("top salt read forced by a flag", REGS, REGS_FORCED,
     "!is_salt && counter_shown[access_address[1:0]]", "counter_shown[access_address[1:0]]"),
    ("top read never forced", REGS, REGS_FORCED, "!is_salt && counter_shown[access_address[1:0]]", "1'b0"),
    ("top forced read kept into a partition read", REGS, "response_forced <= 1'b0;", "1'b0", "response_forced"),
    ("top partition read forced", REGS, "response_forced <= 1'b0;", "1'b0", "1'b1"),
    ("top read ignores saturation", REGS, REGS_READ, "response_held | {32{response_forced}}", "response_held"),
    ("top saturation on bit 0 of the read only", REGS, REGS_READ,
     "response_held | {32{response_forced}}", "response_held | {31'd0, response_forced}"),
]

SATURATION_NOOPS = [
    ("partition swapped operands (changes nothing)", PARTITION, PART_SHOWN,
     "counter_saturated[i] || counter_fell[i]", "counter_fell[i] || counter_saturated[i]"),
    ("top swapped operands (changes nothing)", REGS, REGS_SHOWN,
     "counter_saturated[n] || counter_fell[n]", "counter_fell[n] || counter_saturated[n]"),
]

SATURATION_BENCH = {PARTITION: "partition_saturation", REGS: "top_saturation"}
SATURATION_START = "if (SATURATE) begin : gen_saturate\n"


def sources(bench):
    common = ["rtl/common/ddu_pkg.sv", "rtl/common/ddu_clock_gate.sv", "rtl/common/ddu_reset_sync.sv",
              "rtl/common/ddu_sync.sv"]
    partition = sorted("rtl/partition/" + f for f in os.listdir(os.path.join(ROOT, "rtl/partition")))
    files = common + partition + ["macros/fakeregfile_32x46.v"]
    if bench == "partition":
        return files + [SEQ_MODEL, "tb/ddu_tb_pkg.sv", "tb/ddu_partition_tb.sv"], "ddu_partition_tb"
    if bench == "partition_saturation":
        return (files + [SEQ_MODEL, "tb/ddu_tb_pkg.sv", "tb/ddu_partition_saturation_tb.sv"],
                "ddu_partition_saturation_tb")
    top = sorted("rtl/top/" + f for f in os.listdir(os.path.join(ROOT, "rtl/top")))
    if bench == "top_saturation":
        return (files + top + ["macros/fakeregfile_64x64.v", SEQ_MODEL, "tb/ddu_tb_pkg.sv",
                               "tb/ddu_top_saturation_tb.sv"], "ddu_top_saturation_tb")
    return (files + top + ["macros/fakeregfile_64x64.v", SEQ_MODEL, "tb/ddu_tb_pkg.sv",
                           "tb/ddu_worst_order_pkg.sv", "tb/ddu_top_tb.sv"], "ddu_top_tb")


def verdict(log_text):
    lines = [line for line in log_text.splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    return last == "BENCH PASS" and "BENCH FAIL" not in log_text and "Assertion failed" not in log_text


def copy_design(work):
    for folder in ("rtl", "tb", "macros"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(work, folder))


def build(work, bench, threads, verilator):
    files, top = sources(bench)
    defines = ["-DDDU_SATURATING_COUNTERS"] if bench in SATURATION_BENCH.values() else []
    result = subprocess.run([verilator, "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
                             "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                             "--top-module", top, "-Mdir", "obj"] + defines + files,
                            cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    binary = os.path.join(work, "obj", "V" + top)
    if result.returncode != 0 or not os.path.exists(binary):
        return None
    return binary


def run_bench(binary, run, extra=()):
    """True when the run passes, False when it fails or hangs."""
    plusarg = run if run.startswith("+") else "+test=" + run
    try:
        result = subprocess.run([binary, plusarg, "+period_ns=1.0"] + list(extra), cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, "hung"
    return result.returncode == 0 and verdict(result.stdout), "failed"


def run_mutant(mutant, verilator, threads):
    name, path, text, replacement, bench, runs = mutant
    with tempfile.TemporaryDirectory(prefix="mutant_") as work:
        copy_design(work)
        target = os.path.join(work, path)
        with open(target) as source:
            code = source.read()
        if code.count(text) != 1:
            return name, "ERROR", "its text is found %d times in %s" % (code.count(text), path)
        with open(target, "w") as source:
            source.write(code.replace(text, replacement))
        binary = build(work, bench, threads, verilator)
        if binary is None:
            return name, "ERROR", "the %s bench does not build" % bench
        for run in runs:
            passed, how = run_bench(binary, run)
            if not passed:
                return name, "KILLED", "run %s %s" % (run, how)
        return name, "SURVIVED", "runs %s all passed" % ", ".join(runs)


def textual(mutant):
    """A saturation mutant as one textual change with its bench and run."""
    name, path, line, expression, replacement = mutant
    return (name, path, line, line.replace(expression, replacement, 1), SATURATION_BENCH[path], ["+expect=saturate"])


def schema(path, numbered):
    """The source with every mutant of the list in place, each chosen by +mutant=N."""
    with open(os.path.join(ROOT, path)) as source:
        code = source.read()
    if code.count(SATURATION_START) != 1:
        return None, "%s has no single gen_saturate branch" % path
    errors = []
    lines = {}
    for number, (name, _, line, expression, replacement) in numbered:
        if code.count(line) != 1 or line.count(expression) != 1:
            errors.append("%s: its text is found %d times in %s" % (name, code.count(line), path))
            continue
        lines.setdefault((line, expression), []).append((number, replacement))
    for (line, expression), choices in lines.items():
        chosen = "".join("mutant == %d ? (%s) : " % (number, replacement) for number, replacement in choices)
        code = code.replace(line, line.replace(expression, "(%s(%s))" % (chosen, expression), 1))
    indent = " " * 4
    code = code.replace(SATURATION_START, SATURATION_START + indent + "int mutant;\n" + indent +
                        "initial if (!$value$plusargs(\"mutant=%d\", mutant)) mutant = 0;\n")
    return code, errors


def run_schema(mutants, verilator, threads, jobs):
    """Each level built once with its mutants in place, then one run per mutant."""
    # one numbering for both levels, as the top's build holds the partition's mutants too
    numbered = list(enumerate(mutants, 1))
    results = []
    with tempfile.TemporaryDirectory(prefix="mutant_schema_") as work:
        copy_design(work)
        binaries = {}
        for path in SATURATION_BENCH:
            chosen = [(number, m) for number, m in numbered if m[1] == path]
            if not chosen:
                continue
            code, errors = schema(path, chosen)
            if code is None:
                results += [(m[0], "ERROR", errors) for _, m in chosen]
                continue
            results += [(error.split(":")[0], "ERROR", error) for error in errors]
            with open(os.path.join(work, path), "w") as source:
                source.write(code)
        for path in SATURATION_BENCH:
            if any(m[1] == path for m in mutants):
                level = os.path.join(work, SATURATION_BENCH[path])
                os.mkdir(level)
                for folder in ("rtl", "tb", "macros"):
                    os.symlink(os.path.join(work, folder), os.path.join(level, folder))
                binaries[path] = level

        def build_level(path):
            return path, build(binaries[path], SATURATION_BENCH[path], threads, verilator)

        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            built = dict(pool.map(build_level, list(binaries)))

        # every level must pass with no mutant chosen
        usable = {}
        for path, binary in built.items():
            bench = SATURATION_BENCH[path]
            if binary is None:
                results += [(m[0], "ERROR", "the %s bench does not build" % bench) for m in mutants if m[1] == path]
            elif not run_bench(binary, "+expect=saturate", ["+mutant=0"])[0]:
                results += [(m[0], "ERROR", "the %s bench fails with no mutant chosen" % bench)
                            for m in mutants if m[1] == path]
            else:
                usable[path] = binary

        def run_one(item):
            number, mutant = item
            passed, how = run_bench(usable[mutant[1]], "+expect=saturate", ["+mutant=%d" % number])
            if passed:
                return mutant[0], "SURVIVED", "run +expect=saturate passed"
            return mutant[0], "KILLED", "run +expect=saturate %s" % how

        with concurrent.futures.ThreadPoolExecutor(jobs * threads) as pool:
            results += list(pool.map(run_one, [(number, m) for number, m in numbered if m[1] in usable]))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=2, help="builds at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each build")
    parser.add_argument("--saturation", action="store_true", help="the saturating counters' mutants alone")
    parser.add_argument("--separate", action="store_true", help="build every saturation mutant on its own")
    parser.add_argument("--only", help="run the mutant of this name alone")
    parser.add_argument("--noop", action="store_true", help="add mutants that change nothing")
    args = parser.parse_args()
    if shutil.which(args.verilator) is None:
        print("FAIL new mutants: %s not found" % args.verilator)
        return 1

    single = [] if args.saturation else list(MUTANTS)
    saturation = list(SATURATION_MUTANTS)
    if args.noop:
        single += [] if args.saturation else [NOOP]
        saturation += SATURATION_NOOPS
    single = [m for m in single if args.only in (None, m[0])]
    saturation = [m for m in saturation if args.only in (None, m[0])]
    if args.separate:
        single += [textual(m) for m in saturation]
        saturation = []
    if not single and not saturation:
        print("FAIL new mutants: no mutant named %s" % args.only)
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results += list(pool.map(lambda m: run_mutant(m, args.verilator, args.threads), single))
    if saturation:
        results += run_schema(saturation, args.verilator, args.threads, args.jobs)

    failed = 0
    for name, outcome, detail in results:
        mark = "PASS" if outcome == "KILLED" else "FAIL"
        failed += mark == "FAIL"
        print("%s %-46s %s: %s" % (mark, name, outcome.lower(), detail))
    print("new mutants: %d of %d killed" % (sum(r[1] == "KILLED" for r in results), len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
