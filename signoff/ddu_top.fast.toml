design = "designs/ddu_top_fast.json"

[files]
synth = "build/fast/ddu_top/synth.v"
def = "build/fast/ddu_top/route.def"
gds = "build/fast/ddu_top/final.gds"

[[macro]]
name = "ddu_partition"
lef = "build/fast/ddu_partition/views/ddu_partition.lef"
gds = "build/fast/ddu_partition/final.gds"
lib = { slow = "build/fast/ddu_partition/views/ddu_partition_slow.lib", fast = "build/fast/ddu_partition/views/ddu_partition_fast.lib", typical = "build/fast/ddu_partition/views/ddu_partition_typical.lib" }
report = "build/signoff/ddu_partition-fast/report.json"

# timed at 1.150 GHz, never at the base clock
[[goal]]
figure = "period_ns"
max = 0.869

# the core clock at 1.150 GHz
[[mode]]
name = "func"
sdc = ["constraints/ddu_top.sdc"]
vars = { CLOCK_PERIOD = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_top.sdc"]
vars = { CLOCK_PERIOD = "869" }

# held response fields, taken once the acknowledge is synchronized; the saturating registers keep
# the response and its flag of forced ones apart
[[crossing]]
scheme = "qualified"
from = ["u_regs.gen_saturate.response_held", "u_regs.gen_saturate.response_forced", "u_regs.response_error"]
reason = "loaded in the decode state and held by the registers from the acknowledge until the request falls"
