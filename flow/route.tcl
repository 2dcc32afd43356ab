source flow/settings.tcl
set load_db [setting ROUTE_INPUT $build_dir/4_cts.odb]
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_max_fanout $max_fanout [current_design]

# constraints on the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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

# global route
# M2 is cut most, for the rails and the pin access of the rows. M6 is the one horizontal layer over the
# macros, where the return bus and the traffic between the channels cross, so it is cut least.
# Every SRAM pin enters on M2 or M4 at the macro's edge, so those horizontal layers keep most of their tracks.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.05 M5 0.20 M6 0.10 M7 0.20}
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# gap mouths
# The box reaches gap_mouth_reach into the channel, towards the pin edge (short of it where negative) and
# along the edge, from the corner at the gap.
set dbu [$block getDbUnitsPerMicron]
lassign $gap_mouth_reach into_channel over_macro along
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $macro_masters 0]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  set y_min [expr {[$box yMin] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x_range [list [expr {$x_min - $into_channel}] [expr {$x_min + $over_macro}]]
  } else {
    set x_range [list [expr {$x_max - $over_macro}] [expr {$x_max + $into_channel}]]
  }
  foreach y [list $y_min $y_max] {
    set region [list [lindex $x_range 0] [expr {$y - $along}] [lindex $x_range 1] [expr {$y + $along}]]
    foreach {layer share} $gap_mouth_adjustment {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $share
    }
  }
}

source flow/route_checks.tcl
source tools/hooks/route.tcl
set congestion_report $build_dir/reports/5_route_congestion.rpt
clear_route_markers
file delete -force $congestion_report
# Layers are chosen by room alone, because the timing-driven choice left overflow at the macro edges and
# the worst setup path has slack to spare.
with_output_to_variable router_log {
  global_route -congestion_report_file $congestion_report -congestion_iterations 200 -critical_nets_percentage 0 \
    -verbose
}
puts $router_log
set overflow [overflow_count $congestion_report $router_log]
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity, see $congestion_report"
}

# repair on global routes
estimate_parasitics -global_routing
timing_summary routed
global_route -start_incremental
repair_timing -setup

# scan_en is freed for the slew repair as well as for hold, because its buffer tree switches in shift mode
# and the functional case analysis would hide its loads from repair_design.
unset_case_analysis [get_ports scan_en]
repair_design
with_hold_cells {repair_timing -hold -hold_margin $hold_margin_route}
set_case_analysis 0 [get_ports scan_en]
join_port_strips
detailed_placement
check_placement -verbose
global_route -end_incremental

# The incremental update routes the repaired nets around the old ones and left one track over the reserve at
# the gap mouths, so global routing is done again in full, which takes seconds.
clear_route_markers
file delete -force $congestion_report
with_output_to_variable router_log {
  global_route -congestion_report_file $congestion_report -congestion_iterations 200 -critical_nets_percentage 0 \
    -verbose
}
puts $router_log
set overflow [overflow_count $congestion_report $router_log]
if {$overflow > 0} {
  error "global route after repair: $overflow gcell edges over capacity, see $congestion_report"
}
estimate_parasitics -global_routing
timing_summary repaired

# detailed route
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
set file [open $build_dir/reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0} {
  error "detailed route: $violations violations, see $build_dir/reports/5_route_drc.rpt"
}

# antennas
# The kit's technology file has no antenna rules today, so this repairs only if a later one brings them.
if {[check_antennas -report_file $build_dir/reports/5_route_antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  if {[check_antennas -report_file $build_dir/reports/5_route_antenna.rpt] > 0} {
    error "antenna violations remain, see $build_dir/reports/5_route_antenna.rpt"
  }
}

# Written before extraction, which drops the router's patches.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
timing_summary extracted
set report $build_dir/reports/5_route_timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area
