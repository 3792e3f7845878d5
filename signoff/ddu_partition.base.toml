design = "designs/ddu_partition.json"

[files]
synth = "build/ddu_partition/synth.v"
def = "build/ddu_partition/final.def"
gds = "build/ddu_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddu_partition.sdc"]

# stream readies reach the output-register enables, 250 ps inside
[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# north inputs and outputs: registers beside the partition at the top, 150 ps inside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.85]
output_ns = [0.0, 0.85]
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
