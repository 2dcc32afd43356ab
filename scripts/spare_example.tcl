# The worked change of the specification's section Spare cells, measured on a database: a new register that
# holds the conflict decision's forward outcome for one more cycle, with its load enable, its reset and a few
# gates in the cone in front of the decision register. For each spare that the change takes, the script names
# the nearest free spare of that kind and gives the Manhattan distance of each new wire, pin centre to pin centre
# at the cells' centres. It fails when the decision register or a spare kind is missing.
source flow/settings.tcl
set load_db [setting SPARE_DB $build_dir/6_final.odb]
read_db $load_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the decision register whose outcome the new register holds, and the register that it feeds back into
set anchor_pattern [setting SPARE_EXAMPLE_ANCHOR {u_conflict.decision_forward*}]
set anchor ""
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(.+)_([A-Za-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    if {[string match *TIE* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend spares $kind [list $name [center $inst]]
  } elseif {$anchor eq "" && [string match $anchor_pattern $name]} {
    set anchor $inst
  }
}
if {$anchor eq ""} {
  error "spare example: no register matches $anchor_pattern in $load_db"
}
set anchor_at [center $anchor]

# the change: each role takes one spare of a kind, and each new wire joins two roles
set roles {
  register   SDFHx1
  enable     AO22x2
  reset      NOR2x1
  invert_a   INVx1
  invert_b   INVx1
  term       AND2x2
}
set wires {
  {decision enable   "outcome into the load enable's data input"}
  {enable   register "load enable into the new register's D"}
  {reset    enable   "reset term into the load enable"}
  {register invert_a "new register's QN into an inverter"}
  {invert_a term     "held outcome into the new term"}
  {invert_b term     "inverted forward grant into the new term"}
  {term     decision "new term into the decision register's cone"}
}

set taken {}
set at [dict create decision $anchor_at]
puts "worked change on $load_db, at [$anchor getName] ([format %.1f [lindex $anchor_at 0]], [format %.1f [lindex $anchor_at 1]]) um"
puts ""
puts [format "%-10s %-8s %-32s %10s" role kind "nearest free spare" "from anchor um"]
foreach {role kind} $roles {
  if {![dict exists $spares $kind]} {
    error "spare example: no spare $kind in $load_db"
  }
  set best ""
  set best_distance 1e9
  foreach spare [dict get $spares $kind] {
    lassign $spare name spot
    if {[lsearch -exact $taken $name] >= 0} {
      continue
    }
    set d [distance $anchor_at $spot]
    if {$d < $best_distance} {
      set best_distance $d
      set best $spare
    }
  }
  if {$best eq ""} {
    error "spare example: no free spare $kind left"
  }
  lappend taken [lindex $best 0]
  dict set at $role [lindex $best 1]
  puts [format "%-10s %-8s %-32s %10.1f" $role $kind [lindex $best 0] $best_distance]
}

puts ""
puts [format "%-10s %-10s %8s  %s" from to "um" wire]
set total 0.0
set longest 0.0
foreach wire $wires {
  lassign $wire from to note
  set d [distance [dict get $at $from] [dict get $at $to]]
  set total [expr {$total + $d}]
  if {$d > $longest} {
    set longest $d
  }
  puts [format "%-10s %-10s %8.1f  %s" $from $to $d $note]
}
puts [format "spare example: %d spares, %d new wires, %.1f um in all, the longest %.1f um (Manhattan, cell centres)" \
  [expr {[llength $roles] / 2}] [llength $wires] $total $longest]
