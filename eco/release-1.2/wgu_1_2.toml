include = ["signoff/wgu.limits.toml", "signoff/wgu.feed_points.toml", "signoff/wgu.common.toml"]
name = "wgu-1.2"
design = "build/eco/design.json"

[files]
synth = "build/wgu_1_2/1_synth.v"
def = "build/wgu_1_2/6_final.def"
gds = "build/wgu_1_2/6_final.gds"

# the boundary bench of release 1.1.1, and the tests of FORWARD_DISABLE, both on the patched sources
[[extra_bench]]
top = "wgu_boundary_tb"
files = ["build/eco/src/tb/models/fakeregfile_64x64.sv", "build/eco/src/tb/wgu_ref.sv", "build/eco/src/tb/wgu_stimulus.sv",
         "build/eco/src/tb/wgu_media_model.sv", "build/eco/src/tb/wgu_boundary_tb.sv"]
plusargs = ["+test=done_full", "+test=timeout_write", "+test=rates", "+test=return_path", "+test=first_commit"]

[[extra_bench]]
top = "wgu_forward_off_tb"
files = ["build/eco/src/tb/models/fakeregfile_64x64.sv", "build/eco/src/tb/wgu_ref.sv", "build/eco/src/tb/wgu_stimulus.sv",
         "build/eco/src/tb/wgu_media_model.sv", "build/eco/src/tb/wgu_forward_off_ref.sv", "build/eco/src/tb/wgu_forward_off_tb.sv"]
plusargs = ["+test=flip_write", "+test=flip_apb_reset", "+test=counters", "+test=overtake", "+test=core_reset",
            "+test=media_reset", "+test=apb_reset", "+test=ctrl", "+test=wait_workload"]

# The new register of CTRL crosses into the core like the other settings. The change builds it from a spare
# flop, which keeps its spare name in the layout.
[[crossing]]
scheme = "qualified"
from = ["spare_tile4_8_SDFHx1_0"]
reason = "CTRL.FORWARD_DISABLE, held still while a copy request is open and loaded on the synchronized request"

# metal-only change on release 1.1.1: every cell, the fill, the pins and the outline stay, and no wire or via
# above M4 moves
[frozen]
start = "build/wgu/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 is made in the metal layers alone on the base layers of release 1.1.1, and its wires stay on M1 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the change connects or disconnects (flow/eco_1_2.tcl writes them to reports/eco_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 69
