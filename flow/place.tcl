source flow/settings.tcl
set load_db $build_dir/2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer
set_max_fanout $max_fanout [current_design]

# reset bypass muxes
# Each is a mux of kit cells from the RTL (see the specification, section Resets). Repair may buffer their
# outputs but neither sizes nor rebuilds them, since a rebuilt cone could read the reset pin again.
set bypass_cells 0
foreach inst [$block getInsts] {
  if {[string match $bypass_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    incr bypass_cells
  }
}
if {$bypass_cells != 14} {
  error "expected 14 cells of the seven reset bypass muxes, found $bypass_cells"
}

# port buffers
# Each port gets its own buffer, which joins the strip of the port's register so that the pin, the buffer and
# the register stay together on the edge.
buffer_ports -inputs -outputs
foreach region [$block getRegions] {
  set band [lindex [split [$region getName] _] 0]
  set group [$block findGroup ${band}_port_registers]
  foreach pattern $port_bands($band) {
    foreach port [get_ports $pattern] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL" && ![$inst isDoNotTouch]} {
          $group addInst $inst
        }
      }
    }
  }
}

# channel density at the gap mouths
# The read data of every bank meets in the bank mux, which the placer puts in a channel at the height of the
# gap between the SRAM rows, where the wires from the far pair enter. Global routing then ran over at the
# mouth of that gap. Cells near the mouth are held to a lower density during global placement only.
set dbu [$block getDbUnitsPerMicron]
set mouth_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $macro_masters 0] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  set y_max [expr {[$box yMax] / double($dbu)}]
  if {$y_max > [expr {[[$block getCoreArea] yMax] / double($dbu)}] - 1.0} {
    continue
  }
  set x_max [expr {[$box xMin] / double($dbu)}]
  set region [list [expr {$x_max - $channel_width}] [expr {$y_max - $mouth_span}] $x_max \
    [expr {$y_max + $ram_row_gap + $mouth_span}]]
  lappend mouth_blockages [create_blockage -region $region -max_density $mouth_density]
}
puts "place: [llength $mouth_blockages] gap mouths held to $mouth_density% during global placement"

# SRAM pin edges
# The gcell column beside each SRAM pin edge carries the pins' own wires and the read data that runs along the
# channel to the bank mux, and the first global route ran over there at 909 ps with the mux gates packed
# against the edge. A strip along each pin edge is held to the same lower density during global placement.
set edge_strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $macro_masters 0]} {
    continue
  }
  set box [$inst getBBox]
  set y_min [expr {[$box yMin] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set region [list [expr {$edge - $pin_edge_strip}] $y_min $edge $y_max]
  } else {
    set edge [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set region [list $edge $y_min [expr {$edge + $pin_edge_strip}] $y_max]
  }
  lappend mouth_blockages [create_blockage -region $region -max_density $mouth_density]
  incr edge_strips
}
puts "place: $edge_strips SRAM pin edges held to $mouth_density% over $pin_edge_strip um during global placement"

# clock gate and macro clock latencies
set_ideal_clock_latencies

# global placement
set placement_options [list -density $place_density]
if {$place_timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}

# spare cells
source flow/spares.tcl

# scan chains
stitch_scan_chains
buffer_scan_ports

# write data buffers
source flow/write_data.tcl

# repair and legalize
# scan_en sits under case analysis in functional mode, and still needs its buffer tree for shift.
estimate_parasitics -placement
repair_design -case_ports
join_port_strips
detailed_placement
hold_scan_port_buffers 0
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is [$inst getOrient], not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus]"
  }
  if {![[$block getCoreArea] contains [$box getBox]]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# constraints
# The timer counts an endpoint reached only from a port under set_max_delay as unconstrained, though the bound
# times it, so each listed endpoint is asked for a constrained path before the stage fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set open_ends {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    # Spare flops have tied inputs and no path into them.
    if {[string match $spare_pattern $name]} {
      continue
    }
    set end [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
    if {[llength [find_timing_paths -to $end -path_delay max]] == 0} {
      lappend open_ends $name
    }
  }
}
if {[llength $open_ends] > 0} {
  error "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages
if {[string match *Warning* $setup_messages]} {
  error "clocks or loops need attention, see above"
}

# placed timing at the slow corner
estimate_parasitics -placement
set report $build_dir/reports/3_place_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
report_tns -digits 1 >> $report
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -scenes ss -path_delay max -sort_by_slack -group_path_count 1]
  set failing [find_timing_paths -path_group $name -scenes ss -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  if {[llength $paths] > 0} {
    puts [format "placed: %s worst slack %.1f ps, total negative %.1f ps over %d endpoints" \
      $name [get_property [lindex $paths 0] slack] $total [llength $failing]]
  }
}
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_sdc $build_dir/3_place.sdc
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
