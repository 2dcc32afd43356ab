source flow/settings.tcl
set load_db $build_dir/3_place.odb
source flow/setup.tcl
set_ideal_clock_latencies
estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/3_place_paths.rpt
set fields {slew capacitance fanout}

proc summary {title paths} {
  if {[llength $paths] == 0} {
    puts [format "%-28s no path" $title]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-28s %8.1f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set rams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set address_pins {}
set read_pins {}
foreach ram $rams {
  lappend address_pins {*}[get_pins [get_full_name $ram]/addr_in*]
  lappend read_pins {*}[get_pins [get_full_name $ram]/rd_out*]
}

# decision register to staging address
set decision [get_cells -hierarchical -quiet -filter "is_sequential == true" $decision_pattern]
if {[llength $decision] > 0} {
  set paths [find_timing_paths -from $decision -to $address_pins -scenes ss -path_delay max -sort_by_slack]
} else {
  set paths [find_timing_paths -to $address_pins -scenes ss -path_delay max -sort_by_slack]
}
summary "decision to SRAM address" $paths
report_checks -from [expr {[llength $decision] ? $decision : [all_registers]}] -to $address_pins -scenes ss \
  -path_delay max -group_path_count 3 -fields $fields -digits 1 > $report

# staging read to the forward bank mux register, and to any register
set bank_mux [get_cells -hierarchical -quiet -filter "is_sequential == true" $bank_mux_pattern]
if {[llength $bank_mux] > 0} {
  summary "SRAM to bank mux" [find_timing_paths -through $read_pins -to $bank_mux -scenes ss -path_delay max -sort_by_slack]
  report_checks -through $read_pins -to $bank_mux -scenes ss -path_delay max -group_path_count 3 -fields $fields \
    -digits 1 >> $report
}
summary "SRAM to any register" [find_timing_paths -through $read_pins -scenes ss -path_delay max -sort_by_slack]
report_checks -through $read_pins -scenes ss -path_delay max -group_path_count 3 -fields $fields -digits 1 >> $report

# worst paths per clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set failing [find_timing_paths -path_group $name -scenes ss -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  summary "$name worst" [find_timing_paths -path_group $name -scenes ss -path_delay max -sort_by_slack]
  puts [format "%-28s %8.1f ps over %d endpoints" "$name total negative" $total [llength $failing]]
  report_checks -path_group $name -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields $fields -digits 1 >> $report
}
puts "paths: $report"
