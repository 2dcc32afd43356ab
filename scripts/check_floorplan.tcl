source flow/settings.tcl
source flow/scan.tcl
source scripts/spares_used.tcl
set def_file [setting CHECK_DEF $build_dir/3_place.def]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc result {name value limit pass} {
  global failures
  puts [format "%-34s %-34s %-30s %s" $name $value $limit [expr {$pass ? "pass" : "FAIL"}]]
  if {!$pass} {
    incr failures
  }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts [format "%-34s %-34s %-30s %s" check value limit result]

# outline and utilization
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set ratio [expr {$core_height / $core_width}]
result "core aspect" [format "%.3f (%.2f x %.2f um)" $ratio $core_width $core_height] "$aspect_ratio +-1%" \
  [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result "placed utilization" [format "%.1f%%" [expr {100 * $placed_utilization}]] \
  [format "%.0f%% to %.0f%%" [expr {100 * $utilization - 10}] [expr {100 * $utilization + 15}]] \
  [expr {$placed_utilization >= $utilization - 0.10 && $placed_utilization <= $utilization + 0.15}]

# macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set staging {}
set regfiles {}
set off_grid {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend staging $inst
  } else {
    lappend regfiles $inst
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid [$inst getName]
  }
}
result "macros" "[llength $staging] staging, [llength $regfiles] register files" "8, 4" \
  [expr {[llength $staging] == 8 && [llength $regfiles] == 4}]
result "macros on the manufacturing grid" "[llength $off_grid] off" "0" [expr {[llength $off_grid] == 0}]

# Each channel lies between a mirrored column and the R0 column east of it.
set columns [dict create]
foreach inst $staging {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
set wrong_orient {}
set channels {}
for {set index 0} {$index < [llength $column_x]} {incr index} {
  set x [lindex $column_x $index]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  foreach inst [dict get $columns $x] {
    if {[$inst getOrient] ne $expected} {
      lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
  }
  if {$index % 2} {
    set left [lindex [dict get $columns [lindex $column_x [expr {$index - 1}]]] 0]
    lappend channels [list [[$left getBBox] xMax] $x]
  }
}
foreach inst $regfiles {
  if {[$inst getOrient] ne "R0"} {
    lappend wrong_orient "[$inst getName] [$inst getOrient]"
  }
}
result "macro orientation by column" "[llength $column_x] columns, [llength $wrong_orient] wrong" "4 columns, 0 wrong" \
  [expr {[llength $column_x] == 4 && [llength $wrong_orient] == 0}]
foreach item $wrong_orient {
  puts "  $item"
}

set staging_top 0
set flush_bottom 0
foreach inst $staging {
  set staging_top [expr {max($staging_top, [[$inst getBBox] yMax])}]
  if {[[$inst getBBox] yMin] == [$core yMin]} {
    incr flush_bottom
  }
}
set flush_east 0
foreach inst $regfiles {
  if {[[$inst getBBox] xMax] == [$core xMax]} {
    incr flush_east
  }
}
result "macros flush with the core edge" "$flush_bottom south, $flush_east east" "4, 4" \
  [expr {$flush_bottom == 4 && $flush_east == 4}]

set widths {}
foreach channel $channels {
  lappend widths [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]
}
result "channel widths (um)" [join $widths ", "] "$channel_width" \
  [expr {[llength $widths] == 2 && [lindex $widths 0] == $channel_width && [lindex $widths 1] == $channel_width}]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_of $inst]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr intruders
    }
  }
}
result "cells within macro halos" $intruders 0 [expr {$intruders == 0}]

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set right [lindex [dict get $columns [lindex $column_x 1]] 0]
set gap [list [[$right getBBox] xMax] [$core yMin] [lindex $column_x 2] $staging_top]
set gap_blocked 0
foreach blockage $blockages {
  if {[lindex $blockage 0] <= [lindex $gap 0] && [lindex $blockage 2] >= [lindex $gap 2]
      && [lindex $blockage 1] <= [lindex $gap 1] && [lindex $blockage 3] >= [lindex $gap 3]} {
    set gap_blocked 1
  }
}
result "gap between pairs" "[um [expr {[lindex $gap 2] - [lindex $gap 0]}]] um, blocked $gap_blocked" "$pair_gap um, blocked 1" \
  [expr {[lindex $gap 2] - [lindex $gap 0] == round($pair_gap * $dbu) && $gap_blocked}]

# rows
set short_rows 0
foreach row [$block getRows] {
  if {[$row getSiteCount] >= $min_row_sites} {
    continue
  }
  set covered 0
  foreach blockage $blockages {
    set box [box_of $row]
    if {[lindex $blockage 0] <= [lindex $box 0] && [lindex $blockage 2] >= [lindex $box 2]
        && [lindex $blockage 1] <= [lindex $box 1] && [lindex $blockage 3] >= [lindex $box 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    incr short_rows
  }
}
result "rows under $min_row_sites sites, unblocked" $short_rows 0 [expr {$short_rows == 0}]

# spare flops stand apart from the registers and off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![is_spare [$inst getName]]} {
    lappend flops $inst
  }
}
set number 0
foreach channel $channels {
  lassign $channel x0 x1
  set sites {}
  foreach row [$block getRows] {
    lassign [box_of $row] row_x0 row_y0 row_x1 row_y1
    if {$row_x0 >= $x0 && $row_x1 <= $x1 && $row_y1 <= $staging_top} {
      lappend sites [$row getSiteCount]
    }
  }
  set registers 0
  set units [dict create]
  foreach flop $flops {
    lassign [box_of $flop] fx0 fy0 fx1 fy1
    if {$fx0 >= $x0 && $fx1 <= $x1 && $fy1 <= $staging_top} {
      incr registers
      dict incr units [lindex [split [$flop getName] .] 0]
    }
  }
  set least [expr {[llength $sites] ? [tcl::mathfunc::min {*}$sites] : 0}]
  result "channel $number rows" "[llength $sites] rows, $least to [expr {[llength $sites] ? [tcl::mathfunc::max {*}$sites] : 0}] sites" \
    ">= $min_row_sites sites" [expr {[llength $sites] > 0 && $least >= $min_row_sites}]
  result "channel $number registers" $registers "reported" 1
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "  %-32s %d" $unit $count]
  }
  incr number
}

# pins
proc expected_edge {name} {
  foreach {pattern edge} {
    host_* west return_out* west clk_core west rst_core_n west
    media_* east return_in* east clk_media east rst_media_n east
    apb_* north pclk north presetn north
    scan_* south test_mode south
  } {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return unknown
}

set wrong_side {}
set wrong_layer {}
set read_outside 0
set clock_outside {}
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  if {$edge ne [expected_edge $name]} {
    lappend wrong_side "$name $edge"
  }
  set allowed [expr {$edge in {west east} ? $pin_layers_hor : $pin_layers_ver}]
  if {$layer ni $allowed} {
    lappend wrong_layer "$name $layer"
  }
  dict incr pin_layers $layer
  if {[string match host_rd_* $name] && $y < [$die yMax] - round($read_pin_span * $dbu)} {
    incr read_outside
  }
  if {$name in {clk_core clk_media} && abs($y - ([$die yMin] + [$die yMax]) / 2) > 2 * $dbu} {
    lappend clock_outside $name
  }
}
result "pins on their edge" "[llength $wrong_side] misplaced" 0 [expr {[llength $wrong_side] == 0}]
foreach item [lrange $wrong_side 0 4] {
  puts "  $item"
}
result "pin layers" [join [lsort [dict keys $pin_layers]] " "] "west/east $pin_layers_hor, north/south $pin_layers_ver" \
  [expr {[llength $wrong_layer] == 0}]
result "host_rd_ pins at the north end" "$read_outside outside" "top $read_pin_span um" [expr {$read_outside == 0}]
result "clocks mid-edge" "[llength $clock_outside] off" "2 um" [expr {[llength $clock_outside] == 0}]

set strays 0
set held 0
foreach region [$block getRegions] {
  set bounds [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr held
      set inside 0
      foreach bound $bounds {
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x0 >= [lindex $bound 0] && $y0 >= [lindex $bound 1] && $x1 <= [lindex $bound 2] && $y1 <= [lindex $bound 3]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr strays
      }
    }
  }
}
result "port registers in their strips" "$strays of $held outside" 0 [expr {$held > 0 && $strays == 0}]

# routing layers
result "routing layers" "$min_route_layer to $max_route_layer" "M2 to M7" \
  [expr {$min_route_layer eq "M2" && $max_route_layer eq "M7"}]

# scan chains
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result "flops without scan" $plain_flops 0 [expr {$plain_flops == 0}]

# Repair may put buffers and inverters between chain elements, a long string of hold buffers on a routed layout.
proc buffered_nets {net {depth 0}} {
  set nets [list $net]
  if {$depth > 24} {
    return $nets
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_flop $inst] && ![[$inst getMaster] isBlock] && [llength [signal_inputs $inst]] == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets {*}[buffered_nets [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $nets
}

proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 24 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach candidate $front {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
          return $inst
        }
        if {[$iterm isInputSignal] && ![is_flop $inst] && ![[$inst getMaster] isBlock] && [llength [signal_inputs $inst]] == 1} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set per_clock [dict create]
set chain_faults {}
set stitched 0
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [port_net scan_in\[$index\]]
  set chain {}
  while {[llength $chain] <= [llength $flops]} {
    set next [scan_successor $net]
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  set out [$block findBTerm scan_out\[$index\]]
  if {[llength $chain] == 0 || $out eq "NULL" || [$out getNet] ni [buffered_nets $net]} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    continue
  }
  incr stitched [llength $chain]
  set clocks [lsort -unique [lmap flop $chain {clock_root [[$flop findITerm CLK] getNet]}]]
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index mixes $clocks"
  }
  dict incr per_clock [lindex $clocks 0]
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set flop [lindex $chain $position]
    set following [lindex $chain [expr {$position + 1}]]
    if {[string match $sync_first_pattern [$flop getName]]} {
      if {$following eq "" || $following ni [flops_behind [[$flop findITerm QN] getNet]]} {
        lappend chain_faults "chain $index leaves synchronizer stage [$flop getName] for another flop or the port"
      }
    }
    if {$following ne ""} {
      set returns [lmap item [list $flop $following] {string match $return_flop_pattern [$item getName]}]
      set other [expr {[lindex $returns 0] ? $following : $flop}]
      if {[lindex $returns 0] != [lindex $returns 1] && [macro_side $other]} {
        lappend chain_faults "chain $index joins [$flop getName] and [$following getName]"
      }
    }
  }
}
set counts {}
set expected_counts {}
set counts_match 1
foreach {clock count} $scan_chains {
  set found [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}]
  lappend counts "$clock $found"
  lappend expected_counts "$clock $count"
  if {$found != $count} {
    set counts_match 0
  }
}
result "chains per clock" [join $counts ", "] [join $expected_counts ", "] $counts_match
set wiring_faults [spare_wiring_faults $block]
result "spares not wired" "[llength $wiring_faults] wired" 0 [expr {[llength $wiring_faults] == 0}]
foreach item [lrange $wiring_faults 0 4] {
  puts "  $item"
}
result "flops on chains" "$stitched of [llength $flops]" "all" [expr {$stitched == [llength $flops]}]
result "chain order" "[llength $chain_faults] faults" 0 [expr {[llength $chain_faults] == 0}]
foreach item [lrange $chain_faults 0 4] {
  puts "  $item"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
