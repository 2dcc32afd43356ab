source flow/settings.tcl
set view_corner [setting VIEW_CORNER ss]
set corners [list $view_corner]
set load_db [setting VIEW_INPUT $build_dir/6_final.odb]
set sdc_file constraints/wgu_func.sdc
source flow/setup.tcl
set block [ord::get_db_block]
set spef_file $build_dir/views/${design}_$view_corner.spef
set part_file $build_dir/view_schedule_$view_corner.txt

read_spef -corner $view_corner $spef_file
set_propagated_clock [all_clocks]
read_spef -corner $view_corner $spef_file

# rising clock edge at a pin, midway between early and late, as the clock report takes it
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

# mean register arrival, without macros and clock gates
set means [dict create]
foreach clock {clk_core clk_media pclk} {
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
    if {$gate} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "schedule: no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "schedule: $clock reaches no register"
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# scheduled macro clock pins
set file [open $part_file w]
dict for {clock mean} $means {
  puts $file [format "mean %s %.2f" $clock $mean]
}
set pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $macro_schedule $pin_name]} {
      continue
    }
    set clock [dict get $macro_schedule $pin_name clock]
    set name [string map {\\ ""} [$inst getName]]/$pin_name
    set arrival [clock_arrival [get_pins [$inst getName]/$pin_name]]
    if {$arrival eq ""} {
      error "schedule: $name has no $clock edge at $view_corner"
    }
    puts $file [format "pin %s %s %.2f %.2f" $name $clock $arrival [expr {$arrival - [dict get $means $clock]}]]
    incr pins
  }
}
close $file
if {$pins == 0} {
  error "schedule: no scheduled macro clock pin in $load_db"
}
puts "schedule: $pins macro clock pins at $view_corner in $part_file"
