{
  "top": "ddu_partition",
  "files": [
    "rtl/common/ddu_pkg.sv",
    "rtl/common/ddu_clock_gate.sv",
    "rtl/common/ddu_sync.sv",
    "rtl/common/ddu_reset_sync.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.869, "target_ns": 0.869}],
  "defines": ["DDU_SATURATING_COUNTERS"],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ddu_partition_tb",
    "files": ["tb/ddu_tb_pkg.sv", "tb/ddu_partition_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "defines": ["DDU_SATURATING_COUNTERS"],
    "plusargs": ["+test=latency", "+test=alloc", "+test=halves", "+test=random", "+test=reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddu_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/fast.mk", "sdc": ["constraints/ddu_partition.sdc"]},
  "goal": {"figure": "bench_readout_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
