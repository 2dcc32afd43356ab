set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# placed registers
set registers {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
  }
}

# majority clock port of a group of registers
proc majority_clock {members} {
  set votes [dict create]
  foreach member $members {
    set clock [clock_root [[[lindex $member 3] findITerm CLK] getNet]]
    if {$clock ne ""} {
      dict incr votes $clock
    }
  }
  set best ""
  dict for {clock count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

proc centroid {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# clusters in the control units
# Each unit is cut along its longer side into groups of about spare_unit_registers registers, and a cluster
# stands at the centre of each group.
set clusters {}
foreach unit $spare_control_units {
  set members [lmap register $registers {expr {[string match $unit.* [lindex $register 0]] ? $register : [continue]}}]
  if {[llength $members] == 0} {
    error "spares: no placed registers in $unit"
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set count [expr {max(1, round([llength $members] / double($spare_unit_registers)))}]
  set sorted [lsort -real -index $axis $members]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    set group [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    lappend clusters [list [string map {u_ ""} $unit]_$i {*}[centroid $group] [majority_clock $group]]
  }
}

# clusters over the rest of the rows
# The core is cut into tiles, and a tile gets a cluster of its own where one of its registers lies further
# than spare_cover from every cluster so far. Tiles with more registers go first.
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set tiles [dict create]
foreach register $registers {
  set key [list [expr {int(([lindex $register 1] - $x0) / $spare_tile)}] \
    [expr {int(([lindex $register 2] - $y0) / $spare_tile)}]]
  dict lappend tiles $key $register
}
set order [lsort -integer -decreasing -index 1 [lmap {key members} $tiles {list $key [llength $members]}]]
foreach item $order {
  set key [lindex $item 0]
  set members [dict get $tiles $key]
  set open 0
  foreach member $members {
    set near 0
    foreach cluster $clusters {
      if {abs([lindex $member 1] - [lindex $cluster 1]) + abs([lindex $member 2] - [lindex $cluster 2]) <= $spare_cover} {
        set near 1
        break
      }
    }
    if {!$near} {
      set open 1
      break
    }
  }
  if {$open} {
    lappend clusters [list tile[lindex $key 0]_[lindex $key 1] {*}[centroid $members] [majority_clock $members]]
  }
}

# cells of each cluster
# Every input is tied low and every output left open. A flop's clock pin goes on the port net of the clock
# that most registers of its group use, so that the tree builder takes it as a sink of that clock.
set tie_master [$db findMaster $spare_tie]
set created 0
set spares {}
foreach cluster $clusters {
  lassign $cluster name x y clock
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set inputs {}
  set flops {}
  foreach {master count} $spare_mix {
    set kind [lindex [split $master _] 0]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$i]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend spares $inst
      incr created
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend inputs $iterm
        }
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect [port_net $clock]
      }
    }
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_index]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block spare_${name}_tie_$tie_index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
    incr created
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "spares: [llength $clusters] clusters, $created cells"
