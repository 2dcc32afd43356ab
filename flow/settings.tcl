proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# setup
set design wgu
set build_dir [setting BUILD_DIR build/wgu]
set netlist [setting NETLIST $build_dir/1_synth.v]
set sdc_file [setting SDC_FILE $build_dir/1_synth.sdc]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set vt_list {R L SL}
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect_ratio 1.5
# The core that 52% of the netlist of the RTL freeze gave is kept, so that later netlists keep the outline.
set core_size {169.020 253.530}
set core_margin 2.16
set macro_halo 2.0
set channel_width 20.0
set pair_gap 2.0
# The two SRAM rows stand 2.16 um apart (45 M4 pitches, 8 rows), so that M2 and M4 cross the staging block
# between them, where M6 alone could not carry the traffic between the channels.
set ram_row_gap 2.16
set west_band_min 20.0
set east_rows 17.0
set min_row_sites 260
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
# M6 is the only horizontal layer over the SRAMs, so its straps are kept sparse to leave it tracks.
set m6_pitch 10.8
# The M7 straps carry each feed point's current to the nearest M6 straps of its rail, up to 10.8 um away, and
# the kit allows them 0.64 um at most (M7.W.2).
set m7_width 0.64
set m7_pitch 10.8
set m7_offset 1.0

# An M6 strap that crosses the staging block's top edge is clipped by the macro grid and gets no via, so the
# straps are set off to clear that edge.
set m6_offset 1.013
set m6_m7_cut_pitch {0.34 0.08}
set macro_strap_pitch 2.16
# Each register file draws its 2 mW through a column 8.4 um wide, and at the chip's feed points the thin M5
# straps and the few M6 crossings over it dropped 27 mV. Its grid has wider M5 straps and M6 straps of its own.
set regfile_m5_width 0.312
set regfile_m6_pitch 5.4
set regfile_m6_offset 1.35

# pins
set pin_table flow/pins_1.0.txt
set pin_layers_hor {M4 M6}
set pin_layers_ver {M5}
set read_pin_span 40.0
set port_strip_density [setting PORT_STRIP_DENSITY 0.5]
array set port_bands {west {host_* return_out*} east {media_* return_in*} north {apb_*}}

# scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_chains {clk_core 16 clk_media 2 pclk 2}
set scan_port_buffer BUFx2_ASAP7_75t_R
# Each scan port buffer stays beside its pin, as the functional port buffers do, so that the chip sees one
# buffer input at each scan port; after the chains are stitched again in tree order, the wire from the buffer
# to the chain's end gets a buffer every scan_wire_span um. Release 1.1 let setup repair move the scan_in[13]
# buffer 99 um towards its chain, and the timing model then gave the chip's driver that whole wire.
set scan_wire_span 30.0
set scan_port_reach 10.0
set scan_strip_height 4.32
set sync_first_pattern {*first_stage*}
set bypass_pattern {*u_bypass/u_*}
set return_flop_pattern {*u_return_path*}
set return_stage_pattern {*u_return_path.east_stage*}
set return_box_margin 4.0
set scheduled_flop_patterns {}

# clock tree
# Macro clock latency is planned against the mean register arrival of its clock at each corner. The SRAM
# and register file write clocks run early for the hold at their inputs at FF, and the SS figure is what
# the same tap gives there.
set macro_schedule {
  clk  {clock clk_core ff -50 ss -75}
  wclk {clock clk_core ff -50 ss -75}
  rclk {clock clk_media ff 0 ss 0}
}

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# A lower density spreads the channel logic away from the SRAM pin edges, where global routing overflowed.
set place_density [setting PLACE_DENSITY 0.62]
set place_timing_driven [setting PLACE_TIMING_DRIVEN 1]
set mouth_density 40
set mouth_span 6.0
set pin_edge_strip 5.0
set write_data_pattern {wd_in*}
set write_data_buffer BUFx4_ASAP7_75t_R
# Each buffer is put down this far from its pin edge, clear of the macro halo, and legalized from there.
set write_data_offset 3.0
set tie_pattern {TIE*}
set max_fanout 24

# spare cells
# A with-reset spare is a flop and one of the AND2 or NOR2 gates, since the registers reset through logic.
set spare_control_units {u_conflict u_group_table u_commit u_intent u_apb_regs}
set spare_unit_registers 800
set spare_tile 30.0
set spare_cover 30.0
set spare_reach 40.0
set spare_mix {
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  AO22x2_ASAP7_75t_L 2
  AO32x1_ASAP7_75t_L 1
  OA332x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
  SDFHx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 12
set spare_pattern spare_*

# clock gates, and how far ahead of its registers a gate's clock pin is taken to arrive before the tree (ps)
set clock_gate_master ICGx1_ASAP7_75t_R
set gate_lead 60

# placed timing report
set decision_pattern {*u_conflict*decision*}
set bank_mux_pattern {*u_staging*forward_data*}

# The kit's delay cells, which the *xp* pattern bars, are freed for hold repair alone: at FF one HB4xp67 delays
# about 41 ps in 0.102 um2, where a BUFx2 gives 19 ps in 0.073 um2, so hold takes about a third less area.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc with_hold_cells {body} {
  unset_dont_use $::hold_cells
  set status [catch {uplevel 1 $body} result options]
  set_dont_use $::hold_cells
  return -options $options $result
}

# hold margins, in ps
# Sign-off keeps 10 ps at FF, and read up to 0.7 ps less than the routed extraction, so the ECO stage aims at
# 11 ps. Each earlier repair aims lower by what the next stage gave back to nearly all the ends that it had
# repaired, so that it buys no buffer that the next stage would not need.
set hold_margin_tree 6.5
set hold_margin_route 9.5
set hold_margin_routed 11

# routing
set min_route_layer M2
set max_route_layer M7
# The SRAMs of one column stand 2.16 um apart, and traffic between the channels that crosses the column in
# that gap climbed along the pin edge at its mouth, one track over the reserve. Half of M3 is held back in the
# channel beside the mouth, up to the gcell column over the pin edge, which keeps its own tracks for the pins,
# so that global routing takes those wires up and down further out in the channel.
set gap_mouth_adjustment {M3 0.5}
set gap_mouth_reach {2.0 -0.15 1.5}
