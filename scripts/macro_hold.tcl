source flow/settings.tcl
set load_db [setting HOLD_DB $build_dir/6_final.odb]
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set scene ff

# parasitics
set_propagated_clock [all_clocks]
if {[[$block findNet clk_core] getWire] eq "NULL"} {
  error "macro hold: $load_db is not routed"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/macro_hold.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/reports/macro_hold.spef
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

# mean register arrival at FF of each scheduled clock, the reference of the schedule
set means [dict create]
foreach clock [lsort -unique [lmap {pin plan} $macro_schedule {dict get $plan clock}]] {
  set arrivals {}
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
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq ""} {
        error "macro hold: no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "macro hold: $clock reaches no register"
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# worst hold path into the inputs of each macro clock pin, as built and with the pin at the mean
set lines {}
set misses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set candidates [find_timing_paths -to $inputs -path_delay min -scenes $scene -sort_by_slack \
    -group_path_count [llength $inputs] -endpoint_path_count 1]
  foreach iterm [$inst getITerms] {
    set clock_pin [[$iterm getMTerm] getName]
    if {![dict exists $macro_schedule $clock_pin]} {
      continue
    }
    set clock [dict get $macro_schedule $clock_pin clock]
    set arrival [clock_arrival [get_pins [$inst getName]/$clock_pin] $scene]
    if {$arrival eq ""} {
      lappend misses "$name/$clock_pin has no $clock edge at FF"
      continue
    }
    set offset [expr {$arrival - [dict get $means $clock]}]

    # Paths come sorted by slack, so the first one on this clock pin is the worst.
    set path ""
    set timed 0
    foreach candidate $candidates {
      if {[string map {\\ ""} [get_full_name [get_property $candidate endpoint_clock_pin]]] eq "$name/$clock_pin"} {
        if {$path eq ""} {
          set path $candidate
        }
        incr timed
      }
    }
    if {$path eq ""} {
      lappend misses "$name has no hold path on $clock_pin at FF"
      continue
    }
    set slack [get_property $path slack]
    set end [get_property [get_property $path endpoint] lib_pin_name]
    set start [string map {\\ ""} [get_full_name [get_property $path startpoint]]]
    # Moving the capture clock later by the offset takes the same time off the hold slack.
    set without [expr {$slack + $offset}]
    lappend lines [format "%-42s %-5s %8.1f %8.1f %9.1f %6d  %-13s %s" $name $clock_pin $offset $slack $without \
      $timed $end $start]
    if {$slack < 0} {
      lappend misses [format "%s/%s hold %.1f ps at FF as built" $name $clock_pin $slack]
    }
  }
}
if {[llength $lines] == 0} {
  lappend misses "no scheduled macro found in $load_db"
}

# report
set report $build_dir/reports/macro_hold.txt
set out [open $report w]
foreach channel [list stdout $out] {
  puts $channel "macro hold at FF of $load_db, extracted parasitics, clock offsets against the mean register arrival"
  puts $channel ""
  foreach clock [dict keys $means] {
    puts $channel [format "mean %-9s %7.1f" $clock [dict get $means $clock]]
  }
  puts $channel ""
  puts $channel [format "%-42s %-5s %8s %8s %9s %6s  %-13s %s" macro pin offset hold "no offset" inputs endpoint startpoint]
  foreach line [lsort $lines] {
    puts $channel $line
  }
  puts $channel ""
  if {[llength $misses] == 0} {
    puts $channel "macro hold: every macro input holds at FF as built"
  } else {
    foreach miss $misses {
      puts $channel "MISS $miss"
    }
    puts $channel "macro hold: [llength $misses] misses"
  }
}
close $out
if {[llength $misses] > 0} {
  exit 1
}
