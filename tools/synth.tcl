set_thread_count $env(SYNTH_THREADS)
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)

# slow corner, flops from the first flavour
set flavours {L R SL}
foreach vt $flavours {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT] $group].lib.gz
  }
}

# macros last, since the first library sets the units
read_liberty $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# cells
# every flop needs a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), and scan flops come only from
# scan insertion. Clock gates are not inferred, so only the wrappers' own are used.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written
# the sign-off RTL check pairs flops by name and cannot follow merged or constant registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the CRC-32 is written bit-serially and would be mapped as a chain about a hundred gates deep
set_design_rules -rebuild parities

read_rtl -top wgu {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
foreach clock {clk_core clk_media pclk} {
  report_checks -to [get_clocks $clock] -path_count 5 > $out/paths_$clock.txt
}
report_checks -path_count 20 -format end > $out/endpoints.txt

write_netlist $env(SYNTH_NETLIST)
write_hints $out/hints
