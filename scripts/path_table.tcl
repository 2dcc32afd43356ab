source flow/settings.tcl
set load_db [setting PATHS_DB $build_dir/3_place.odb]
set mode [setting PATHS_MODE func]
if {$mode eq "shift"} {
  set sdc_file constraints/wgu_shift.sdc
}
source flow/setup.tcl
set_ideal_clock_latencies
estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/path_table_$mode.txt
set out [open $report w]

proc row {title paths} {
  global out
  if {[llength $paths] == 0} {
    set line [format "%-44s %9s" $title "no path"]
  } else {
    set path [lindex $paths 0]
    set line [format "%-44s %9.1f  %s -> %s" $title [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $line
  puts $out $line
}

proc to_pins {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == D"
}

proc worst {args} {
  find_timing_paths {*}$args -scenes ss -path_delay max -sort_by_slack -group_path_count 1
}

# the rows of the path table, at SS with ideal clocks and the planned macro latencies
puts $out "placed setup at SS, $mode mode, clk_core period $::env(CORE_PERIOD) ps (slack in ps)"
row "decision_media" [worst -to [to_pins u_conflict.decision_media*]]
row "decision_forward" [worst -to [to_pins u_conflict.decision_forward*]]
row "decision_stall" [worst -to [to_pins u_conflict.decision_stall*]]
row "event_forwarded" [worst -to [to_pins u_conflict.event_forwarded*]]
row "done_count (host_done_ready)" [worst -to [to_pins u_group_table.done_count*]]
row "host_rsp_ready, any endpoint" [worst -from [get_ports host_rsp_ready]]
row "response gate enables" [worst -to [get_pins -quiet u_read_out.*u_icg/ENA]]
row "sequence_current" [worst -to [to_pins u_group_table.sequence_current*]]
row "return_in to east_stage" [worst -from [get_ports return_in*]]
set address_pins {}
foreach ram [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend address_pins {*}[get_pins [get_full_name $ram]/addr_in*]
}
row "decision to SRAM address" [worst -from [get_cells $decision_pattern] -to $address_pins]
row "any to SRAM address" [worst -to $address_pins]
row "scan_in ports" [worst -from [get_ports scan_in*]]
row "scan_out ports" [worst -to [get_ports scan_out*]]

# every other clk_core endpoint under the limit
set limit [setting PATHS_LIMIT 0]
set ends [find_timing_paths -path_group clk_core -scenes ss -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
puts $out "\nclk_core endpoints under $limit ps: [llength $ends]"
foreach path $ends {
  puts $out [format "%9.1f  %s <- %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
foreach clock [all_clocks] {
  set paths [worst -path_group [get_name $clock]]
  if {[llength $paths]} {
    set line [format "%s worst %.1f ps" [get_name $clock] [get_property [lindex $paths 0] slack]]
    puts $line
    puts $out $line
  }
}
close $out
puts "path table: $report"
