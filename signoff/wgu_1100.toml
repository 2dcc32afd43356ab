include = ["signoff/wgu_1100.limits.toml", "signoff/wgu.feed_points.toml", "signoff/wgu.common.toml"]
name = "wgu_1100"
# design.json with clk_core at 0.909 ns, written by make grade-design
design = "build/wgu_1100/design.json"

[files]
synth = "build/wgu/1_synth.v"
def = "build/wgu/6_final.def"
gds = "build/wgu/6_final.gds"

# the 1.1 GHz grade, against which the layout closes
[[mode]]
name = "func"
sdc = ["constraints/wgu_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/wgu_shift.sdc"]
vars = { CORE_PERIOD = "909" }

# logic power at the 1.1 GHz workload: the total less each macro's Liberty power and its stated power
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.0

[[goal]]
figure = "placed_cells"
max = 80000
