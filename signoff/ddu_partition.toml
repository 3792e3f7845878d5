include = ["signoff/ddu_partition.limits.toml", "signoff/ddu_partition.$variant.toml"]
name = "ddu_partition-$variant"

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps the test interface of every level alike, and the top drives it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
