source flow/settings.tcl
set vt_db [setting VT_DB $build_dir/6_final.odb]
set max_share 35.0

read_db $vt_db
set block [ord::get_db_block]

# Fill, taps and macros are left out, and every other cell counts once whatever its size.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "vt share: $name has no threshold flavour"
  }
  dict incr counts $flavour
  incr total
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts "vt share of $vt_db"
puts [format "%-6s %8s %7s" flavour cells share]
foreach flavour {L R SL} {
  puts [format "%-6s %8d %6.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-6s %8d" total $total]
if {$share > $max_share} {
  puts [format "vt share: SLVT %.1f%% of cells, over the limit of %.0f%%" $share $max_share]
  exit 1
}
puts [format "vt share: SLVT %.1f%% of cells, within the limit of %.0f%%" $share $max_share]
