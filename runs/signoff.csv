name,figure,value
wgu,bench_burst_cycles_per_1000_beats,1000
wgu,bench_forward_cycles_per_100_lines,200
wgu,bench_forward_latency_cycles,5
wgu,bench_sustained_16_lines_cycles_per_1000_beats,1288
wgu,bench_sustained_4_lines_cycles_per_1000_beats,1405
wgu,bench_sustained_5_lines_cycles_per_1000_beats,1373
wgu,bench_sustained_cycles_per_1000_beats,1320
wgu,cell_area_um2,11901
wgu,core_area_um2,42851.6
wgu,die_area_um2,44695.7
wgu,excepted_endpoints,6366
wgu,exceptions,24
wgu,hold_slack_ns,0.011789
wgu,logic_power_mw,18.7661
wgu,max_delays_ns,6
wgu,period_ns,1
wgu,power_mw,110.305
wgu,setup_slack_ns,0.103454
wgu,synth_cells,53385
wgu,timed_endpoints,83439
wgu,wire_length_um,825546
wgu-1.2,bench_burst_cycles_per_1000_beats,1000
wgu-1.2,bench_forward_cycles_per_100_lines,200
wgu-1.2,bench_forward_latency_cycles,5
wgu-1.2,bench_sustained_16_lines_cycles_per_1000_beats,1288
wgu-1.2,bench_sustained_4_lines_cycles_per_1000_beats,1405
wgu-1.2,bench_sustained_5_lines_cycles_per_1000_beats,1373
wgu-1.2,bench_sustained_cycles_per_1000_beats,1320
wgu-1.2,cell_area_um2,11200.8
wgu-1.2,core_area_um2,42851.6
wgu-1.2,die_area_um2,44695.7
wgu-1.2,excepted_endpoints,6446
wgu-1.2,exceptions,24
wgu-1.2,hold_slack_ns,0.012268
wgu-1.2,logic_power_mw,18.3532
wgu-1.2,max_delays_ns,6
wgu-1.2,period_ns,1
wgu-1.2,power_mw,109.892
wgu-1.2,setup_slack_ns,0.063939
wgu-1.2,synth_cells,50602
wgu-1.2,timed_endpoints,79165
wgu-1.2,wire_length_um,756738
wgu_1100,bench_burst_cycles_per_1000_beats,1000
wgu_1100,bench_forward_cycles_per_100_lines,200
wgu_1100,bench_forward_latency_cycles,5
wgu_1100,bench_sustained_16_lines_cycles_per_1000_beats,1416
wgu_1100,bench_sustained_4_lines_cycles_per_1000_beats,1546
wgu_1100,bench_sustained_5_lines_cycles_per_1000_beats,1510
wgu_1100,bench_sustained_cycles_per_1000_beats,1442
wgu_1100,cell_area_um2,11901
wgu_1100,core_area_um2,42851.6
wgu_1100,die_area_um2,44695.7
wgu_1100,excepted_endpoints,6366
wgu_1100,exceptions,24
wgu_1100,hold_slack_ns,0.011789
wgu_1100,logic_power_mw,19.7737
wgu_1100,max_delays_ns,5.909
wgu_1100,period_ns,0.909
wgu_1100,power_mw,114.536
wgu_1100,setup_slack_ns,0.015154
wgu_1100,synth_cells,53385
wgu_1100,timed_endpoints,83439
wgu_1100,wire_length_um,825546
