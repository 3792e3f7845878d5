design = "design.json"

[files]
synth = "build/ddu_top/synth.v"
def = "build/ddu_top/route.def"
gds = "build/ddu_top/final.gds"

[[macro]]
name = "ddu_partition"
lef = "build/ddu_partition/views/ddu_partition.lef"
gds = "build/ddu_partition/final.gds"
lib = { slow = "build/ddu_partition/views/ddu_partition_slow.lib", fast = "build/ddu_partition/views/ddu_partition_fast.lib", typical = "build/ddu_partition/views/ddu_partition_typical.lib" }
report = "build/signoff/ddu_partition-base/report.json"

# held response fields, taken once the acknowledge is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held by the registers from the acknowledge until the request falls"

[[mode]]
name = "func"
sdc = ["constraints/ddu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddu_top.sdc"]
