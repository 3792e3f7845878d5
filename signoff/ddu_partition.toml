include = "signoff/ddu_partition.limits.toml"
name = "ddu_partition-$variant"
design = "designs/ddu_partition.json"

[vars]
variant = "base"

[files]
synth = "build/ddu_partition/synth.v"
def = "build/ddu_partition/final.def"
gds = "build/ddu_partition/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/ddu_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddu_partition.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
