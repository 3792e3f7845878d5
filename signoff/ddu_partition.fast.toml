design = "designs/ddu_partition_fast.json"

[files]
synth = "build/fast/ddu_partition/synth.v"
def = "build/fast/ddu_partition/final.def"
gds = "build/fast/ddu_partition/final.gds"

# timed at 1.150 GHz, never at the base clock
[[goal]]
figure = "period_ns"
max = 0.869

# the core clock at 1.150 GHz
[[mode]]
name = "func"
sdc = ["constraints/ddu_partition.sdc"]
vars = { CLOCK_PERIOD = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_partition.sdc"]
vars = { CLOCK_PERIOD = "869" }

# stream readies reach the output-register enables, 250 ps inside a 0.869 ns cycle
[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.619]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# north inputs and outputs: registers beside the partition at the top, 150 ps inside a 0.869 ns cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.719]
output_ns = [0.0, 0.719]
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
