# write-group unit, flat block on asap7, 1.1 GHz speed grade of the same layout
kind = "block"
kit = "asap7"

# planned 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# functional clocks; uncertainty is [hold, setup], setup at 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk_media"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_media"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets in picoseconds as at 1.0 GHz, against each interface's clock at the mean register arrival
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "return_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# static drop at the stated macro power
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_64x64 = 2.0 }

# the bench runs with the core period at 0.909 ns

# write bursts at one beat per core cycle
[[goal]]
figure = "bench_burst_cycles_per_1000_beats"
max = 1000

# sustained writes at the media port's 1.4 ns per beat, 1.54 core cycles at 1.1 GHz
[[goal]]
figure = "bench_sustained_cycles_per_1000_beats"
max = 1540

# forwarded reads at one line per two core cycles
[[goal]]
figure = "bench_forward_cycles_per_100_lines"
max = 200

# forwarded read, request to first beat, port to port
[[goal]]
figure = "bench_forward_latency_cycles"
max = 6

# outline of releases 1.0 to 1.2, 1.5 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 44700
