source flow/settings.tcl
set chip_dir $build_dir/views_chip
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
# interpolation.
set bounds {input 10.0 output 3.0}

# slacks by port: direction, setup, hold
proc read_slacks {file_name} {
  set slacks [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (input|output) (\S+) (\S+)$} $line -> port direction setup hold]} {
      error "compare: line not understood in $file_name: $line"
    }
    dict set slacks $port [list $direction $setup $hold]
  }
  close $file
  if {[dict size $slacks] == 0} {
    error "compare: no ports in $file_name"
  }
  return $slacks
}

set results [dict create]
set largest_at [dict create]
set misses {}
foreach mode $modes {
  foreach corner $corners {
    set key ${mode}_$corner
    set model_file $chip_dir/${key}_model.txt
    if {$replaced ne "" && [lindex $replaced 0] eq $key} {
      set model_file [lindex $replaced 1]
    }
    set model [read_slacks $model_file]
    set flat [read_slacks $chip_dir/${key}_flat.txt]
    if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
      lappend misses "$key: the model and the netlist have different ports"
      continue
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
        dict set results $mode $corner_tag($corner) $group $check [list $worst_model $worst_flat $difference]
        if {abs($largest) >= abs([lindex [dict get $largest_at $mode $corner_tag($corner) $group] 0])} {
          dict set largest_at $mode $corner_tag($corner) $group [list $largest $largest_port]
        }
      }
    }
  }
}

# table
# Each check gives the worst slack of the group in the model and flat, and their difference, which at an
# output is that of the clock to output.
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

if {$format eq "rst"} {
  set channel stderr
  puts ".. list-table::"
  puts "   :header-rows: 1"
  puts ""
  foreach cells [linsert $lines 0 $headings] {
    set first 1
    foreach cell $cells {
      if {[dict exists $groups $cell]} {
        set cell [join [lmap pattern [dict get $groups $cell] {string cat ``$pattern``}] ", "]
      } elseif {$cell in {func shift}} {
        set cell "``$cell``"
      } elseif {$cell eq "-"} {
        set cell "\\-"
      }
      puts [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
} else {
  set channel stdout
  set layout "%-6s %-6s %-9s %-24s %-24s %-24s %-24s %s"
  puts [format $layout {*}$headings]
  foreach cells $lines {
    puts [format $layout {*}$cells]
  }
}

foreach miss $misses {
  puts $channel "MISS $miss"
}
puts $channel [format "compare: %d groups in %d scenes, model / flat (difference) in ps, bounds %.0f ps at inputs and %.0f ps at outputs, %d misses" \
  [llength $lines] [expr {[llength $lines] / [dict size $groups]}] [dict get $bounds input] [dict get $bounds output] [llength $misses]]
if {[llength $misses] > 0} {
  exit 1
}
