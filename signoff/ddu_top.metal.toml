design = "designs/ddu_top_metal.json"

[files]
synth = "build/ddu_top/metal/synth.v"
def = "build/ddu_top/metal/final.def"
gds = "build/ddu_top/metal/final.gds"

# the partition as its own metal fix left it
[[macro]]
name = "ddu_partition"
lef = "build/ddu_partition/metal/views/ddu_partition.lef"
gds = "build/ddu_partition/metal/final.gds"
lib = { slow = "build/ddu_partition/metal/views/ddu_partition_slow.lib", fast = "build/ddu_partition/metal/views/ddu_partition_fast.lib", typical = "build/ddu_partition/metal/views/ddu_partition_typical.lib" }
report = "build/signoff/ddu_partition-metal/report.json"

# held response fields, taken once the acknowledge is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held by the registers from the acknowledge until the request falls"

# the timing ECO as it was routed, changed in its metal only
[frozen]
start = "build/ddu_top/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only fix of the 1.050 GHz revision: spare cells take the new logic, and only the nets that it touches are routed again; every cell, fill included, the ports, pin shapes and order, outline and clock tree stay as the timing ECO left them"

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

# the response's forced ones, beside the response and held with it
# The flag is held on one spare flop, which keeps its spare name in the layout. Only that flop is
# named, because a pattern would also let a later fix drive any free spare flop into the packet
# unsynchronized. make metal-records fails when the fix puts the flag on another flop.
[[crossing]]
scheme = "qualified"
from = ["spare_01_dff_0"]
to = ["u_ring_node.packet"]
reason = "the flag of forced ones is loaded with the response in the decode state and held from the acknowledge until the request falls, as the response is"
