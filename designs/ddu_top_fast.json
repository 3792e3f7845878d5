{
  "top": "ddu_top",
  "files": [
    "rtl/common/ddu_pkg.sv",
    "rtl/common/ddu_clock_gate.sv",
    "rtl/common/ddu_sync.sv",
    "rtl/common/ddu_reset_sync.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.869, "target_ns": 0.869},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "defines": ["DDU_SATURATING_COUNTERS"],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ddu_top_tb",
    "files": ["tb/ddu_tb_pkg.sv", "tb/ddu_worst_order_pkg.sv", "tb/ddu_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/balanced/*.hex", "tests/cases/short_batches/*.hex"],
    "seconds": 30,
    "defines": ["DDU_SATURATING_COUNTERS"],
    "plusargs": ["+test=workload", "+test=skew", "+test=full_queue", "+test=one_stack", "+test=ready_random",
                 "+test=duplicates", "+test=resets", "+test=framing", "+test=ring", "+test=tail_in_buffer",
                 "+test=worst_order", "+test=conflict_random"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddu_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "ddu_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/fast.mk", "sdc": ["constraints/ddu_top.sdc"]},
  "goal": {"figure": "bench_batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
