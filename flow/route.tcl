source flow/settings.tcl
set load_db [setting ROUTE_INPUT $build_dir/4_cts.odb]
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_max_fanout $max_fanout [current_design]
set hold_margin [setting HOLD_MARGIN 5]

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
set congestion_report $build_dir/reports/5_route_congestion.rpt
file delete -force $congestion_report
# Layers are chosen by room alone, because the timing-driven choice left overflow at the macro edges and
# the worst setup path has slack to spare.
global_route -congestion_report_file $congestion_report -congestion_iterations 200 -critical_nets_percentage 0 \
  -verbose

# The router ends with overflow of the adjusted capacity and no error when free tracks remain, so the
# report that it leaves is counted here. The gcells that straddle the pin edge of the SRAM columns facing
# channel 0 keep one to three tracks, and each placement since the scan ports were buffered has left one
# or two of them a single track over the reserve, in M3 or M6 by turns, with free tracks beside them. Up to
# two such edges go on to detailed routing, which must then end with no violation.
set max_reserve_edges 2
proc overflow_count {report} {
  global max_reserve_edges
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  set edges [regexp -all -line {^violation type:} $text]
  set worse 0
  foreach {line capacity usage} [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage - $capacity > 1} {
      incr worse
    }
  }
  if {$edges > $max_reserve_edges || $worse > 0} {
    return $edges
  }
  if {$edges > 0} {
    puts "global route: $edges gcell edges one track over the reserve, see $report"
  }
  return 0
}
set overflow [overflow_count $congestion_report]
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
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
join_port_strips
detailed_placement
check_placement -verbose
global_route -end_incremental
set overflow [overflow_count $congestion_report]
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
