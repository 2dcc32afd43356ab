source flow/settings.tcl
set load_db [setting SPARE_DB $build_dir/6_final.odb]
read_db $load_db
source flow/scan.tcl
source scripts/spares_used.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# spares by cluster and kind
set kinds {}
foreach {master count} $spare_mix {
  lappend kinds [lindex [split $master _] 0]
}
set cells [dict create]
set cells_used [dict create]
set positions [dict create]
set registers {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(.+)_([A-Za-z0-9]+)_[0-9]+$} $name -> cluster kind] && [dict exists $spares_used $name]} {
    dict lappend cells_used $cluster $kind
    if {[is_flop $inst]} {
      lappend registers [list $name {*}[center $inst]]
    }
  } elseif {[regexp {^spare_(.+)_([A-Za-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    dict lappend cells $cluster $kind
    dict lappend positions $kind [center $inst]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_count
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      lappend faults "$name is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : {, not dont_touch}}]"
    }
  } elseif {[is_flop $inst]} {
    lappend registers [list $name {*}[center $inst]]
  }
}
if {![info exists faults]} {
  set faults {}
}
puts "spare cells of $load_db"
puts ""
puts [format "%-20s %s" cluster [join $kinds " "]]
foreach cluster [lsort -dictionary [dict keys $cells]] {
  set row {}
  foreach kind $kinds {
    lappend row [llength [lsearch -all -exact [dict get $cells $cluster] $kind]]
  }
  puts [format "%-20s %s" $cluster [join $row " "]]
}
puts [format "%d spare and tie cells in %d clusters, %.2f um2" $spare_count [dict size $cells] $spare_area]

# planned clusters
foreach unit $spare_control_units {
  set name [string map {u_ ""} $unit]
  if {[llength [lsearch -all -glob [dict keys $cells] ${name}_*]] == 0} {
    lappend faults "no cluster in $unit"
  }
}
foreach cluster [dict keys $cells] {
  foreach {master count} $spare_mix {
    set kind [lindex [split $master _] 0]
    set found [llength [lsearch -all -exact [dict get $cells $cluster] $kind]]
    if {[dict exists $cells_used $cluster]} {
      set count [expr {$count - [llength [lsearch -all -exact [dict get $cells_used $cluster] $kind]]}]
    }
    if {$found != $count} {
      lappend faults "cluster $cluster holds $found $kind, not $count"
    }
  }
}

foreach fault [spare_wiring_faults $block] {
  lappend faults "spare $fault"
}

# distance from each register to the nearest spare of each kind
puts ""
puts [format "%-10s %10s %10s %10s  %s" kind "max um" "p95 um" "over" "furthest register"]
foreach kind $kinds {
  if {![dict exists $positions $kind]} {
    lappend faults "no spare $kind"
    continue
  }
  set spots [dict get $positions $kind]
  set distances {}
  set worst {0.0 ""}
  set over 0
  foreach register $registers {
    lassign $register name x y
    set nearest 1e9
    foreach spot $spots {
      set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $name]
    }
    if {$nearest > $spare_reach} {
      incr over
    }
  }
  set sorted [lsort -real $distances]
  set p95 [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  puts [format "%-10s %10.1f %10.1f %10d  %s" $kind [lindex $worst 0] $p95 $over [lindex $worst 1]]
  if {$over > 0} {
    lappend faults "$over registers lie over $spare_reach um from a spare $kind, such as [lindex $worst 1]"
  }
}
puts [format "%d registers, reach %.0f um" [llength $registers] $spare_reach]

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "spare check: $fault"
  }
  error "spare check: [llength $faults] faults"
}
puts "spare check: every planned cluster is present and every register is within $spare_reach um of each kind"
