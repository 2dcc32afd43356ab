source flow/settings.tcl
set load_db [setting CLOCK_DB $build_dir/5_1_eco.odb]
source flow/setup.tcl
source scripts/spares_used.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set max_insertion 350.0
set max_skew 80.0
set max_port_offset 30.0
set max_schedule_error 15.0

# planned macro clock latency against the mean register arrival of its clock
set macro_schedule {
  clk  {clock clk_core ff -50 ss -75}
  wclk {clock clk_core ff -50 ss -75}
  rclk {clock clk_media ff 0 ss 0}
}

# parasitics
set_propagated_clock [all_clocks]
if {[[$block findNet clk_core] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/reports/clock_report.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/reports/clock_report.spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# arrival of a rising clock edge, midway between early and late, and the late one
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list [expr {($early + $late) / 2}] $late]
    }
  }
  return {}
}

# port and return registers
set port_registers {}
foreach group {west_port_registers east_port_registers north_port_registers} {
  set found [$block findGroup $group]
  if {$found eq "NULL"} {
    error "clock report: no group $group in $load_db"
  }
  foreach inst [$found getInsts] {
    dict set port_registers [string map {\\ ""} [$inst getName]] 1
  }
}
foreach inst [$block getInsts] {
  if {[string match $return_flop_pattern [$inst getName]]} {
    dict set port_registers [string map {\\ ""} [$inst getName]] 1
  }
}

# the clock gate that a register's clock passes, through tree buffers and inverters, or none
proc gate_of_net {net} {
  global gate_cache
  set name [$net getName]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [string map {\\ ""} [$inst getName]]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gate [gate_of_net [$input getNet]]
      }
    }
  }
  set gate_cache($name) $gate
  return $gate
}

set odb_insts {}
foreach inst [$block getInsts] {
  dict set odb_insts [string map {\\ ""} [$inst getName]] $inst
}

# sinks by kind
set misses {}
set lines {}
set gate_lines {}
foreach clock {clk_core clk_media pclk} {
  set sinks {}
  set registers {}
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
      lappend sinks $pin
      if {![is_spare [get_full_name $cell]]} {
        lappend registers $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "clock report: $clock reaches no register"
  }
  set gated {}
  foreach pin $sinks {
    set iterm [[dict get $odb_insts [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock report: no clock net at [get_full_name $pin]"
    }
    set gate [gate_of_net [$iterm getNet]]
    if {$gate ne ""} {
      dict lappend gated $gate $pin
    }
  }
  set gated_count 0
  foreach gate [dict keys $gated] {
    incr gated_count [llength [dict get $gated $gate]]
  }

  foreach scene $corners {
    set arrivals {}
    set port_arrivals {}
    set latest 0.0
    foreach pin $sinks {
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq ""} {
        error "clock report: no arrival of $clock at [get_full_name $pin]"
      }
      lappend arrivals [lindex $arrival 0]
      set latest [expr {max($latest, [lindex $arrival 1])}]
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_arrivals [lindex $arrival 0]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    set port_offset [expr {max([tcl::mathfunc::max {*}$port_arrivals] - $port_mean,
                               $port_mean - [tcl::mathfunc::min {*}$port_arrivals])}]
    set means($clock,$scene) $mean
    if {[dict size $gated] > 0} {
      set low 1e9
      set high -1e9
      set total 0.0
      foreach gate [dict keys $gated] {
        set sum 0.0
        foreach pin [dict get $gated $gate] {
          set sum [expr {$sum + [lindex [clock_arrival $pin $scene] 0]}]
        }
        set offset [expr {$sum / [llength [dict get $gated $gate]] - $port_mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        set total [expr {$total + $sum}]
      }
      lappend gate_lines [format "%-10s %-6s %7d %7d %6.1f%% %9.1f %9.1f %9.1f" $clock $scene [dict size $gated] \
        $gated_count [expr {100.0 * $gated_count / [llength $registers]}] [expr {$total / $gated_count - $port_mean}] \
        $low $high]
    } else {
      lappend gate_lines [format "%-10s %-6s %7d %7d %6.1f%% %9s %9s %9s" $clock $scene 0 0 0.0 - - -]
    }
    incr all_sinks($scene) [llength $registers]
    incr all_gated($scene) $gated_count
    lappend lines [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %7d %9.1f %9.1f" $clock $scene [llength $sinks] \
      $mean $latest $skew [llength $port_arrivals] $port_mean $port_offset]
    if {$clock eq "clk_core" && $scene eq "ss" && $latest > $max_insertion} {
      lappend misses [format "%s insertion %.1f ps at SS, limit %.0f" $clock $latest $max_insertion]
    }
    if {$skew > $max_skew} {
      lappend misses [format "%s skew %.1f ps at %s, limit %.0f" $clock $skew $scene $max_skew]
    }
    if {$port_offset > $max_port_offset} {
      lappend misses [format "%s port register %.1f ps from their mean at %s, limit %.0f" $clock $port_offset \
        $scene $max_port_offset]
    }
  }
}

# scheduled groups
set schedule_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $macro_schedule $pin]} {
      continue
    }
    set plan [dict get $macro_schedule $pin]
    set clock [dict get $plan clock]
    set name [string map {\\ ""} [$inst getName]]/$pin
    set line [format "%-48s %-9s" $name $clock]
    foreach scene $corners {
      set arrival [clock_arrival [get_pins [$inst getName]/$pin] $scene]
      if {$arrival eq ""} {
        lappend misses "$name has no $clock edge at $scene"
        append line [format " %7s %7d" none [dict get $plan $scene]]
        continue
      }
      set offset [expr {[lindex $arrival 0] - $means($clock,$scene)}]
      append line [format " %7.1f %7d" $offset [dict get $plan $scene]]
      if {abs($offset - [dict get $plan $scene]) > $max_schedule_error} {
        lappend misses [format "%s %.1f ps against a plan of %d ps at %s" $name $offset [dict get $plan $scene] $scene]
      }
    }
    lappend schedule_lines $line
  }
}

# report
set report $build_dir/reports/clock_report.txt
set out [open $report w]
foreach fault [spare_wiring_faults $block] {
  lappend misses "spare $fault"
}
foreach channel [list stdout $out] {
  puts $channel "clock report of $load_db, $parasitics parasitics, arrivals midway between early and late"
  puts $channel ""
  puts $channel [format "%-10s %-6s %7s %9s %9s %9s %7s %9s %9s" clock corner sinks mean latest skew ports "port mean" "port off"]
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "registers behind clock gates, and each gate's mean register arrival against the port registers' mean (ps)"
  puts $channel [format "%-10s %-6s %7s %7s %7s %9s %9s %9s" clock corner gates gated share "mean off" earliest latest]
  foreach line $gate_lines {
    puts $channel $line
  }
  set scene [lindex $corners 0]
  puts $channel [format "all clocks: %d of %d registers behind a clock gate (%.1f%%)" $all_gated($scene) \
    $all_sinks($scene) [expr {100.0 * $all_gated($scene) / $all_sinks($scene)}]]
  puts $channel ""
  puts $channel [format "%-48s %-9s %7s %7s %7s %7s" "scheduled pin" clock "SS" "plan" "FF" "plan"]
  foreach line $schedule_lines {
    puts $channel $line
  }
  puts $channel ""
  if {[llength $misses] == 0} {
    puts $channel "clock report: every target met"
  } else {
    foreach miss $misses {
      puts $channel "MISS $miss"
    }
    puts $channel "clock report: [llength $misses] misses"
  }
}
close $out
if {[llength $misses] > 0} {
  exit 1
}
