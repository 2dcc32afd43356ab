source flow/settings.tcl
set load_db [setting CTS_INPUT $build_dir/3_place.odb]
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_max_fanout $max_fanout [current_design]

# The buffer beside each macro pin is LVT, so that the ECO stage can move the pin either way by threshold flavour.
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
                  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The layout tool's tree builder spends skew on timing unless its own option bounds it, so the bound comes
# from the tool layer.
set tree_skew 40
source tools/hooks/cts.tcl
set max_insertion 350.0
set max_skew 80.0
set max_port_offset 30.0
set max_schedule_error 15.0

# arrival of a rising clock edge, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list [expr {($early + $late) / 2}] $late]
    }
  }
  return {}
}

# register clock pins, without macros and clock gates
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $::macro_masters} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_arrival {clock scene} {
  set total 0.0
  set count 0
  foreach pin [tree_sinks $clock] {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set total [expr {$total + [lindex $arrival 0]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc odb_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# port registers and both return stages
proc port_registers {} {
  set block [ord::get_db_block]
  set names {}
  foreach group {west_port_registers east_port_registers north_port_registers} {
    foreach inst [[$block findGroup $group] getInsts] {
      dict set names [odb_name $inst] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $::return_flop_pattern [$inst getName]]} {
      dict set names [odb_name $inst] 1
    }
  }
  return $names
}

# tree figures at both corners, and the misses
proc tree_figures {title} {
  global corners macro_clocks macro_schedule max_insertion max_skew max_port_offset max_schedule_error
  set ports [port_registers]
  set misses {}
  foreach clock {clk_core clk_media pclk} {
    foreach scene $corners {
      set arrivals {}
      set port_arrivals {}
      set latest 0.0
      foreach pin [tree_sinks $clock] {
        lassign [clock_arrival $pin $scene] arrival late
        lappend arrivals $arrival
        set latest [expr {max($latest, $late)}]
        if {[dict exists $ports [get_full_name [$pin instance]]]} {
          lappend port_arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
      set port_offset [expr {max([tcl::mathfunc::max {*}$port_arrivals] - $port_mean, $port_mean - [tcl::mathfunc::min {*}$port_arrivals])}]
      puts [format "%s: %-9s %s mean %.1f ps, latest %.1f ps, skew %.1f ps, %d port registers within %.1f ps of their mean" \
        $title $clock $scene $mean $latest $skew [llength $port_arrivals] $port_offset]
      if {$clock eq "clk_core" && $scene eq "ss" && $latest > $max_insertion} {
        lappend misses "$clock insertion $latest ps"
      }
      if {$skew > $max_skew} {
        lappend misses "$clock skew $skew ps at $scene"
      }
      if {$port_offset > $max_port_offset} {
        lappend misses "$clock port registers $port_offset ps from their mean at $scene"
      }
      set means($clock,$scene) $mean
    }
  }
  foreach {inst pin} $macro_clocks {
    set schedule [dict get $macro_schedule $pin]
    set line [format "%s: %s/%s" $title $inst $pin]
    foreach scene $corners {
      set arrival [lindex [clock_arrival [get_pins $inst/$pin] $scene] 0]
      if {$arrival eq ""} {
        lappend misses "$inst/$pin on no tree"
        break
      }
      set offset [expr {$arrival - $means([dict get $schedule clock],$scene)}]
      append line [format ", %s %.1f ps (plan %d)" $scene $offset [dict get $schedule $scene]]
      if {abs($offset - [dict get $schedule $scene]) > $max_schedule_error} {
        puts [format "%s: %s/%s is %.1f ps off its plan at %s" $title $inst $pin \
          [expr {$offset - [dict get $schedule $scene]}] $scene]
      }
    }
    puts $line
  }
  return $misses
}

proc timing_summary {title} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -scenes ss -path_delay max -sort_by_slack]
    set failing [find_timing_paths -path_group $name -scenes ss -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set hold [find_timing_paths -path_group $name -scenes ff -path_delay min -sort_by_slack]
    if {[llength $worst] > 0 && [llength $hold] > 0} {
      puts [format "%s: %-9s setup WNS %.1f ps, TNS %.1f ps over %d endpoints at SS, hold WNS %.1f ps at FF" \
        $title $name [get_property [lindex $worst 0] slack] $total [llength $failing] \
        [get_property [lindex $hold 0] slack]]
    }
  }
}

# macro clock pins off their nets
# Taken off before the tree, so that the builder makes no separate macro tree; each is hung back below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $macro_schedule $pin] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [$inst getName] $pin
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off their nets"

# clock trees
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The tree builder stops on a sink that is dont_touch, so spare flops are free while it runs.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && [is_flop $inst]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis {*}$tree_tool_options -buf_list $tree_buffers
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/4_cts_tree.rpt
tree_figures built

# tree buffers ahead of any clock gate
proc tree_taps {clock} {
  set block [ord::get_db_block]
  set taps {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [string match macro_* [$inst getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend taps $inst [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $taps
}

# macro clock pins back on the register trees
# Each pin gets two buffers of its own: one at the driver of a tree net, and one beside the pin. The wire
# between them reaches no clock pin, so it is routed with the trunks on M5 and above. The taps tried are the
# tree nets whose arrival, with both buffers and that wire, comes nearest the plan at both corners, and the
# delay of the pair is learnt from each try.
set tap_reach 320.0
set pair_delay {ss 28.0 ff 16.0}

# At each tap the driver's size and flavour trim what the tap leaves. Flavour changes SS far more than FF, and
# the trunk wire less than the tree's buffers, so tap and trim together can meet both corners.
set trim_buffers {}
foreach size {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} {
  foreach flavour {SL L R} {
    lappend trim_buffers ${size}_ASAP7_75t_$flavour
  }
}

proc pin_error {pin target_ss target_ff} {
  set got_ss [lindex [clock_arrival $pin ss] 0]
  set got_ff [lindex [clock_arrival $pin ff] 0]
  return [expr {max(abs($got_ss - $target_ss), abs($got_ff - $target_ff))}]
}

# best driver for the tap that the pin hangs on now; sizes share the placement, so no new estimate is needed
proc trim_driver {driver pin target_ss target_ff} {
  set best [list [pin_error $pin $target_ss $target_ff] [[$driver getMaster] getName]]
  foreach size $::trim_buffers {
    $driver swapMaster [[ord::get_db] findMaster $size]
    set error [pin_error $pin $target_ss $target_ff]
    if {$error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  return $best
}

proc tune_macro_clock {index inst_name pin {move 1}} {
  global block dbu macro_schedule means candidates tap_reach pair_delay macro_clock_buffer hung
  set schedule [dict get $macro_schedule $pin]
  set clock [dict get $schedule clock]
  set target_ss [expr {$means($clock,ss) + [dict get $schedule ss]}]
  set target_ff [expr {$means($clock,ff) + [dict get $schedule ff]}]
  set sta_pin [get_pins $inst_name/$pin]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set wire_ss 0.2
  set wire_ff 0.12
  set pair_ss [dict get $pair_delay ss]
  set pair_ff [dict get $pair_delay ff]
  set best {}
  set taps {}
  set tried {}
  if {[info exists hung($index)]} {
    set driver [lindex $hung($index) 0]
    set net [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set error [pin_error $sta_pin $target_ss $target_ff]
    set size [[$driver getMaster] getName]
    set best [list $error $net $x $y $distance $size]
    lappend taps $best
    dict set tried $net 1
  }
  for {set try 0} {$move && (($try < 4 && ($best eq "" || [lindex $best 0] > 3.0)) || ($try < 8 && [lindex $best 0] > 8.0))} {incr try} {
    set choice {}
    set choice_cost 1e9
    foreach candidate $candidates($clock) {
      lassign $candidate tap net x y arrival_ss arrival_ff
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $tap_reach || [dict exists $tried $net]} {
        continue
      }
      set cost [expr {max(abs($arrival_ss + $pair_ss + $wire_ss * $distance - $target_ss),
                          abs($arrival_ff + $pair_ff + $wire_ff * $distance - $target_ff)) + 0.02 * $distance}]
      if {$cost < $choice_cost} {
        set choice [linsert $candidate end $distance]
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice tap net x y arrival_ss arrival_ff distance
    dict set tried $net 1
    if {![info exists hung($index)]} {
      $iterm connect $net
      set receiver [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $sta_pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name macro_clock_$index -net_name macro_clock_$index]
      set driver [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [get_full_name $receiver]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_trunk_$index -net_name macro_trunk_$index]
      set hung($index) [list [$block findInst [get_full_name $driver]] [$block findInst [get_full_name $receiver]]]
    } else {
      set input [[lindex $hung($index) 0] findITerm A]
      $input disconnect
      $input connect $net
      [lindex $hung($index) 0] setLocation $x $y
    }
    set driver [lindex $hung($index) 0]
    $driver swapMaster [[ord::get_db] findMaster $macro_clock_buffer]
    estimate_parasitics -placement
    set got_ss [lindex [clock_arrival $sta_pin ss] 0]
    set got_ff [lindex [clock_arrival $sta_pin ff] 0]
    if {$distance < 30.0} {
      set pair_ss [expr {$got_ss - $arrival_ss - $wire_ss * $distance}]
      set pair_ff [expr {$got_ff - $arrival_ff - $wire_ff * $distance}]
    } else {
      set wire_ss [expr {max(0.0, $got_ss - $arrival_ss - $pair_ss) / $distance}]
      set wire_ff [expr {max(0.0, $got_ff - $arrival_ff - $pair_ff) / $distance}]
    }
    set error [pin_error $sta_pin $target_ss $target_ff]
    lappend taps [list $error $net $x $y $distance $macro_clock_buffer]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $x $y $distance $macro_clock_buffer]
    }
  }
  if {$best eq ""} {
    error "no tree net of $clock within $tap_reach um of $inst_name/$pin"
  }

  # the two nearest taps are trimmed, and the better stays
  lassign $hung($index) driver receiver
  set input [$driver findITerm A]
  set best {}
  foreach tap [lrange [lsort -real -index 0 $taps] 0 1] {
    if {$best ne "" && [lindex $best 0] <= 3.0} {
      break
    }
    lassign $tap error net x y distance size
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      $driver setLocation $x $y
      estimate_parasitics -placement
    }
    $driver swapMaster [[ord::get_db] findMaster $size]
    if {$error > 3.0} {
      lassign [trim_driver $driver $sta_pin $target_ss $target_ff] error size
    }
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $x $y $distance $size]
    }
  }
  lassign $best error net x y distance size
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
    $driver setLocation $x $y
  }
  $driver swapMaster [[ord::get_db] findMaster $size]
  estimate_parasitics -placement
  set error [pin_error $sta_pin $target_ss $target_ff]
  puts [format "cts: %s/%s hung on %s by %s, %.1f ps from the plan, %.0f um away" [odb_name [$iterm getInst]] $pin \
    [$net getName] $size $error $distance]
}

# distance of a hung pin from its plan at the current means, the worse corner
proc schedule_error {inst_name pin} {
  global macro_schedule means corners
  set schedule [dict get $macro_schedule $pin]
  set error 0.0
  foreach scene $corners {
    set arrival [lindex [clock_arrival [get_pins $inst_name/$pin] $scene] 0]
    if {$arrival eq ""} {
      return 1e9
    }
    set offset [expr {$arrival - $means([dict get $schedule clock],$scene)}]
    set error [expr {max($error, abs($offset - [dict get $schedule $scene]))}]
  }
  return $error
}

# Each pin loads the tap that it joins, and moving it shifts the means, so pins hung earlier drift off their
# plan. Later passes take up that drift and tune again only the pins that are more than 5 ps off.
set schedule_passes 5
for {set pass 1} {$pass <= $schedule_passes} {incr pass} {
  estimate_parasitics -placement
  foreach clock {clk_core clk_media} {
    foreach scene $corners {
      set means($clock,$scene) [mean_arrival $clock $scene]
    }
    # The clock's own port net comes first, for the pins that lie too far from the root for any tree net.
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set candidates($clock) [list [list $port [$port getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [lindex [clock_arrival [get_ports $clock] ss] 0] \
      [lindex [clock_arrival [get_ports $clock] ff] 0]]]
    foreach {inst net} [tree_taps $clock] {
      set output [get_pins [$inst getName]/Y]
      lassign [$inst getLocation] x y
      lappend candidates($clock) [list $inst $net $x $y \
        [lindex [clock_arrival $output ss] 0] [lindex [clock_arrival $output ff] 0]]
    }
  }
  set index 0
  set tuned 0
  set worst 0.0
  foreach {inst_name pin} $macro_clocks {
    if {$pass > 1} {
      set error [schedule_error $inst_name $pin]
      set worst [expr {max($worst, $error)}]
    }
    if {$pass == 1 || $error > 5.0} {
      tune_macro_clock $index $inst_name $pin
      incr tuned
    }
    incr index
  }
  if {$pass > 1} {
    puts [format "cts: pass %d found the worst pin %.1f ps off its plan and tuned %d pins again" $pass $worst $tuned]
  }
  if {$tuned == 0} {
    break
  }
}
foreach index [array names hung] {
  foreach inst $hung($index) {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
estimate_parasitics -placement

# The tree is judged before any repair, so that a tree off its limits stops the stage here. A macro pin off
# its plan is only reported, and the clock report on the routed database judges the schedule.
set misses [tree_figures tree]
if {[llength $misses] > 0} {
  error "clock tree off its limits: [join $misses {; }]"
}

# scan chains in tree order
# The placement stitch follows rows, so half of its shift paths joined flops on different branches of the tree,
# where the derates on the clock paths that the two flops do not share took the hold that the flop's
# clock-to-output leaves. The chains are stitched again along the built tree before any repair sees them, and
# their new wires to the scan ports are buffered as at placement.
set arrivals {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set arrival [lindex [clock_arrival [get_pins [$inst getName]/CLK] ff] 0]
    if {$arrival ne ""} {
      lappend arrivals [$inst getName] $arrival
    }
  }
}
restitch_scan_chains $arrivals
buffer_scan_wires $scan_wire_span
hold_scan_port_buffers 1
estimate_parasitics -placement
repair_design

# timing repair on the built tree
# The constraints are read again so that the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary tree

# Hold repair also takes the shift paths into the scan inputs, which case analysis on scan_en hides in
# functional mode. Hold does not depend on the period, so the functional trees serve for shift.
repair_timing -setup
unset_case_analysis [get_ports scan_en]
with_hold_cells {repair_timing -hold -hold_margin $hold_margin_tree}
set_case_analysis 0 [get_ports scan_en]
join_port_strips
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair and legalization move the macro clock buffers and their neighbours, so each pin more than 5 ps off
# its plan gets its driver resized once more, and a pin more than 12 ps off may move to another tap.
foreach clock {clk_core clk_media} {
  foreach scene $corners {
    set means($clock,$scene) [mean_arrival $clock $scene]
  }
}
set index 0
foreach {inst_name pin} $macro_clocks {
  set error [schedule_error $inst_name $pin]
  if {$error > 5.0} {
    set driver [lindex $hung($index) 0]
    $driver setDoNotTouch 0
    tune_macro_clock $index $inst_name $pin [expr {$error > 12.0}]
    $driver setDoNotTouch 1
  }
  incr index
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
check_scan_port_buffers $scan_port_reach
timing_summary repaired
tree_figures repaired
report_design_area
set report $build_dir/reports/4_cts_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_clock_latency -scenes ss >> $report
report_clock_latency -scenes ff >> $report

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_sdc $build_dir/4_cts.sdc
