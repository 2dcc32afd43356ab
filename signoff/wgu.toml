include = ["signoff/wgu.limits.toml", "signoff/wgu.feed_points.toml", "signoff/wgu.common.toml"]
design = "design.json"

[files]
synth = "build/wgu/1_synth.v"
def = "build/wgu/6_final.def"
gds = "build/wgu/6_final.gds"

# the 1.0 GHz grade of the layout that closes at 1.1 GHz
[[mode]]
name = "func"
sdc = ["constraints/wgu_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/wgu_shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# logic power at the workload: the total less each macro's Liberty power and its stated power
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.7

[[goal]]
figure = "placed_cells"
max = 80000
