source flow/settings.tcl
set load_db [setting HOLD_DB $build_dir/6_final.odb]
source flow/setup.tcl
source scripts/spares_used.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# Release 1.1 holds hold buffers to 3.0% of cell area; the requirements allow 10%.
set max_share 3.0

# Hold repair names its buffers hold and a number.
set hold_pattern {hold[0-9]*}

# timing on the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[[$block findNet clk_core] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/reports/hold_account.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/reports/hold_account.spef
  }
} else {
  estimate_parasitics -placement
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Register, macro and port pins that a hold buffer feeds, through other hold buffers and a few gates.
proc endpoints {inst} {
  set found {}
  set visited [dict create]
  set front [list $inst]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach driver $front {
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [dict exists $visited [$cell getName]]} {
            continue
          }
          dict set visited [$cell getName] 1
          set master [$cell getMaster]
          if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
            lappend found $load
          } else {
            lappend next $cell
          }
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
          lappend found [lindex [[$output getNet] getBTerms] 0]
        }
      }
    }
    set front $next
  }
  return $found
}

# cell area, spare cells apart
set cell_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[is_spare [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}

# hold buffers by cause
# Scan and macro inputs are judged by the pin that the buffer feeds. Other buffers are judged by the start
# of the worst hold path to their register: a macro whose clock is scheduled early, an input port (whose
# budget allows no early delay), or anything else.
foreach cause {scheduled macro scan ports other} {
  set count($cause) 0
  set cause_area($cause) 0.0
}
foreach inst [$block getInsts] {
  if {![string match $hold_pattern [$inst getName]]} {
    continue
  }
  set ends [endpoints $inst]
  set cause other
  set pins {}
  foreach end $ends {
    if {[string match *dbBTerm* $end]} {
      continue
    }
    set pin_name [[$end getMTerm] getName]
    if {[[[$end getInst] getMaster] isBlock]} {
      set cause macro
      break
    }
    if {$pin_name eq "SI"} {
      set cause scan
    } elseif {$cause ne "scan"} {
      lappend pins {*}[get_pins "[[$end getInst] getName]/$pin_name"]
    }
  }
  if {$cause eq "other" && [llength $pins] > 0} {
    set path [lindex [find_timing_paths -to $pins -scenes ff -path_delay min -sort_by_slack] 0]
    if {$path ne ""} {
      set start [get_property $path startpoint]
      if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
        set cause ports
      } elseif {[get_property [get_cells -of_objects $start] ref_name] in $macro_masters
                && [get_name [get_lib_pins -of_objects $start]] ne "rclk"} {
        set cause scheduled
      }
    }
  }
  incr count($cause)
  set cause_area($cause) [expr {$cause_area($cause) + [area $inst]}]
}

# report
set total_count 0
set total_area 0.0
set report $build_dir/reports/hold_account.txt
set out [open $report w]
foreach channel [list stdout $out] {
  puts $channel "hold account of $load_db at FF"
  puts $channel ""
  puts $channel [format "%-32s %8s %10s %8s" cause buffers "area um2" "of cells"]
  foreach {cause title} {scheduled "scheduled skew" macro "macro paths" scan "scan" ports "input ports" other "other"} {
    puts $channel [format "%-32s %8d %10.2f %7.2f%%" $title $count($cause) $cause_area($cause) \
      [expr {100.0 * $cause_area($cause) / $cell_area}]]
  }
}
foreach cause {scheduled macro scan ports other} {
  incr total_count $count($cause)
  set total_area [expr {$total_area + $cause_area($cause)}]
}
set share [expr {100.0 * $total_area / $cell_area}]
foreach channel [list stdout $out] {
  puts $channel [format "%-32s %8d %10.2f %7.2f%%" total $total_count $total_area $share]
  puts $channel [format "spare cells %d, %.2f um2, left out of the cell area" $spare_count $spare_area]
  puts $channel [format "cell area %.1f um2, budget %.0f%% (%.1f um2)" $cell_area $max_share \
    [expr {$cell_area * $max_share / 100.0}]]
  if {$share > $max_share} {
    puts $channel [format "hold account: hold buffers take %.2f%% of cell area, over the budget" $share]
  } else {
    puts $channel [format "hold account: hold buffers take %.2f%% of cell area, within the budget" $share]
  }
}
set wiring_faults [spare_wiring_faults $block]
foreach channel [list stdout $out] {
  foreach fault [lrange $wiring_faults 0 4] {
    puts $channel "hold account: spare $fault"
  }
}
close $out
if {$share > $max_share || [llength $wiring_faults] > 0} {
  exit 1
}
