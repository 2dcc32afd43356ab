source flow/settings.tcl
set view_corner [setting VIEW_CORNER ss]
set corners [list $view_corner]
set load_db [setting VIEW_INPUT $build_dir/6_final.odb]
source flow/setup.tcl
set block [ord::get_db_block]
set spef_file $build_dir/views/${design}_$view_corner.spef
file mkdir [file dirname $spef_file]

# The kit's extraction rules hold a single model, so both corners are extracted with it.
set extraction_model {ss 0 ff 0}
define_process_corner -ext_model_index [dict get $extraction_model $view_corner] $view_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file

# read back
set file [open $spef_file]
set header ""
set names [dict create]
set extracted [dict create]
set empty {}
while {[gets $file line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
    dict set names $id [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> id capacitance]} {
    dict set extracted $id $capacitance
  } elseif {[regexp {^\*(DESIGN|C_UNIT|R_UNIT) (.*)$} $line -> key value]} {
    append header "$key $value, "
  }
}
close $file

# checks
set faults {}
if {![string match "*DESIGN \"$design\"*" $header]} {
  lappend faults "header $header"
}
set found [dict create]
set total 0.0
dict for {id capacitance} $extracted {
  if {![dict exists $names $id]} {
    lappend faults "net *$id has no name"
    continue
  }
  dict set found [dict get $names $id] 1
  set total [expr {$total + $capacitance}]
  if {$capacitance <= 0.0} {
    lappend empty [dict get $names $id]
  }
}

# every routed signal net
# A port that nothing reads (the two low APB address bits) has no wire but stands in the file with its pin.
set routed 0
set missing {}
set signal_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  dict set signal_nets $name $net
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
if {$routed == 0 || [dict size $found] == 0} {
  lappend faults "$routed routed nets, [dict size $found] in the file"
}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] routed nets missing, such as [lrange $missing 0 4]"
}
set unrouted {}
foreach name [dict keys $found] {
  if {![dict exists $signal_nets $name]} {
    lappend faults "net $name is not in the design"
    continue
  }
  set net [dict get $signal_nets $name]
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] > 0} {
      lappend faults "net $name has cell pins and no wire"
    }
    lappend unrouted $name
  }
}
if {[llength $empty] > 0} {
  lappend faults "[llength $empty] nets without capacitance, such as [lrange $empty 0 4]"
}

puts [format "spef: %s, %d nets in the file for %d routed nets and %d ports without wires (%s), %.1f pF in all" \
  $view_corner [dict size $found] $routed [llength $unrouted] [join $unrouted " "] $total]
if {[llength $faults] > 0} {
  error "spef: [join $faults {; }]"
}
