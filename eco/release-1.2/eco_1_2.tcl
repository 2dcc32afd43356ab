source flow/settings.tcl
set eco_dir [setting ECO_DIR build/wgu_1_2]
set load_db [setting ECO_BASE $build_dir/6_final.odb]
source flow/setup.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_dir/reports

# Release 1.2: CTRL.FORWARD_DISABLE made from spare cells and metal alone on release 1.1.1's final
# database. No cell is added, moved or resized. Every net that the change connects is routed again on M1
# to M4, and the wires of every other net stay as they are.
set eco_top_layer M4

# Each new cell: name, spare kind, anchor instance, and its pins. A pin names a new net of the change, or an
# existing net by the instance pin that it reaches (instance/pin). Pins left out stay on their tie net.
set eco_cells {
  fd_reg      SDFHx1_ASAP7_75t_L  {u_apb_regs.ctrl_enable$_DFFE_PP_}   {D fd_next QN fd_n}
  fd_data     NOR2x1_ASAP7_75t_L  {u_apb_regs.ctrl_enable$_DFFE_PP_}   {A {u_apb_regs.in_wdata[1]$_DFF_P_/QN} B _067640_/B Y fd_data}
  fd_q        INVx1_ASAP7_75t_L   {u_apb_regs.ctrl_enable$_DFFE_PP_}   {A fd_n Y fd}
  fd_mux      AO22x2_ASAP7_75t_L  {u_apb_regs.ctrl_enable$_DFFE_PP_}   {A1 _081924_/A1 A2 fd_data B1 fd B2 _081924_/B2 Y fd_next}
  read_ctrl   OA332x1_ASAP7_75t_L {u_apb_regs.apb_rdata[1]$_DFFE_PP_}  {A1 {u_apb_regs.state[0]$_DFFE_PP_/QN} A2 {u_apb_regs.state[0]$_DFFE_PP_/QN} A3 {u_apb_regs.state[0]$_DFFE_PP_/QN} B1 {u_apb_regs.state[1]$_DFFE_PP_/QN} B2 {u_apb_regs.state[1]$_DFFE_PP_/QN} B3 {u_apb_regs.state[1]$_DFFE_PP_/QN} C1 _068298_/Y C2 _068298_/Y Y read_ctrl}
  read_bit    AND2x2_ASAP7_75t_L  {u_apb_regs.apb_rdata[1]$_DFFE_PP_}  {A fd B u_rst_apb.u_bypass/rebuffer4256/A Y read_bit}
  read_next   AO32x1_ASAP7_75t_L  {u_apb_regs.apb_rdata[1]$_DFFE_PP_}  {A1 read_ctrl A2 _068321_/A A3 read_bit B1 _068334_/Y B2 _068334_/Y Y read_next}
  cfg_reg     SDFHx1_ASAP7_75t_L  {u_apb_regs.cfg_enable$_SDFF_PP0_}   {D cfg_next QN cfg_n}
  cfg_keep    NOR2x1_ASAP7_75t_L  {u_apb_regs.cfg_enable$_SDFF_PP0_}   {A _056229_/Y B @core_clear Y cfg_keep}
  cfg_q       INVx1_ASAP7_75t_L   {u_apb_regs.cfg_enable$_SDFF_PP0_}   {A cfg_n Y cfg}
  cfg_mux     AO32x1_ASAP7_75t_L  {u_apb_regs.cfg_enable$_SDFF_PP0_}   {A1 @core_run A2 _056229_/Y A3 fd B1 cfg_keep B2 cfg Y cfg_next}
  hold_reg    SDFHx1_ASAP7_75t_L  {u_conflict.decision_forward$_SDFFE_PP0P_} {D hold_next QN hold_n}
  hold_q      INVx1_ASAP7_75t_L   {u_conflict.decision_forward$_SDFFE_PP0P_} {A hold_n Y hold}
  load        INVx1_ASAP7_75t_L   {u_conflict.decision_forward$_SDFFE_PP0P_} {A rebuffer7691/Y Y load}
  hold_mux    AO22x2_ASAP7_75t_L  {u_conflict.decision_forward$_SDFFE_PP0P_} {A1 load A2 cfg B1 rebuffer7691/Y B2 hold Y hold_next}
  forward_off AO22x2_ASAP7_75t_L  {_052093_}                           {A1 {u_conflict.decision_forward$_SDFFE_PP0P_/QN} A2 {u_conflict.decision_forward$_SDFFE_PP0P_/QN} B1 hold B2 hold Y forward_off}
  waiting     NOR2x1_ASAP7_75t_L  {u_conflict.decision_forward$_SDFFE_PP0P_} {A {u_conflict.decision_forward$_SDFFE_PP0P_/QN} B hold_n Y waiting}
  released    AND2x2_ASAP7_75t_L  {u_conflict.decision_forward$_SDFFE_PP0P_} {A rebuffer7691/Y B _079647_/Y Y released}
  release_n   NAND2x1_ASAP7_75t_L {u_conflict.decision_forward$_SDFFE_PP0P_} {A released B waiting Y release_n}
  forward_next AO22x2_ASAP7_75t_L {u_conflict.decision_forward$_SDFFE_PP0P_} {A1 _079664_/Y A2 release_n B1 _079664_/Y B2 release_n Y forward_next}
  media_next  AO32x1_ASAP7_75t_L  {u_conflict.decision_media$_SDFFE_PP0P_}   {A1 released A2 waiting A3 @core_run_conflict B1 _081941_/Y B2 _081941_/Y Y media_next}
  count_on    AO22x2_ASAP7_75t_L  {u_conflict.event_forwarded$_SDFF_PP0_}    {A1 load A2 cfg_n B1 rebuffer7691/Y B2 hold_n Y count_on}
  count_next  AND2x2_ASAP7_75t_L  {u_conflict.event_forwarded$_SDFF_PP0_}    {A _081959_/Y B count_on Y count_next}
  wait_reg    SDFHx1_ASAP7_75t_L  {u_conflict.decision_forward$_SDFFE_PP0P_} {D wait_next QN wait_n}
  wait_next   AND2x2_ASAP7_75t_L  {u_conflict.decision_forward$_SDFFE_PP0P_} {A waiting B @core_run_conflict Y wait_next}
  wait_event  NOR2x1_ASAP7_75t_L  {u_apb_regs.events[4]$_SDFF_PP0_}    {A wait_n B @core_clear_events Y wait_event}
  stall_next  AO22x2_ASAP7_75t_L  {u_apb_regs.events[4]$_SDFF_PP0_}    {A1 _075244_/Y A2 _075244_/Y B1 wait_event B2 wait_event Y stall_next}
}

# existing pins that move to a new net
set eco_rewires {
  {u_apb_regs.apb_rdata[1]$_DFFE_PP_/D}       read_next
  {_052093_/B}                                forward_off
  {u_conflict.decision_forward$_SDFFE_PP0P_/D} forward_next
  {u_conflict.decision_media$_SDFFE_PP0P_/D}  media_next
  {u_conflict.event_forwarded$_SDFF_PP0_/D}   count_next
  {u_apb_regs.events[4]$_SDFF_PP0_/D}         stall_next
}

# The resets reach the change by nets that only M1 to M4 carry, the nearest of the buffered copies listed for
# each, so that no net with wires above M4 takes a new pin.
set eco_net_choices {
  @core_clear        {net7713 net7451 net7435 net7434 net7449 net7452}
  @core_clear_events {net7713 net7451 net7435 net7434 net7449 net7452}
  @core_run          {net7420 net7450 net7446 net7445 net7440 net7436 net7419 net7424 net8361 net7425 net7700 net7447 net7443 net7421 net7444}
  @core_run_conflict {net6249 net6250 net6251 net6252 net6253 net6254 net6255 net6256 net6257 net6258 net6259 net6260 net6261 net6262
                      net6273 net6294 net6295 net6296 net6300 net6305 net6306 net6309 net6310 net6311 net8376}
}
set eco_net_drivers {
  @core_clear        {u_rst_core.u_bypass/* u_apb_reset_in_core* rebuffer*}
  @core_clear_events {u_rst_core.u_bypass/* u_apb_reset_in_core* rebuffer*}
  @core_run          {u_rst_core.u_bypass/* u_apb_reset_in_core* rebuffer*}
  @core_run_conflict {u_rst_core.u_bypass/*}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {ref} {
  set slash [string last / $ref]
  set inst [find_inst [string range $ref 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $ref"
  }
  return [$iterm getNet]
}

proc top_layer_number {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    } else {
      set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $top
}
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

# spare selection
# Each cell takes the nearest free spare of its kind to its anchor; a flop also keeps its clock, so a pclk
# register takes a spare on a pclk leaf and the others one on a clk_core leaf.
proc spare_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {[string match *pclk [$net getName]] ? "pclk" : "clk_core"}]
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lappend spares $inst
  }
}
set used {}
set picks {}
foreach {role kind anchor pins} $eco_cells {
  lassign [inst_center [find_inst $anchor]] ax ay
  set want_clock [expr {$role eq "fd_reg" ? "pclk" : "clk_core"}]
  set best ""
  set best_distance 0
  foreach inst $spares {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $kind || $name in $used} {
      continue
    }
    if {[string match SDFH* $kind] && [spare_clock $inst] ne $want_clock} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $role"
  }
  lappend used [$best getName]
  dict set picks $role $best
  puts [format "eco: %-12s %-20s %-32s %6.1f um from %s" $role $kind [$best getName] \
    [expr {$best_distance / double($dbu)}] $anchor]
}

# reset nets, the nearest listed copy that has no wire above M4
set chosen [dict create]
foreach {token names} $eco_net_choices {
  set users {}
  foreach {role kind anchor pins} $eco_cells {
    if {$token in $pins} {
      lappend users [dict get $picks $role]
    }
  }
  lassign [inst_center [lindex $users 0]] ux uy
  set best ""
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [top_layer_number $net] > $top_level} {
      continue
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
      continue
    }
    set ok 0
    foreach pattern [dict get $eco_net_drivers $token] {
      if {[string match $pattern [[$driver getInst] getName]]} {
        set ok 1
      }
    }
    if {!$ok} {
      continue
    }
    set distance 0
    foreach iterm [$net getITerms] {
      lassign [inst_center [$iterm getInst]] x y
      set d [expr {abs($x - $ux) + abs($y - $uy)}]
      if {$distance == 0 || $d < $distance} {
        set distance $d
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net for $token"
  }
  dict set chosen $token $best
  puts [format "eco: %-18s %s, a pin %.1f um from its cell" $token [$best getName] [expr {$best_distance / double($dbu)}]]
}

# netlist edits
set changed [dict create]
proc mark {net} {
  global changed
  dict set changed [$net getName] $net
}
set new_nets [dict create]
proc eco_net {token} {
  global new_nets chosen block
  if {[dict exists $chosen $token]} {
    return [dict get $chosen $token]
  }
  if {[string first / $token] >= 0} {
    return [pin_net $token]
  }
  if {![dict exists $new_nets $token]} {
    set net [odb::dbNet_create $block eco_$token]
    if {$net eq "NULL"} {
      error "eco: net eco_$token exists"
    }
    dict set new_nets $token $net
  }
  return [dict get $new_nets $token]
}

# Resolve every existing net before any pin moves, since an instance pin names its net of the start.
set resolved [dict create]
foreach {role kind anchor pins} $eco_cells {
  foreach {pin token} $pins {
    dict set resolved $role,$pin [eco_net $token]
  }
}
foreach {ref token} $eco_rewires {
  dict set resolved $ref [eco_net $token]
}

foreach {role kind anchor pins} $eco_cells {
  set inst [dict get $picks $role]
  $inst setDoNotTouch 0
  foreach {pin token} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      mark $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set net [dict get $resolved $role,$pin]
    $iterm connect $net
    mark $net
  }
}
foreach {ref token} $eco_rewires {
  set slash [string last / $ref]
  set iterm [[find_inst [string range $ref 0 [expr {$slash - 1}]]] findITerm [string range $ref [expr {$slash + 1}] end]]
  mark [$iterm getNet]
  $iterm disconnect
  set net [dict get $resolved $ref]
  $iterm connect $net
  mark $net
}

# scan chains
# Each used spare flop joins the chain of a register on its own clock leaf, ahead of that register: it takes
# the register's scan input and scan enable, and its output becomes the register's scan input. The link is
# the nearest one whose two nets carry no wire above M4.
set linked {}
set links {}
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf ne "NULL" && [regexp {^clknet_.*_(clk_core|pclk)$} [$leaf getName] -> clock]} {
    lappend chain_flops [list $inst $clock {*}[inst_center $inst]]
  }
}
foreach {role kind anchor pins} $eco_cells {
  if {![string match SDFH* $kind]} {
    continue
  }
  set spare [dict get $picks $role]
  set clock [spare_clock $spare]
  lassign [inst_center $spare] sx sy
  set best ""
  foreach item $chain_flops {
    lassign $item inst flop_clock x y
    if {$flop_clock ne $clock || [$inst getName] in $linked} {
      continue
    }
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set scan_net [[$inst findITerm SI] getNet]
    set enable_net [[$inst findITerm SE] getNet]
    if {$scan_net eq "NULL" || $enable_net eq "NULL" || [dict exists $changed [$scan_net getName]] ||
        [top_layer_number $scan_net] > $top_level || [top_layer_number $enable_net] > $top_level} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no chain link for $role on $clock"
  }
  lappend linked [$best getName]
  set scan_net [[$best findITerm SI] getNet]
  set enable_net [[$best findITerm SE] getNet]
  set output_net [[$spare findITerm QN] getNet]
  foreach {pin net} [list SI $scan_net SE $enable_net] {
    set iterm [$spare findITerm $pin]
    mark [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    mark $net
  }
  set iterm [$best findITerm SI]
  $iterm disconnect
  $iterm connect $output_net
  mark $scan_net
  mark $output_net
  lappend links [list $role [$spare getName] [$best getName]]
  puts [format "eco: %-12s joins the chain ahead of %s, %.1f um away" $role [$best getName] [expr {$best_distance / double($dbu)}]]
}

# used spares keep their names and leave spare duty; the list goes to the checks of the 1.2 layout
set file [open $eco_dir/spares_used.txt w]
foreach {role kind anchor pins} $eco_cells {
  set inst [dict get $picks $role]
  puts $file "[$inst getName] $role"
}
close $file

# changed nets, each on M4 and below
set report [open $eco_dir/reports/eco_nets.txt w]
dict for {name net} $changed {
  set level [top_layer_number $net]
  if {$level > $top_level} {
    error "eco: net $name has wires above $eco_top_layer"
  }
  puts $report "$name [$net getITermCount]"
}
close $report
puts "eco: [dict size $changed] nets connected or disconnected, [dict size $new_nets] of them new"
dict for {name net} $changed {
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# hold every other wire
# The routers work only on nets that are not special, and see a special net's wiring through blockages that
# copy its shapes around the change. They are taken off again once the change is routed.
# Blockages copy the held shapes that lie within a few microns of the box of any changed net's pins.
set window_margin [expr {3 * $dbu}]
set windows {}
dict for {name net} $changed {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend windows [list [expr {$x0 - $window_margin}] [expr {$y0 - $window_margin}] \
    [expr {$x1 + $window_margin}] [expr {$y1 + $window_margin}]]
}

proc overlapping {windows x0 y0 x1 y1} {
  set hits {}
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      lappend hits $window
    }
  }
  return $hits
}

# A net with a non-default rule (the clock trunks) wants more than the minimum spacing, so its copied
# shapes are widened by the difference on each routing layer.
proc rule_margin {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getRoutingLevel] == 0} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

proc block_shape {layer x0 y0 x1 y1 margin} {
  global block blockages
  lappend blockages [odb::dbObstruction_create $block $layer \
    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set held {}
set blockages {}
set widened 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  lappend held $net
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set near [overlapping $windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$near eq ""} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[overlapping $near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq ""} {
      continue
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] vx vy
      foreach via_box [[$shape getTechVia] getBoxes] {
        set layer [$via_box getTechLayer]
        set margin [rule_margin $net $layer]
        block_shape $layer [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
          [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}] $margin
      }
    } else {
      set layer [$shape getTechLayer]
      set margin [rule_margin $net $layer]
      if {$margin > 0} {
        incr widened
      }
      block_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $margin
    }
  }
}
puts "eco: $widened shapes of nets with a non-default rule widened by its extra spacing"
puts "eco: [llength $held] nets held, [llength $blockages] shapes copied as blockages"

# route the change
set_routing_layers -signal $min_route_layer-$eco_top_layer
global_route -congestion_report_file $eco_dir/reports/eco_congestion.rpt -verbose
detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $eco_top_layer -droute_end_iter 20 -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net $held {
  $net clearSpecial
}
dict for {name net} $changed {
  if {[string match spare_*_low_* $name]} {
    $net setDoNotTouch 1
  }
}

# checks on the changed layout
set drc_report $eco_dir/reports/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_count [check_antennas -report_file $eco_dir/reports/6_final_antenna.rpt]
set wiring_faults [check_wiring]
puts "eco: $drc_count routing violations, $antenna_count antenna violations, $wiring_faults wiring faults"

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [list $tap_master FILLER*] $eco_dir/6_final.v

# GDS, by the merge script that release 1.1.1's finish stage wrote into its build folder
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_list {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
exec klayout -zz -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join $lef_files ,] -rd cells=[join $gds_files ,] \
  -rd allow_empty=fake.* -rd def_file=$eco_dir/6_final.def -rd out=$eco_dir/6_final.gds -r $build_dir/gds_merge.py \
  >@ stdout 2>@ stderr
