include = ["signoff/wgu.limits.toml", "signoff/wgu.feed_points.toml", "signoff/wgu.common.toml"]
design = "design.json"

[files]
synth = "build/wgu/1_synth.v"
def = "build/wgu/6_final.def"
gds = "build/wgu/6_final.gds"

# full completion queue, TIMEOUT written while groups are open, port rates, the return path at reset edges and
# the first forward read after a core reset
[[extra_bench]]
top = "wgu_boundary_tb"
files = ["tb/models/fakeregfile_64x64.sv", "tb/wgu_ref.sv", "tb/wgu_stimulus.sv", "tb/wgu_media_model.sv",
         "tb/wgu_boundary_tb.sv"]
plusargs = ["+test=done_full", "+test=timeout_write", "+test=rates", "+test=return_path", "+test=first_commit"]

# drop-in replacement for release 1.0: ports, pin shapes and order, die and core unchanged
[frozen]
start = "build/v1.0/src/build/wgu/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chip takes the block in place of release 1.0, whose layout make v1.0-layout rebuilds from its tag"
