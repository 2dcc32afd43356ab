# clk_core period in ps of each speed grade, by the name that the grade's views carry
set grade_periods {1100 909 1000 1000}
set view_grade [setting VIEW_GRADE 1100]
if {![dict exists $grade_periods $view_grade]} {
  error "views: no speed grade $view_grade"
}
set core_period [dict get $grade_periods $view_grade]
set ::env(CORE_PERIOD) $core_period

# pins that the constraints hold by case analysis, which the chip session compares by their load
set test_ports {scan_en test_mode}

# earliest and latest arrival of each edge of every clock at its sinks, one line a clock and edge
proc write_clock_latencies {file options} {
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3 {*}$options
    set text [sta::redirect_string_end]
    set edge ""
    set edges {}
    foreach line [split $text "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
      } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
        puts $file "latency $name $edge $early $late"
        lappend edges $edge
        set edge ""
      }
    }
    if {[lsort $edges] ne {fall rise}} {
      error "views: latency of $name not understood in: $text"
    }
  }
}

# smallest and largest capacitance that a driver at each port sees
proc write_port_loads {file ports} {
  foreach port $ports {
    sta::redirect_string_begin
    report_net -digits 4 $port
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "views: load of $port not understood in: $text"
    }
    if {$high eq ""} {
      set high $low
    }
    puts $file "load $port $low $high"
  }
}
