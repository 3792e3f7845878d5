design = "designs/ddu_partition_metal.json"

[files]
synth = "build/ddu_partition/metal/synth.v"
def = "build/ddu_partition/metal/final.def"
gds = "build/ddu_partition/metal/final.gds"

# the timing ECO as it was routed, changed in its metal only
[frozen]
start = "build/ddu_partition/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only fix of the 1.050 GHz revision: spare cells take the new logic, and only the nets that it touches are routed again; every cell, fill included, the ports, pin shapes and order, outline and clock tree stay as the timing ECO left them"

# timed at 1.050 GHz, never at the base clock
[[goal]]
figure = "period_ns"
max = 0.952

# the core clock at 1.050 GHz
[[mode]]
name = "func"
sdc = ["constraints/ddu_partition.sdc"]
vars = { CLOCK_PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_partition.sdc"]
vars = { CLOCK_PERIOD = "952" }

# stream readies reach the output-register enables, 250 ps inside a 0.952 ns cycle
[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.702]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# north inputs and outputs: registers beside the partition at the top, 150 ps inside a 0.952 ns cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.802]
output_ns = [0.0, 0.802]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift; the north inputs keep their 20 ps minimum, since they come from registers
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
