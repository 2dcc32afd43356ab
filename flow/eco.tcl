source flow/settings.tcl
set load_db [setting ECO_INPUT $build_dir/5_route.odb]
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

set_dont_use $dont_use

# constraints and parasitics of the routed block
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# mean register arrival of each clock, without macros and clock gates
foreach clock {clk_core clk_media} {
  set sinks {}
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
    }
  }
  foreach scene $corners {
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [clock_arrival $pin $scene]}]
    }
    set means($clock,$scene) [expr {$total / [llength $sinks]}]
  }
}

proc schedule_offsets {pin} {
  global means corners macro_schedule
  set schedule [dict get $macro_schedule [lindex [split $pin /] end]]
  set offsets {}
  set error 0.0
  foreach scene $corners {
    set offset [expr {[clock_arrival [get_pins $pin] $scene] - $means([dict get $schedule clock],$scene)}]
    lappend offsets $offset
    set error [expr {max($error, abs($offset - [dict get $schedule $scene]))}]
  }
  return [list $error {*}$offsets]
}

# macro clock buffers to threshold flavour
# The routed extraction moves a macro clock pin up to 10 ps from the figure that the tree stage tuned it to.
# The pair of buffers of each pin more than 8 ps off its plan takes the flavours that bring it nearest. The
# flavours share one footprint, so the routing stands as it is.
set flavours {SL L R}
set changed 0
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $macro_schedule $pin_name]} {
      continue
    }
    set pin [$inst getName]/$pin_name
    set receiver [driver_of [$iterm getNet]]
    if {$receiver eq "" || ![string match macro_clock_* [$receiver getName]]} {
      error "eco: $pin is not driven by its own macro clock buffer"
    }
    set driver [driver_of [[$receiver findITerm A] getNet]]
    if {$driver eq "" || ![string match macro_trunk_* [$driver getName]]} {
      error "eco: the buffer of $pin has no trunk buffer of its own"
    }
    set before [schedule_offsets $pin]
    if {[lindex $before 0] <= 8.0} {
      continue
    }
    set buffers [list $driver $receiver]
    set bases {}
    foreach buffer $buffers {
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$buffer getMaster] getName] -> base flavour]} {
        error "eco: [$buffer getName] is no kit buffer"
      }
      lappend bases $base
      $buffer setDoNotTouch 0
    }
    set best [list [lindex $before 0] [[$driver getMaster] getName] [[$receiver getMaster] getName]]
    foreach driver_flavour $flavours {
      foreach receiver_flavour $flavours {
        $driver swapMaster [[ord::get_db] findMaster [lindex $bases 0]$driver_flavour]
        $receiver swapMaster [[ord::get_db] findMaster [lindex $bases 1]$receiver_flavour]
        set error [lindex [schedule_offsets $pin] 0]
        if {$error < [lindex $best 0]} {
          set best [list $error [[$driver getMaster] getName] [[$receiver getMaster] getName]]
        }
      }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $receiver swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
    }
    set after [schedule_offsets $pin]
    lappend lines [format "%-48s %7.1f %7.1f  ->  %7.1f %7.1f  %s %s" [string map {\\ ""} $pin] \
      {*}[lrange $before 1 end] {*}[lrange $after 1 end] [lindex $best 1] [lindex $best 2]]
    incr changed
  }
}

# report
set report $build_dir/reports/5_1_eco.txt
set out [open $report w]
foreach channel [list stdout $out] {
  puts $channel [format "eco: %d macro clock pins more than 8 ps off their plan" $changed]
  puts $channel [format "%-48s %7s %7s      %7s %7s  %s" "pin" "SS" "FF" "SS" "FF" "driver and buffer"]
  foreach line $lines {
    puts $channel $line
  }
}
close $out

foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -scenes ss -path_delay max -sort_by_slack]
  set hold [find_timing_paths -path_group $name -scenes ff -path_delay min -sort_by_slack]
  puts [format "eco: %-9s setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $name \
    [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
}

write_db $build_dir/5_1_eco.odb
write_def $build_dir/5_1_eco.def
