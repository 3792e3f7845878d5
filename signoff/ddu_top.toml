include = ["signoff/ddu_top.limits.toml", "signoff/ddu_top.$variant.toml"]
name = "ddu_top-$variant"

[vars]
variant = "base"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# resets, raw pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-stage synchronizers"

# ring request into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "request level of the four-phase handshake from ring_clk"

# acknowledge into the ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge level of the four-phase handshake from clk"

# held request fields, taken once the request level is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_data"]
reason = "held by the ring node from the request until the acknowledge returns"

# scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in the functional mode, so the scan inputs reach only scan-data pins that no register takes; they are clocked in shift"
