source flow/settings.tcl
source flow/view_common.tcl
set view_mode [setting VIEW_MODE func]
set view_corner [setting VIEW_CORNER ss]
set scene ${view_grade}_${view_mode}_$view_corner
set corners [list $view_corner]
set netlist [setting NETLIST $build_dir/views/$design.v]
set sdc_file [setting VIEW_SDC $build_dir/views/${design}_$scene.sdc]

# The hand-off constraints must stand alone, so the grade's period is not left in the environment.
unset ::env(CORE_PERIOD)
source flow/setup.tcl
set spef_file $build_dir/views/${design}_$view_corner.spef
set record_file $build_dir/view_sdc_$scene.ports
set result_file $build_dir/view_sdc_check_$scene.txt
set flat_file $build_dir/views_chip/${scene}_flat.txt

# hand-off constraints on the routed netlist
set real_clocks {}
set far_clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    lappend far_clocks [get_name $clock]
  } else {
    lappend real_clocks [get_name $clock]
    set_propagated_clock $clock
  }
}
read_spef -corner $view_corner $spef_file
sta::set_crpr_enabled 0

# committed port slacks of the routed database
set recorded [dict create]
set file [open $record_file]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} {
    error "sdc check: line not understood in $record_file: $line"
  }
  dict set recorded $port [list $setup $hold]
}
close $file

# checks
set faults {}
if {[lsort $real_clocks] ne {clk_core clk_media pclk}} {
  lappend faults "clocks $real_clocks"
}
if {[lsort $far_clocks] ne {clk_core_far clk_media_far pclk_far}} {
  lappend faults "far-end clocks $far_clocks"
}
set cells [llength [get_cells *]]
if {$cells == 0} {
  lappend faults "the netlist has no cells"
}

set ports 0
set timed {0 0}
set worst 0.0
set worst_port ""
set differences {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  incr ports
  if {![dict exists $recorded $name]} {
    lappend faults "port $name is not in the record"
    continue
  }
  foreach side {0 1} property {slack_max slack_min} {
    set slack [get_property $port $property]
    set committed [lindex [dict get $recorded $name] $side]
    if {$slack eq "INF" || $committed eq "INF"} {
      if {$slack ne $committed} {
        lappend differences "$name $property $slack, committed $committed"
      }
      continue
    }
    lset timed $side [expr {[lindex $timed $side] + 1}]
    set difference [expr {abs($slack - $committed)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port "$name $property"
    }
    if {$difference > 0.01} {
      lappend differences [format "%s %s %.3f, committed %.3f" $name $property $slack $committed]
    }
  }
}
if {$ports != [dict size $recorded]} {
  lappend faults "$ports ports on the netlist, [dict size $recorded] in the record"
}
if {[llength $differences] > 0} {
  lappend faults "[llength $differences] port slacks differ, such as [join [lrange $differences 0 4] {, }]"
}

set summary [format "sdc check: %s on %s, %d cells, %d ports, setup timed at %d and hold at %d, largest difference %.4f ps (%s)" \
  [file tail $sdc_file] [file tail $netlist] $cells $ports {*}$timed $worst $worst_port]
puts $summary
if {[llength $faults] > 0} {
  error "sdc check: [join $faults {; }]"
}

# flat timing of the block in the hand-off constraints, for the comparison with the models
sta::set_crpr_enabled 1
file mkdir [file dirname $flat_file]
set file [open $flat_file w]
foreach port [get_ports *] {
  puts $file "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}

# clock latencies and the loads of the test controls
# The model's clock tree arcs are nominal, and the timer adds them to the latency without derates, so the
# latencies of both sides are taken with the derates off.
unset_timing_derate
write_clock_latencies $file {}
write_port_loads $file $test_ports
close $file

set file [open $result_file w]
puts $file $summary
close $file
puts "sdc check: every port slack as with the committed constraints"
