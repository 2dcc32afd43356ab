source flow/settings.tcl
set eco_dir [setting ECO_DIR build/wgu_1_2]
set load_db [setting ECO_DB $eco_dir/6_final.odb]
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# used spares and where they stand
puts [format "%-32s %-14s %-22s %s" spare role master "location um"]
set file [open $eco_dir/spares_used.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco report: no instance $name"
  }
  lassign [$inst getLocation] x y
  puts [format "%-32s %-14s %-22s (%s, %s)" $name $role [[$inst getMaster] getName] [um $x] [um $y]]
}
close $file

# routed length of each changed net by layer
# A wire segment's length is taken along its centre line, from the shapes of its wire.
puts ""
set totals [dict create]
set file [open $eco_dir/reports/eco_nets.txt]
set nets [lmap line [split [read $file] "\n"] {expr {[llength $line] ? [lindex $line 0] : [continue]}}]
close $file
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set highest 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco report: no net $name"
  }
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco report: net $name has no wire"
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      dict incr lengths [[$shape getTechVia] getName] 1
      continue
    }
    set layer [$shape getTechLayer]
    set highest [expr {max($highest, [$layer getRoutingLevel])}]
    set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    dict set lengths [$layer getName] [expr {[dict exists $lengths [$layer getName]] ? [dict get $lengths [$layer getName]] + $length : $length}]
  }
  set text {}
  foreach {layer value} [lsort -stride 2 $lengths] {
    if {[string match V* $layer] || [string match VIA* $layer]} {
      lappend text "$layer $value"
      dict incr totals $layer $value
    } else {
      lappend text "$layer [um $value]"
      dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $value : $value}]
    }
  }
  puts [format "%-28s %3d pins  %s" $name [$net getITermCount] [join $text ", "]]
}
puts ""
foreach {layer value} [lsort -stride 2 $totals] {
  if {[string match V* $layer] || [string match VIA* $layer]} {
    puts "total $layer $value vias"
  } else {
    puts "total $layer [um $value] um"
  }
}
puts "eco report: [llength $nets] nets, highest routing layer M$highest"

# setup at SS and hold at FF at the registers that the change feeds, on the layout's own extraction
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/reports/eco_report.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/reports/eco_report.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts ""
puts [format "%-44s %12s %12s" "endpoint" "setup SS ps" "hold FF ps"]
set ends {}
foreach name [lsort [lmap line [split [exec cat $eco_dir/spares_used.txt] "\n"] {expr {[llength $line] ? [lindex $line 0] : [continue]}}]] {
  if {[string match *SDFH* $name]} {
    lappend ends $name/D $name/SI
  }
}
foreach pattern {u_conflict.decision_forward* u_conflict.decision_media* u_conflict.event_forwarded* u_apb_regs.events?4?$*
                 u_apb_regs.apb_rdata?1?$* u_conflict.forward_pending?0?$*} {
  foreach inst [get_cells $pattern] {
    lappend ends [get_full_name $inst]/D
  }
}
foreach end $ends {
  set pin [get_pins $end]
  puts [format "%-44s %12.1f %12.1f" $end [get_property $pin slack_max] [get_property $pin slack_min]]
}

