# speed grade
# CORE_PERIOD is the clk_core period of the grade in ps (1000 or 909), set by the flow and by each
# sign-off configuration. Every bound of one core period below follows it.
set core_period $::env(CORE_PERIOD)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_media -period 10000 [get_ports clk_media]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_media pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_media pclk}]

# test controls
# scan_en selects every scan input and opens every clock gate, and test_mode takes the resets straight from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their own delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# scan chains, south
# chains 0 to 15 shift on clk_core, 16 and 17 on clk_media, 18 and 19 on pclk
set core [at_mean_arrival clk_core]
set media [at_mean_arrival clk_media]
set apb [at_mean_arrival pclk]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 4000 $core_chain_outs
set_output_delay {*}$core -min 0 $core_chain_outs
set_input_delay {*}$media -max 4000 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$media -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$media -max 4000 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$media -min 0 [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[18] scan_out[19]}]

# host ports and return bus
# functional ports keep their share of the period, so that their paths stay timed while the chains shift
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core -max 4000 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 4500 $host_out
set_output_delay {*}$core -min 0 $host_out
set_input_delay {*}$core -max 5000 [get_ports return_in*]
set_input_delay {*}$core -min 0 [get_ports return_in*]
set_output_delay {*}$core -max 5000 [get_ports return_out*]
set_output_delay {*}$core -min 0 [get_ports return_out*]

# media ports
set media_in [get_ports -filter "direction == input" media_*]
set media_out [get_ports -filter "direction == output" media_*]
set_input_delay {*}$media -max 4400 $media_in
set_input_delay {*}$media -min 0 $media_in
set_output_delay {*}$media -max 4400 $media_out
set_output_delay {*}$media -min 0 $media_out

# apb
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# crossings between clk_core and clk_media
# the tester drives the clocks on separate pins, so the functional crossings keep their bound of one
# core period and hold between them is not timed
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_media]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_media]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_media] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_media] -to [get_clocks clk_core]

# crossings between clk_core and pclk
# the handshake toggles and the data that they qualify keep their bound of one core period, and hold
# between unrelated edges is not timed
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous resets
# with test_mode set the reset pins reach every reset flop directly, so bound them to half the shift
# period. No clock times their hold.
set resets [get_ports {rst_core_n rst_media_n presetn}]
set_max_delay 5000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
