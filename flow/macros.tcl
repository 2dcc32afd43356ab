set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc macros_of {master} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

# staging columns
# Names sort by bank, then half. The two halves of a bank face each other across a channel, banks 0 and 1
# around the west channel and banks 2 and 3 around the east one.
set rams [macros_of fakeram_256x128]
if {[llength $rams] != 8} {
  error "expected 8 fakeram_256x128, found [llength $rams]"
}
set index 0
foreach inst $rams {
  set bank [expr {$index / 2}]
  set half [expr {$index % 2}]
  set x [expr {$core_x + $west_band + ($bank / 2) * ($pair_width + $pair_gap) + $half * ($ram_width + $channel_width)}]
  set y [expr {$core_y + ($bank % 2) * ($ram_height + $ram_row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$half ? "R0" : "MY"}] -exact
  $inst setPlacementStatus FIRM
  incr index
}

# blocked gap between the pairs
set gap_x [expr {$core_x + $west_band + $pair_width}]
create_blockage -region [list $gap_x $core_y [expr {$gap_x + $pair_gap}] [expr {$core_y + $staging_height}]]

# The column of register files is centred on the staging height, its origin kept on the M4 pitch so that its
# pins meet the tracks. It then moves up by that pitch until neither end lies under an M6 strap, which the
# macro grid would clip too short for a via.
set regfiles [macros_of fakeregfile_64x64]
if {[llength $regfiles] != 4} {
  error "expected 4 fakeregfile_64x64, found [llength $regfiles]"
}
set regfile_x [expr {[$core xMax] / double($dbu) - $regfile_width}]
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set regfile_y [expr {$core_y + floor(($staging_height - 4 * $regfile_height) / 2 / $m4_pitch) * $m4_pitch}]
set strap_step [expr {$m6_pitch / 2}]
proc under_strap {y} {
  global core_y m6_offset m6_width strap_step
  set place [expr {fmod($y - $core_y - $m6_offset + 0.1, $strap_step)}]
  return [expr {$place < $m6_width + 0.2}]
}
while {[under_strap $regfile_y] || [under_strap [expr {$regfile_y + 4 * $regfile_height}]]} {
  set regfile_y [expr {$regfile_y + $m4_pitch}]
}
set index 0
foreach inst $regfiles {
  place_macro -macro_name [$inst getName] -location [list $regfile_x [expr {$regfile_y + $index * ceil(($regfile_height + 0.072) / $m4_pitch - 1e-6) * $m4_pitch}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
