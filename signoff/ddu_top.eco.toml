design = "designs/ddu_top_eco.json"

[files]
synth = "build/ddu_top/synth.v"
def = "build/ddu_top/eco/final.def"
gds = "build/ddu_top/eco/final.gds"

# the partition as its own ECO left it
[[macro]]
name = "ddu_partition"
lef = "build/ddu_partition/eco/views/ddu_partition.lef"
gds = "build/ddu_partition/eco/final.gds"
lib = { slow = "build/ddu_partition/eco/views/ddu_partition_slow.lib", fast = "build/ddu_partition/eco/views/ddu_partition_fast.lib", typical = "build/ddu_partition/eco/views/ddu_partition_typical.lib" }
report = "build/signoff/ddu_partition-eco/report.json"

# held response fields, taken once the acknowledge is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held by the registers from the acknowledge until the request falls"

# the routed base as it was frozen
[frozen]
start = "build/ddu_top/route.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO on the routed base: sizes, threshold voltages and buffers, and the cells that they move; ports, pin shapes and order, outline and clock tree stay as the base has them"

# timed at 1.050 GHz, never at the base clock
[[goal]]
figure = "period_ns"
max = 0.952

# the core clock at 1.050 GHz
[[mode]]
name = "func"
sdc = ["constraints/ddu_top.sdc"]
vars = { CLOCK_PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_top.sdc"]
vars = { CLOCK_PERIOD = "952" }
