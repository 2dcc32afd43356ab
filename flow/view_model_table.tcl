source flow/settings.tcl
set views [setting VIEW_DIR $build_dir/views]
set grades [setting VIEW_GRADES {1100 1000}]
set clocks {clk_core clk_media pclk}

# minimum period and the clock tree arcs at a sharp clock edge, by clock pin
# The tree arcs are read at the first index of their table, which must be a slew of 0.
proc model_figures {file_name clocks} {
  set file [open $file_name]
  set figures [dict create]
  set templates [dict create]
  set template ""
  set pin ""
  set type ""
  set table ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*index_1\("([^",]+)} $line -> first]} {
      dict set templates $template $first
      set template ""
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table table_template]} {
    } elseif {$table ne "" && [regexp {^\s*values\("([^",]+)} $line -> value]} {
      if {$pin in $clocks && $type in {minimum_period min_clock_tree_path max_clock_tree_path}} {
        if {$type ne "minimum_period" && [dict get $templates $table_template] != 0} {
          error "models: $pin $type in $file_name starts at a slew of [dict get $templates $table_template]"
        }
        dict lappend figures $pin $type $value
      }
      set table ""
    }
  }
  close $file
  foreach pin $clocks {
    foreach type {minimum_period min_clock_tree_path max_clock_tree_path} {
      if {![dict exists $figures $pin] || ![dict exists [dict get $figures $pin] $type]} {
        error "models: no $type at $pin in $file_name"
      }
    }
  }
  return $figures
}

proc figure {figures pin type} {
  set values {}
  foreach {name value} [dict get $figures $pin] {
    if {$name eq $type} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  return [expr {$type eq "min_clock_tree_path" ? [lindex $values 0] : [lindex $values end]}]
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
set headings {grade clock "minimum period, ``func`` at SS / FF (ps)" "minimum period, ``shift`` at SS / FF (ps)"
  "clock tree at SS (ps)" "clock tree at FF (ps)"}
set rows {}
foreach grade $grades {
  set models [dict create]
  foreach mode {func shift} {
    foreach corner $corners {
      dict set models $mode $corner [model_figures $views/${design}_${grade}_${mode}_$corner.lib $clocks]
    }
  }
  foreach clock $clocks {
    set cells [list $grade "``$clock``"]
    foreach mode {func shift} {
      lappend cells [join [lmap corner $corners {
        format "%.1f" [figure [dict get $models $mode $corner] $clock minimum_period]
      }] " / "]
    }
    foreach corner $corners {
      set figures [dict get $models func $corner]
      lappend cells [format "%.1f to %.1f" [figure $figures $clock min_clock_tree_path] \
        [figure $figures $clock max_clock_tree_path]]
    }
    lappend rows $cells
  }
}
foreach cells [linsert $rows 0 $headings] {
  puts "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts "     - $cell"
  }
}
puts ""
