source flow/settings.tcl
source flow/view_common.tcl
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
set library_name ${design}_${view_grade}_${view_mode}_$view_corner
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

# inputs bounded with the clock latency ignored
# The reset pins are bounded this way to the first stages of their synchronizers. The model takes the
# latency of the capturing clock off every setup arc, as it must for a clocked input, and a chip that
# ignores latency on the same bound would read that latency as slack. These arcs are written again below
# from the paths timed here.
proc latency_ignored {end} {
  return [expr {[$end is_path_delay] && [get_property $end startpoint_clock] eq ""
    && [get_property $end endpoint_clock] ne ""
    && abs([$end data_required_time] + [$end margin] - [$end target_clk_time]) < 1e-15}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set bounded_ports {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1] {
  if {[latency_ignored $end]} {
    lappend bounded_ports [get_full_name [get_property $end startpoint]]
  }
}

# worst data arrival with setup time for each clock and input edge, in ps
set bounds [dict create]
foreach port [lsort -unique $bounded_ports] {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      if {![latency_ignored $end]} {
        continue
      }
      set clock [get_name [get_property $end endpoint_clock]]
      set setup [expr {([$end data_arrival_time] + [$end margin]) * 1e12}]
      if {![dict exists $bounds $port $clock $edge] || $setup > [lindex [dict get $bounds $port $clock $edge] 0]} {
        set latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
        dict set bounds $port $clock $edge [list $setup $latency [get_full_name [get_property $end endpoint]]]
      }
    }
  }
}

write_timing_model -scene $view_corner -library_name $library_name $lib_file

# bounded arcs written again
# Each table's first entry, at no slew on the clock pin or the input, is the case timed above and takes
# its figure. The rest of the first row keeps the model's change with the input's slew, and every other
# row repeats it, because the clock's slew at the pin acts only through the latency that the bound ignores.
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file

set written {}
set axes_template ""
set axes [dict create]
set pin ""
set rewritten [dict create]
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> axes_template]} {
  } elseif {$axes_template ne "" && [regexp {^\s*(variable_1|index_1|index_2)\s*[:(]\s*"?([^",;]+)} $line -> key value]} {
    dict set axes $axes_template $key $value
  } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set axes_template ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    if {[dict exists $bounds $pin] && $type ne "setup_rising"} {
      error "liberty: $pin has a $type arc to $related, which the bound does not explain"
    }
  } elseif {[dict exists $bounds $pin] && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge table_template]} {
    if {![dict exists $bounds $pin $related $edge]} {
      error "liberty: $pin has a setup arc to $related that no bounded path gives"
    }
    if {[dict get $axes $table_template variable_1] ne "related_pin_transition"
        || [dict get $axes $table_template index_1] != 0 || [dict get $axes $table_template index_2] != 0} {
      error "liberty: template $table_template does not start at no slew on the clock and the pin"
    }
    set values {}
    lappend written $line
    continue
  }

  if {[info exists values]} {
    append values $line
    if {![string match {*);*} $line]} {
      continue
    }
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string trim $row \"] ,}]
    set first [lindex $rows 0]
    lassign [dict get $bounds $pin $related $edge] setup latency endpoint
    set shift [expr {$setup - [lindex $first 0]}]
    set row [join [lmap value $first {format %.2f [expr {$value + $shift}]}] ,]
    set count [llength $rows]
    for {set index 0} {$index < $count} {incr index} {
      set head [expr {$index == 0 ? " values(\"" : " \""}]
      set tail [expr {$index == $count - 1 ? "\");" : "\",\\"}]
      lappend written "$head$row$tail"
    }
    dict set rewritten $pin $related $edge [list [lindex $first 0] $setup $latency $endpoint]
    unset values
    continue
  }
  lappend written $line
}

dict for {port by_clock} $bounds {
  dict for {clock by_edge} $by_clock {
    foreach edge [dict keys $by_edge] {
      if {![dict exists $rewritten $port $clock $edge]} {
        error "liberty: the model has no $edge setup arc of $port to $clock"
      }
      lassign [dict get $rewritten $port $clock $edge] model setup latency endpoint
      puts [format "liberty: %s %s to %s, setup arc %.2f ps, %.2f ps with the latency ignored (%s, latency %.2f ps)" \
        $port $edge $clock $model $setup $endpoint $latency]
    }
  }
}
set file [open $lib_file w]
puts -nonewline $file [join $written "\n"]
close $file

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
