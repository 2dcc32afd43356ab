source flow/settings.tcl
set view_mode [setting VIEW_MODE func]
set view_corner [setting VIEW_CORNER ss]

# Only the view's own corner is loaded. With both, the fast model takes the slow clock-to-output and hides
# hold misses at the chip.
set corners [list $view_corner]
set load_db [setting VIEW_INPUT $build_dir/6_final.odb]
set sdc_file [setting VIEW_SDC $build_dir/views_model_$view_mode.sdc]
source flow/setup.tcl
set block [ord::get_db_block]
set spef_file $build_dir/views/${design}_$view_corner.spef
set library_name ${design}_${view_mode}_$view_corner
set lib_file $build_dir/views/$library_name.lib

# timing on the routed tree
read_spef -corner $view_corner $spef_file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The loads of the constraints are timed only once the parasitics are read again after them.
read_spef -corner $view_corner $spef_file
report_checks -scenes $view_corner -path_delay max -group_path_count 1 -digits 1 -format end
report_checks -scenes $view_corner -path_delay min -group_path_count 1 -digits 1 -format end

write_timing_model -scene $view_corner -library_name $library_name $lib_file

# read back
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
set library ""
set conditions {}
set templates [dict create]
set pins [dict create]
set pin ""
set depth 0
foreach line $lines {
  if {[regexp {^\s*library\s*\((\S+)\)} $line -> library]} {
  } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
    dict set conditions $key $value
  } elseif {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {[info exists template] && [regexp {^\s*(index_[12])\("([^"]+)"\)} $line -> index steps]} {
    dict set templates $template $index [split $steps ,]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    unset -nocomplain template
    set depth 1
    dict set pins $pin {direction "" capacitance 0.0 clock 0 arcs {}}
    continue
  }
  if {$pin eq ""} {
    continue
  }
  if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $depth == 1} {
    dict set pins $pin direction $direction
  } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> capacitance] && $depth == 1} {
    dict set pins $pin capacitance $capacitance
  } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
    dict set pins $pin clock 1
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set arc {related "" type "" early 0}
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    dict set arc type $type
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    dict set arc early 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint)\((\S+)\)} $line -> table table_template]
            && ($table ne "rise_constraint" || [dict get $arc type] eq "minimum_period")} {
    set values ""
  } elseif {[info exists values] && [regexp {values\((.*)$} $line -> text]} {
    append values $text
  } elseif {[info exists values] && [string match {*"*} $line]} {
    append values $line
  }
  if {[info exists values] && [string match {*);*} $line]} {
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row \"] ,}]
    dict set arc $table [list $table_template $rows]
    unset values
  }
  set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {^\s*\}\s*$} $line] && $depth == 1 && [info exists arc] && [dict get $arc type] ne ""} {
    dict with pins $pin {lappend arcs $arc}
    unset arc
  }
  if {$depth == 0} {
    set pin ""
  }
}

# table value at one input slew and, for a table of two axes, one load, linear between the entries
proc interpolate {steps values point} {
  set i 0
  while {$i < [llength $steps] - 2 && [lindex $steps $i+1] < $point} {
    incr i
  }
  set low [lindex $steps $i]
  set fraction [expr {($point - $low) / ([lindex $steps $i+1] - $low)}]
  return [expr {[lindex $values $i] + ([lindex $values $i+1] - [lindex $values $i]) * $fraction}]
}

proc table_value {templates table slew load} {
  lassign $table template rows
  set slews [dict get $templates $template index_1]
  if {![dict exists $templates $template index_2]} {
    return [interpolate $slews [lindex $rows 0] $slew]
  }
  set loads [dict get $templates $template index_2]
  set column [lmap row $rows {interpolate $loads $row $load}]
  return [interpolate $slews $column $slew]
}

# checks
set faults {}
set scenes [lmap scene [sta::scenes] {$scene name}]
if {$scenes ne [list $view_corner]} {
  lappend faults "the session holds the corners $scenes"
}
set voltages {ss 0.63 ff 0.77}
set temperatures {ss 100.0 ff 0.0}
if {$library ne $library_name} {
  lappend faults "library $library"
}
if {![dict exists $conditions voltage] || abs([dict get $conditions voltage] - [dict get $voltages $view_corner]) > 0.001
    || ![dict exists $conditions temperature]
    || abs([dict get $conditions temperature] - [dict get $temperatures $view_corner]) > 0.1} {
  lappend faults "conditions $conditions, not those of $view_corner"
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin"
  } elseif {[dict get $pins $name direction] ne $direction} {
    lappend faults "pin $name is [dict get $pins $name direction], the port $direction"
  }
}
if {[dict size $pins] != $ports} {
  lappend faults "[dict size $pins] pins for $ports ports"
}

set periods [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $pins $name] || ![dict get $pins $name clock]} {
      lappend faults "clock $clock_name: $name is no clock pin"
      continue
    }
    set tree [lsearch -all -inline -index 3 [dict get $pins $name arcs] max_clock_tree_path]
    if {[llength $tree] == 0} {
      lappend faults "clock $clock_name has no clock tree delay"
    }
    foreach arc [lsearch -all -inline -index 3 [dict get $pins $name arcs] minimum_period] {
      dict set periods $clock_name [lindex [dict get $arc rise_constraint] 1 0 0]
    }
  }
}

# clock to output, and the clock tree, at one clock slew and the load of the constraints beside the pin's own
set model_clock_slew 20.0
set model_load 4.0
set untimed {}
set outputs [dict create]
set clock_trees [dict create]
dict for {name pin} $pins {
  set arcs [dict get $pin arcs]
  if {[dict get $pin direction] eq "output" && [llength $arcs] == 0} {
    lappend untimed $name
  }
  foreach arc $arcs {
    set type [dict get $arc type]
    if {$type eq "rising_edge"} {
      set side [expr {[dict get $arc early] ? "early" : "late"}]
      set clock [dict get $arc related]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
    } else {
      continue
    }
    set delays {}
    foreach table {cell_rise cell_fall} {
      if {[dict exists $arc $table]} {
        lappend delays [table_value $templates [dict get $arc $table] $model_clock_slew \
          [expr {[dict get $pin capacitance] + $model_load}]]
      }
    }
    if {[llength $delays] == 0} {
      lappend faults "pin $name: a $type arc without delay tables"
      continue
    }
    set delay [expr {$side eq "late" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
    if {$type eq "rising_edge"} {
      set interface [lindex [split $name _] 0]
      dict lappend outputs [list $interface $clock $side] [list $delay $name]
    } else {
      dict set clock_trees $name $side $delay
    }
  }
}

# An output without an arc must be tied off (a reserved status code).
set constant {}
foreach name $untimed {
  set tied 0
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    lappend constant $name
  } else {
    lappend faults "output $name has no arc"
  }
}

puts [format "liberty: %s, nominal %s, %d pins for %d ports, tied outputs without arcs: %s" $library $conditions \
  [dict size $pins] $ports [join $constant " "]]
dict for {name sides} $clock_trees {
  puts [format "liberty: %s clock tree %.1f to %.1f ps" $name [dict get $sides early] [dict get $sides late]]
}
dict for {name period} $periods {
  puts [format "liberty: %s minimum period %.1f ps" $name $period]
}
foreach key [lsort [dict keys $outputs]] {
  lassign $key interface clock side
  set ranked [lsort -real -index 0 [dict get $outputs $key]]
  lassign [lindex $ranked 0] least least_pin
  lassign [lindex $ranked end] most most_pin
  puts [format "liberty: %s outputs on %s, %s clock to output %.1f ps (%s) to %.1f ps (%s) over %d pins" $interface \
    $clock $side $least $least_pin $most $most_pin [llength $ranked]]
}
if {[llength $faults] > 0} {
  error "liberty: [join $faults {; }]"
}
