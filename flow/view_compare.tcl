source flow/settings.tcl
source flow/view_common.tcl
set chip_dir [setting VIEW_CHIP_DIR $build_dir/views_chip]
set format [setting VIEW_FORMAT text]
set modes [setting VIEW_MODES {func shift}]
set replaced [setting VIEW_REPLACED ""]
set groups {
  host_*   host_*
  return_* return_*
  media_*  media_*
  apb_*    apb_*
  scan_*   scan_*
  resets   {rst_* presetn}
}
set checks {
  input_setup  {input 0 "input setup"}
  input_hold   {input 1 "input hold"}
  output_setup {output 0 "output setup"}
  output_hold  {output 1 "output hold"}
}

# The reset pins are bounded for setup alone, and have no hold check and no output.
set group_checks {resets input_setup}

# The model gives each input its whole port net as one capacitance at the pin, where flat timing sees part
# of it behind the wire's resistance, so a driver at the pin is late by up to 9 ps at SS. Inputs are
# allowed that and the interpolation of the tables, outputs only the clock pins' share and the
# interpolation. A clock pin's latency reaches every clock to output whole, so it has the output bound.
set bounds {input 10.0 output 3.0 latency 3.0}

# The same lumped load makes the model's input hold optimistic. The chip times hold at the block's inputs
# with this margin, so the comparison holds the model to it.
set hold_optimism 5.0

# The test controls are held by case analysis in both modes, so neither side times them, and their load
# is compared instead (fF).
set load_bound 0.05

# boundary record of one session: port slacks, clock latencies and loads
proc read_record {file_name} {
  set record [dict create ports {} latency {} load {}]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^latency (\S+) (rise|fall) (\S+) (\S+)$} $line -> clock edge early late]} {
      dict set record latency $clock $edge [list $early $late]
    } elseif {[regexp {^load (\S+) (\S+) (\S+)$} $line -> port low high]} {
      dict set record load $port [list $low $high]
    } elseif {[regexp {^(\S+) (input|output) (\S+) (\S+)$} $line -> port direction setup hold]} {
      dict set record ports $port [list $direction $setup $hold]
    } else {
      error "compare: line not understood in $file_name: $line"
    }
  }
  close $file
  foreach part {ports latency load} {
    if {[dict size [dict get $record $part]] == 0} {
      error "compare: no $part in $file_name"
    }
  }
  return $record
}

set results [dict create]
set largest_at [dict create]
set clock_results {}
set load_results {}
set misses {}
foreach mode $modes {
  foreach corner $corners {
    set key ${view_grade}_${mode}_$corner
    set model_file $chip_dir/${key}_model.txt
    if {$replaced ne "" && [lindex $replaced 0] eq $key} {
      set model_file [lindex $replaced 1]
    }
    set model_record [read_record $model_file]
    set flat_record [read_record $chip_dir/${key}_flat.txt]
    set model [dict get $model_record ports]
    set flat [dict get $flat_record ports]
    if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
      lappend misses "$key: the model and the netlist have different ports"
      continue
    }

    # every port is in a group, is a clock pin or is a test control
    set clock_pins [lsort [dict keys [dict get $flat_record latency]]]
    if {$clock_pins ne [lsort [dict keys [dict get $model_record latency]]]} {
      lappend misses "$key: clocks [lsort [dict keys [dict get $model_record latency]]] in the model, $clock_pins flat"
    }
    dict for {port entry} $model {
      set member [expr {$port in $clock_pins || $port in $test_ports}]
      dict for {group patterns} $groups {
        foreach pattern $patterns {
          set member [expr {$member || [string match $pattern $port]}]
        }
      }
      if {!$member} {
        lappend misses "$key $port: in no group"
      }
    }

    dict for {group patterns} $groups {
      dict set largest_at $mode $corner_tag($corner) $group {0.0 ""}
      foreach {check setting} $checks {
        if {[dict exists $group_checks $group] && $check ni [dict get $group_checks $group]} {
          continue
        }
        lassign $setting direction side label
        set worst_model ""
        set worst_flat ""
        set largest 0.0
        set largest_port ""
        set optimism 0.0
        set optimism_port ""
        dict for {port model_entry} $model {
          set member 0
          foreach pattern $patterns {
            set member [expr {$member || [string match $pattern $port]}]
          }
          if {!$member || [lindex $model_entry 0] ne $direction} {
            continue
          }
          set model_slack [lindex $model_entry $side+1]
          set flat_slack [lindex [dict get $flat $port] $side+1]
          if {$model_slack eq "INF" || $flat_slack eq "INF"} {
            if {$model_slack ne $flat_slack} {
              lappend misses "$key $port $label: $model_slack in the model, $flat_slack flat"
            }
            continue
          }
          if {$worst_model eq "" || $model_slack < $worst_model} {
            set worst_model $model_slack
          }
          if {$worst_flat eq "" || $flat_slack < $worst_flat} {
            set worst_flat $flat_slack
          }
          if {abs($model_slack - $flat_slack) > abs($largest)} {
            set largest [expr {$model_slack - $flat_slack}]
            set largest_port $port
          }
          if {$model_slack - $flat_slack > $optimism} {
            set optimism [expr {$model_slack - $flat_slack}]
            set optimism_port $port
          }
        }
        if {$worst_model eq ""} {
          lappend misses "$key $group $label: no timed port"
          continue
        }
        set bound [dict get $bounds $direction]
        set difference [expr {$worst_model - $worst_flat}]
        if {abs($difference) > $bound || abs($largest) > $bound} {
          lappend misses [format "%s %s %s: model %.1f ps, flat %.1f ps, port %s off by %.1f ps, bound %.0f ps" \
            $key $group $label $worst_model $worst_flat $largest_port $largest $bound]
        }
        if {$check eq "input_hold" && ($difference > $hold_optimism || $optimism > $hold_optimism)} {
          lappend misses [format "%s %s input hold optimism: model %.1f ps, flat %.1f ps, port %s %.1f ps optimistic, bound %.0f ps" \
            $key $group $worst_model $worst_flat $optimism_port $optimism $hold_optimism]
        }
        dict set results $mode $corner_tag($corner) $group $check [list $worst_model $worst_flat $difference]
        if {abs($largest) >= abs([lindex [dict get $largest_at $mode $corner_tag($corner) $group] 0])} {
          dict set largest_at $mode $corner_tag($corner) $group [list $largest $largest_port]
        }
      }
    }

    # clock latencies, earliest and latest of each edge
    set bound [dict get $bounds latency]
    foreach clock $clock_pins {
      if {![dict exists $model_record latency $clock]} {
        continue
      }
      set cells [list $mode $corner_tag($corner) $clock]
      foreach edge {rise fall} {
        foreach side {0 1} label {earliest latest} {
          set model_latency [lindex [dict get $model_record latency $clock $edge] $side]
          set flat_latency [lindex [dict get $flat_record latency $clock $edge] $side]
          set difference [expr {$model_latency - $flat_latency}]
          if {abs($difference) > $bound} {
            lappend misses [format "%s %s %s %s: model %.1f ps, flat %.1f ps, off by %.1f ps, bound %.0f ps" \
              $key $clock $label $edge $model_latency $flat_latency $difference $bound]
          }
          lappend cells [format "%.1f / %.1f (%+.1f)" $model_latency $flat_latency $difference]
        }
      }
      lappend clock_results $cells
    }

    # test controls, untimed on both sides and with the same load
    foreach port $test_ports {
      set model_entry [dict get $model $port]
      set flat_entry [dict get $flat $port]
      if {[lrange $model_entry 1 2] ne {INF INF} || [lrange $flat_entry 1 2] ne {INF INF}} {
        lappend misses "$key $port: timed (model [lrange $model_entry 1 2], flat [lrange $flat_entry 1 2]),\
          where the constraints hold it by case analysis"
      }
      if {![dict exists $model_record load $port] || ![dict exists $flat_record load $port]} {
        lappend misses "$key $port: no load"
        continue
      }
      set cells [list $mode $corner_tag($corner) $port]
      foreach side {0 1} label {smallest largest} {
        set model_load [lindex [dict get $model_record load $port] $side]
        set flat_load [lindex [dict get $flat_record load $port] $side]
        set difference [expr {$model_load - $flat_load}]
        if {abs($difference) > $load_bound} {
          lappend misses [format "%s %s %s load: model %.3f fF, flat %.3f fF, bound %.2f fF" \
            $key $port $label $model_load $flat_load $load_bound]
        }
        lappend cells [format "%.2f / %.2f (%+.2f)" $model_load $flat_load $difference]
      }
      lappend cells "untimed in both"
      lappend load_results $cells
    }
  }
}

# far-end targets
# The hand-off constraints place each far-end clock at the mean of all registers of its clock. The port
# registers' mean of the clock report is printed beside it, because the chip must allow for the difference.
set report_file [setting CLOCK_REPORT $build_dir/clock_report.log]
set file [open $report_file]
set report [dict create]
foreach {line clock corner sinks latest ports port_mean} [regexp -all -inline -line \
  {^(\w+)\s+(ss|ff)\s+(\d+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+(\d+)\s+([0-9.]+)\s+[0-9.]+$} [read $file]] {
  dict set report $clock $corner [list $sinks $latest $ports $port_mean]
}
close $file
set target_results {}
foreach corner $corners {
  set sdc_file $build_dir/views/${design}_${view_grade}_func_$corner.sdc
  set file [open $sdc_file]
  set sdc [read $file]
  close $file
  set means [dict create]
  set sources [dict create]
  foreach {line clock mean} [regexp -all -inline -line {^# (\w+) mean register arrival ([0-9.]+) ps} $sdc] {
    dict set means $clock $mean
  }
  foreach {line side latency variable clock} [regexp -all -inline -line \
    {^set_clock_latency -source -(early|late) \[expr \{([0-9.]+) \+ \$(\w+)_pin_latency\}\] \[get_clocks (\w+)_far\]$} $sdc] {
    if {$variable eq $clock} {
      dict set sources $clock $side $latency
    }
  }
  foreach clock {clk_core clk_media pclk} {
    if {![dict exists $means $clock] || ![dict exists $sources $clock early] || ![dict exists $sources $clock late]} {
      error "compare: no mean register arrival or far-end source latency of $clock in $sdc_file"
    }
    if {![dict exists $report $clock $corner]} {
      error "compare: no line of $clock at $corner in $report_file"
    }
    lassign [dict get $report $clock $corner] sinks latest ports port_mean
    set mean [dict get $means $clock]
    lappend target_results [list $clock $corner_tag($corner) $sinks $latest [format "%.1f" $mean] \
      [format "%.3f / %.3f" [dict get $sources $clock early] [dict get $sources $clock late]] $ports $port_mean \
      [format "%+.1f" [expr {$port_mean - $mean}]]]
  }
}

# tables
# Each check gives the worst slack of the group in the model and flat, and their difference, which at an
# output is that of the clock to output. Clock latencies are taken with the derates off.
set headings [concat {mode corner ports} [lmap {check setting} $checks {lindex $setting 2}] {"largest at one port"}]
set lines {}
dict for {mode by_corner} $results {
  dict for {corner by_group} $by_corner {
    dict for {group by_check} $by_group {
      set cells [list $mode $corner $group]
      foreach {check setting} $checks {
        if {[dict exists $by_check $check]} {
          lappend cells [format "%.1f / %.1f (%+.1f)" {*}[dict get $by_check $check]]
        } else {
          lappend cells "-"
        }
      }
      lassign [dict get $largest_at $mode $corner $group] largest port
      lappend cells [format "%+.1f (%s)" $largest $port]
      lappend lines $cells
    }
  }
}
set clock_headings {mode corner clock "earliest, rise" "latest, rise" "earliest, fall" "latest, fall"}
set load_headings {mode corner pin "smallest load (fF)" "largest load (fF)" timing}
set target_headings {clock corner sinks latest "mean of all registers" "far-end source latency, early / late"
  "port registers" "port registers' mean" "port registers' mean less the mean of all"}

proc rst_table {headings rows groups} {
  puts ".. list-table::"
  puts "   :header-rows: 1"
  puts ""
  foreach cells [linsert $rows 0 $headings] {
    set first 1
    foreach cell $cells {
      if {$cells eq $headings} {
      } elseif {[dict exists $groups $cell]} {
        set cell [join [lmap pattern [dict get $groups $cell] {string cat ``$pattern``}] ", "]
      } elseif {[regexp {^[a-z_]+$} $cell]} {
        set cell "``$cell``"
      } elseif {$cell eq "-"} {
        set cell "\\-"
      }
      puts [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts ""
}

if {$format eq "rst"} {
  set channel stderr
  rst_table $headings $lines $groups
  rst_table $clock_headings $clock_results {}
  rst_table $load_headings $load_results {}
  rst_table $target_headings $target_results {}
} else {
  set channel stdout
  set layout "%-6s %-6s %-9s %-24s %-24s %-24s %-24s %s"
  puts [format $layout {*}$headings]
  foreach cells $lines {
    puts [format $layout {*}$cells]
  }
  puts ""
  set layout "%-6s %-6s %-9s %-24s %-24s %-24s %s"
  puts [format $layout {*}$clock_headings]
  foreach cells $clock_results {
    puts [format $layout {*}$cells]
  }
  puts ""
  set layout "%-6s %-6s %-9s %-24s %-24s %s"
  puts [format $layout {*}$load_headings]
  foreach cells $load_results {
    puts [format $layout {*}$cells]
  }
  puts ""
  set layout "%-10s %-6s %-6s %-7s %-13s %-21s %-6s %-13s %s"
  puts [format $layout clock corner sinks latest "mean of all" "far-end source" ports "port mean" "port less all"]
  foreach cells $target_results {
    puts [format $layout {*}$cells]
  }
}

set scenes [expr {[llength $modes] * [llength $corners]}]
foreach miss $misses {
  puts $channel "MISS $miss"
}
puts $channel [format "compare: grade %s (clk_core %d ps), %d groups, %d clocks and %d test controls in %d scenes,\
  model / flat (difference) in ps, bounds %.0f ps at inputs, %.0f ps at outputs and clock latencies,\
  %.0f ps of input hold optimism, %d misses" $view_grade $core_period [llength $lines] \
  [expr {[llength $clock_results] / $scenes}] [expr {[llength $load_results] / $scenes}] $scenes \
  [dict get $bounds input] [dict get $bounds output] $hold_optimism [llength $misses]]
if {[llength $misses] > 0} {
  exit 1
}
