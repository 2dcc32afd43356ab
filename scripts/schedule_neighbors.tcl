source flow/settings.tcl
set load_db [setting NEIGHBOR_DB $build_dir/6_final.odb]
set mode [setting NEIGHBOR_MODE func]
set sdc_file constraints/wgu_$mode.sdc
source flow/setup.tcl
set block [ord::get_db_block]

# Flops may be scheduled by name as well as macro clock pins. SCHEDULED_FLOPS stands in for the settings
# when the check is tried on a schedule that is not built.
set flop_patterns [setting SCHEDULED_FLOPS $scheduled_flop_patterns]
set scene ff
set listed_paths 20

set_propagated_clock [all_clocks]

# register clock pins by instance
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

# scheduled sinks: macro clock pins planned off the mean at either corner, and flops by name
set scheduled [dict create]
set scheduled_macro_pins 0
set planned_macro_pins 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] in $macro_masters} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $macro_schedule $pin]} {
        continue
      }
      set plan [dict get $macro_schedule $pin]
      if {[dict get $plan ss] == 0 && [dict get $plan ff] == 0} {
        continue
      }
      incr planned_macro_pins
      set found [get_pins -quiet [$inst getName]/$pin]
      if {[llength $found] == 1} {
        dict set scheduled $name/$pin [list $found [dict get $plan ff]]
        incr scheduled_macro_pins
      }
    }
    continue
  }
  foreach pattern $flop_patterns {
    if {[string match $pattern $name] && [dict exists $clock_pins $name]} {
      dict set scheduled $name [list [dict get $clock_pins $name] ""]
    }
  }
}
set scheduled_flops [expr {[dict size $scheduled] - $scheduled_macro_pins}]
if {$planned_macro_pins > 0 && $scheduled_macro_pins < $planned_macro_pins} {
  error "schedule neighbors: [expr {$planned_macro_pins - $scheduled_macro_pins}] planned macro clock pins not found in $load_db"
}
if {[llength $flop_patterns] > 0 && $scheduled_flops == 0} {
  error "schedule neighbors: no flop matches the scheduled patterns $flop_patterns"
}

# port registers and return flops, on the unskewed tree
set fixed [dict create]
foreach group {west_port_registers east_port_registers north_port_registers} {
  set found [$block findGroup $group]
  if {$found eq "NULL"} {
    error "schedule neighbors: no group $group in $load_db"
  }
  foreach inst [$found getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $clock_pins $name]} {
      dict set fixed $name [dict get $clock_pins $name]
    }
  }
}
set return_flops 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $return_flop_pattern $name] && [dict exists $clock_pins $name]} {
    dict set fixed $name [dict get $clock_pins $name]
    incr return_flops
  }
}
if {$return_flops == 0} {
  error "schedule neighbors: no return flop matches $return_flop_pattern"
}

# The scheduled pins are the start of paths that they launch and the clock of paths that they capture.
# Paths into a macro are kept only where the macro checks them against a scheduled pin.
set scheduled_clock_pins {}
set offsets [dict create]
dict for {name entry} $scheduled {
  lassign $entry pin offset
  lappend scheduled_clock_pins $pin
  dict set offsets [get_full_name $pin] $offset
}
set fixed_clock_pins [dict values $fixed]
set scheduled_cells [get_cells -of_objects $scheduled_clock_pins]
set fixed_cells [get_cells -of_objects $fixed_clock_pins]
set scheduled_inputs [llength [get_pins -of_objects $scheduled_cells -filter "direction == input"]]
set fixed_inputs [llength [get_pins -of_objects $fixed_cells -filter "direction == input"]]

# One search for each launching register gives the worst path to each endpoint that it reaches. An early
# launch or a late capture takes hold from the path. A flop named in the schedule has no planned offset in
# the settings, so each of its paths counts as taking hold.
set misses {}
set taken 0
set raised [dict create]
set searches {}
foreach pin $fixed_clock_pins {
  lappend searches [list in $pin $scheduled_cells $scheduled_inputs ""]
}
foreach pin $scheduled_clock_pins {
  lappend searches [list out $pin $fixed_cells $fixed_inputs [dict get $offsets [get_full_name $pin]]]
}
foreach search $searches {
  lassign $search direction from to limit offset
  foreach path [find_timing_paths -from $from -to $to -path_delay min -scenes $scene -sort_by_slack \
      -group_path_count $limit -endpoint_path_count 1] {
    set launch [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$direction eq "out"} {
      set change $offset
      set register [get_full_name [get_cells -of_objects [get_pins $end]]]
    } else {
      set capture [get_full_name [get_property $path endpoint_clock_pin]]
      if {![dict exists $offsets $capture]} {
        continue
      }
      set offset [dict get $offsets $capture]
      set change [expr {$offset eq "" ? "" : -$offset}]
      set register [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
    if {$change eq "" || $change < 0} {
      incr taken
      if {[llength $misses] < $listed_paths} {
        lappend misses [format "%s to %s, hold %.1f ps at FF" $launch $end $slack]
      }
    } else {
      if {![dict exists $raised $register]} {
        dict set raised $register [list $direction 0 $slack $end]
      }
      lassign [dict get $raised $register] side count worst worst_end
      if {$slack < $worst} {
        set worst $slack
        set worst_end $end
      }
      dict set raised $register [list $side [incr count] $worst $worst_end]
    }
  }
}
set raised_paths 0
dict for {register entry} $raised {
  incr raised_paths [lindex $entry 1]
}

# report
set report $build_dir/reports/schedule_neighbors_$mode.txt
set out [open $report w]
foreach channel [list stdout $out] {
  puts $channel "schedule neighbors of $load_db in the $mode mode, constraints/wgu_$mode.sdc, hold at FF"
  puts $channel ""
  puts $channel [format "%-52s %7d" "scheduled macro clock pins" $scheduled_macro_pins]
  puts $channel [format "%-52s %7d" "scheduled flops" $scheduled_flops]
  puts $channel [format "%-52s %7d" "port registers and return flops" [dict size $fixed]]
  puts $channel [format "%-52s %7d" "paths on which an offset takes hold" $taken]
  puts $channel [format "%-52s %7d" "paths on which an offset adds hold" $raised_paths]
  if {[dict size $raised] > 0} {
    puts $channel ""
    puts $channel [format "%-44s %-4s %6s %8s  %s" "fixed register next to a scheduled sink" side paths hold "worst endpoint"]
    foreach register [lsort [dict keys $raised]] {
      lassign [dict get $raised $register] direction count worst worst_end
      puts $channel [format "%-44s %-4s %6d %8.1f  %s" $register $direction $count $worst $worst_end]
    }
  }
  puts $channel ""
  if {$taken == 0} {
    puts $channel "schedule neighbors: no offset takes hold from a path of a port register or return flop in the $mode mode"
  } else {
    foreach miss $misses {
      puts $channel "MISS $miss"
    }
    puts $channel "schedule neighbors: $taken misses"
  }
}
close $out
if {$taken > 0} {
  exit 1
}
