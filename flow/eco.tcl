source flow/settings.tcl
set load_db [setting ECO_INPUT $build_dir/5_route.odb]
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_dont_use $dont_use

# constraints and parasitics of the routed block
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}

proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# mean register arrival of each clock, without macros and clock gates
set sinks(clk_core) {}
set sinks(clk_media) {}
foreach clock {clk_core clk_media} {
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_masters} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks($clock) $pin
    }
  }
}

proc measure_means {} {
  global sinks corners means
  foreach clock {clk_core clk_media} {
    foreach scene $corners {
      set total 0.0
      foreach pin $sinks($clock) {
        set total [expr {$total + [clock_arrival $pin $scene]}]
      }
      set means($clock,$scene) [expr {$total / [llength $sinks($clock)]}]
    }
  }
}

proc schedule_offsets {pin} {
  global means corners macro_schedule
  set schedule [dict get $macro_schedule [lindex [split $pin /] end]]
  set offsets {}
  set error 0.0
  foreach scene $corners {
    set offset [expr {[clock_arrival [get_pins $pin] $scene] - $means([dict get $schedule clock],$scene)}]
    lappend offsets $offset
    set error [expr {max($error, abs($offset - [dict get $schedule $scene]))}]
  }
  return [list $error {*}$offsets]
}

proc read_extraction {name} {
  global build_dir platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# scheduled pins and their two buffers
set scheduled {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $macro_schedule $pin_name]} {
      continue
    }
    set pin [$inst getName]/$pin_name
    set receiver [driver_of [$iterm getNet]]
    if {$receiver eq "" || ![string match macro_clock_* [$receiver getName]]} {
      error "eco: $pin is not driven by its own macro clock buffer"
    }
    set driver [driver_of [[$receiver findITerm A] getNet]]
    if {$driver eq "" || ![string match macro_trunk_* [$driver getName]]} {
      error "eco: the buffer of $pin has no trunk buffer of its own"
    }
    foreach buffer [list $driver $receiver] {
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName]]} {
        error "eco: [$buffer getName] is no kit buffer"
      }
    }
    lappend scheduled [list $pin $driver $receiver]
  }
}

# macro clock retune on the routed extraction
# The routed extraction moves a macro clock pin up to 15 ps from the figure that the tree stage tuned it to.
# Each pin more than 4 ps off its plan first tries the threshold flavours of its two buffers, which share a
# footprint and leave the routing as it is. A pin still off tries the trunk driver's sizes too, and the
# resized drivers are placed and their nets routed again, after which every pin is measured anew. Flavour
# moves SS far more than FF, and size moves both alike, so together they can meet both corners.
set flavours {SL L R}
set driver_sizes {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set retune_error 4.0
set retune_rounds 3
source flow/route_checks.tcl
source tools/hooks/eco.tcl

# layers
# The route stage leaves a share of each layer's tracks, and half of M3 at the gap mouths, to detailed routing
# and to the edits of this stage. The edits are routed into that reserve, so their global routes count every
# track. Counted against the route stage's shares, the detailed wires at the gap mouth of bank 0 already
# overflow before any edit.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.0
}

# An incremental route keeps the detailed wires of every net that it does not change, and at the gap mouth of
# bank 0 these leave an edited net too few tracks, so an edit there can leave edges over. Every signal net whose guides cross a gcell at such an edge loses its wires and is routed again,
# globally and then in detail, in a session of its own, which must leave no edge over. Clock nets keep their
# wires, so that the tree and the macro clock schedule stay as tuned.
set over_boxes {}
proc collect_over_nets {} {
  global block over_boxes
  lappend over_boxes {*}[marker_boxes $block]
  clear_route_markers
}

proc nets_through {boxes} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set crosses 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach over $boxes {
        lassign $over x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
          set crosses 1
          break
        }
      }
      if {$crosses} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Each round widens the boxes by one gcell on every side, so that the nets next to the edges over are routed
# again too.
set reroute_rounds 4
set gcell_margin 570

proc reroute_over_nets {stage} {
  global block over_boxes build_dir min_route_layer max_route_layer reroute_rounds gcell_margin
  if {[llength $over_boxes] == 0} {
    puts "$stage: no gcell edge over capacity"
    return 0
  }
  set rerouted {}
  for {set round 1} {$round <= $reroute_rounds} {incr round} {
    set boxes [lmap box [lsort -unique $over_boxes] {
      lassign $box x_min y_min x_max y_max
      list [expr {$x_min - $round * $gcell_margin}] [expr {$y_min - $round * $gcell_margin}] \
        [expr {$x_max + $round * $gcell_margin}] [expr {$y_max + $round * $gcell_margin}]
    }]
    set nets [nets_through $boxes]
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    clear_route_markers
    global_route -end_incremental
    set rerouted [lsort -unique [concat $rerouted $nets]]
    set left [marker_count $block]
    puts "$stage reroute round $round: [llength $nets] signal nets near [llength $over_boxes] gcells, $left edges over"
    if {$left == 0} {
      break
    }
    lappend over_boxes {*}[marker_boxes $block]
  }
  check_edit_route $block "$stage reroute"
  set drc_report $build_dir/reports/5_1_eco_reroute.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -verbose 1
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0} {
    error "$stage reroute: $violations routing violations, see $drc_report"
  }
  foreach name $rerouted {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "$stage reroute: $name has no wire"
    }
  }
  puts "$stage: [llength $rerouted] nets routed again, no gcell edge over capacity"
  set over_boxes {}
  return 1
}

proc try_masters {pin driver receiver driver_masters receiver_masters} {
  set best [list [lindex [schedule_offsets $pin] 0] [[$driver getMaster] getName] [[$receiver getMaster] getName]]
  foreach driver_master $driver_masters {
    foreach receiver_master $receiver_masters {
      $driver swapMaster [[ord::get_db] findMaster $driver_master]
      $receiver swapMaster [[ord::get_db] findMaster $receiver_master]
      set error [lindex [schedule_offsets $pin] 0]
      if {$error < [lindex $best 0] - 0.05} {
        set best [list $error $driver_master $receiver_master]
      }
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  $receiver swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  return $best
}

measure_means
set lines {}
foreach entry $scheduled {
  lassign $entry pin driver receiver
  set start($pin) [schedule_offsets $pin]
  set start_masters($pin) "[[$driver getMaster] getName] [[$receiver getMaster] getName]"
}
clear_route_markers
open_routed_edits
for {set round 1} {$round <= $retune_rounds} {incr round} {
  set resized 0
  set worst 0.0
  foreach entry $scheduled {
    lassign $entry pin driver receiver
    set before [schedule_offsets $pin]
    set worst [expr {max($worst, [lindex $before 0])}]
    if {[lindex $before 0] <= $retune_error} {
      continue
    }
    foreach buffer [list $driver $receiver] {
      $buffer setDoNotTouch 0
    }
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$driver getMaster] getName] -> driver_base
    regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$receiver getMaster] getName] -> receiver_base
    set old_driver [[$driver getMaster] getName]
    set best [try_masters $pin $driver $receiver [lmap flavour $flavours {string cat $driver_base $flavour}] \
      [lmap flavour $flavours {string cat $receiver_base $flavour}]]
    if {[lindex $best 0] > $retune_error} {
      set sized {}
      foreach size $driver_sizes {
        foreach flavour $flavours {
          lappend sized ${size}_ASAP7_75t_$flavour
        }
      }
      set best [try_masters $pin $driver $receiver $sized [list [lindex $best 2]]]
    }
    if {[[$driver getMaster] getWidth] != [[[ord::get_db] findMaster $old_driver] getWidth]} {
      incr resized
    }
    foreach buffer [list $driver $receiver] {
      $buffer setDoNotTouch 1
    }
  }
  puts [format "eco: round %d found the worst pin %.1f ps off its plan, %d trunk drivers resized" $round $worst $resized]
  if {$resized == 0} {
    break
  }
  set edges [route_edits $platform_dir/rcx_patterns.rules]
  puts "eco retune round $round: $edges gcell edges over capacity, [marker_count $block] marked"
  collect_over_nets
  read_extraction 5_1_eco
  measure_means
}
close_routed_edits
collect_over_nets
if {[reroute_over_nets "eco retune"]} {
  read_extraction 5_1_eco
  measure_means
}

# APB input buffers beside their pins
# The north strip runs along the whole edge, and placement leaves some APB input buffers up to 100 um along
# it from their pins. The timing model gives the chip's driver that port net without its resistance, so it
# read input hold up to 7 ps optimistic. Each input buffer more than 10 um from its pin moves to the pin, and
# then drives the long wire itself, inside the model.
set north_buffer_reach 10.0

proc pin_distance {bterm inst} {
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {abs(([$pin xMin] + [$pin xMax]) - ([$box xMin] + [$box xMax])) / 2.0}]
  set dy [expr {abs(([$pin yMin] + [$pin yMax]) - ([$box yMin] + [$box yMax])) / 2.0}]
  return [expr {($dx + $dy) / $dbu}]
}

set north_buffers {}
foreach port [get_ports -filter "direction == input" $port_bands(north)] {
  set bterm [$block findBTerm [get_full_name $port]]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] != 1} {
    error "eco: port [$bterm getName] has [llength $loads] loads, not one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {[pin_distance $bterm $buffer] > $north_buffer_reach} {
    lappend north_buffers [list $bterm $buffer]
  }
}
if {[llength $north_buffers] > 0} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set top_row_y 0
  foreach row [$block getRows] {
    set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
  }
  clear_route_markers
  open_routed_edits
  set farthest 0.0
  foreach entry $north_buffers {
    lassign $entry bterm buffer
    set farthest [expr {max($farthest, [pin_distance $bterm $buffer])}]
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set x [expr {(([$pin xMin] + [$pin xMax] - $width) / 2 / $site_width) * $site_width}]
    $buffer setLocation $x $top_row_y
    $buffer setPlacementStatus PLACED
  }
  set edges [route_edits $platform_dir/rcx_patterns.rules]
  close_routed_edits
  set after 0.0
  foreach entry $north_buffers {
    lassign $entry bterm buffer
    set after [expr {max($after, [pin_distance $bterm $buffer])}]
  }
  puts [format "eco port buffers: %d APB input buffers moved to their pins, farthest %.1f um before and %.1f um after,\
    %d gcell edges over capacity" [llength $north_buffers] $farthest $after $edges]
  if {$after > $north_buffer_reach} {
    error [format "eco port buffers: a buffer lies %.1f um from its pin after legalization" $after]
  }
  collect_over_nets
  reroute_over_nets "eco port buffers"
  read_extraction 5_1_eco
  measure_means
}

# report
set report $build_dir/reports/5_1_eco.txt
set out [open $report w]
set final_worst 0.0
foreach channel [list stdout $out] {
  puts $channel [format "%-48s %7s %7s      %7s %7s  %s" "pin" "SS" "FF" "SS" "FF" "driver and buffer"]
}
foreach entry $scheduled {
  lassign $entry pin driver receiver
  set after [schedule_offsets $pin]
  set final_worst [expr {max($final_worst, [lindex $after 0])}]
  set line [format "%-48s %7.1f %7.1f  ->  %7.1f %7.1f  %s -> %s %s" [string map {\\ ""} $pin] \
    {*}[lrange $start($pin) 1 end] {*}[lrange $after 1 end] $start_masters($pin) [[$driver getMaster] getName] \
    [[$receiver getMaster] getName]]
  foreach channel [list stdout $out] {
    puts $channel $line
  }
}
foreach channel [list stdout $out] {
  puts $channel [format "eco: worst scheduled pin %.1f ps off its plan after the retune" $final_worst]
}
close $out

proc timing_summary {title} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -scenes ss -path_delay max -sort_by_slack]
    set hold [find_timing_paths -path_group $name -scenes ff -path_delay min -sort_by_slack]
    puts [format "%s: %-9s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $title $name \
      [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
  }
}
timing_summary "eco clocks"

# hold on the extraction
# scan_en is freed, as in the earlier repairs, so that the shift paths into the scan inputs are repaired too.
unset_case_analysis [get_ports scan_en]
clear_route_markers
with_hold_cells {repair_routed_hold $hold_margin_routed $platform_dir/rcx_patterns.rules}
set_case_analysis 0 [get_ports scan_en]
puts "eco hold repair: [marker_count $block] gcell edges over capacity marked"
collect_over_nets
reroute_over_nets "eco hold repair"
set drc_report $build_dir/reports/5_1_eco_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "eco: $violations routing violations after the hold repair, see $drc_report"
}

read_extraction 5_1_eco
measure_means
timing_summary "eco hold"
set out [open $report a]
foreach entry $scheduled {
  set pin [lindex $entry 0]
  puts $out [format "%-48s %7.1f %7.1f  after the hold repair" [string map {\\ ""} $pin] {*}[lrange [schedule_offsets $pin] 1 end]]
}
close $out

write_db $build_dir/5_1_eco.odb
write_def $build_dir/5_1_eco.def
