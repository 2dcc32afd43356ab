source flow/settings.tcl
source flow/setup.tcl

# measured area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set ram [[ord::get_db] findMaster fakeram_256x128]
set regfile [[ord::get_db] findMaster fakeregfile_64x64]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]

set staging_height [expr {2 * $ram_height + $ram_row_gap}]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile getHeight] / double($dbu)}]
set pair_width [expr {2 * $ram_width + $channel_width}]
set staging_width [expr {2 * $pair_width + $pair_gap}]
set east_band [expr {$macro_halo + $east_rows + $macro_halo + $regfile_width}]
set min_width [expr {$west_band_min + $staging_width + $east_band}]

# The core is never narrower than the bands and the staging block side by side. Width that the area gives
# beyond that goes to the host band on the west.
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio)}]
if {$core_width < $min_width} {
  set core_width $min_width
}

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    set site_width [expr {[$site_master getWidth] / double($dbu)}]
    set row_height [expr {[$site_master getHeight] / double($dbu)}]
  }
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height) * $row_height}]
if {[info exists core_size]} {
  puts [format "floorplan: the area gives a core of %.3f x %.3f um, the outline keeps %.3f x %.3f um" \
    $core_width $core_height {*}$core_size]
  lassign $core_size core_width core_height
  if {$core_width < $min_width} {
    error "floorplan: a core $core_width um wide is narrower than the bands and the staging block ($min_width um)"
  }
}
set west_band [expr {floor(($core_width - $staging_width - $east_band) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: west band %.3f um, staging %.3f x %.3f um, east band %.3f um, north band %.3f um" \
  $west_band $staging_width $staging_height [expr {$core_width - $west_band - $staging_width}] \
  [expr {$core_height - $staging_height - $macro_halo}]]

source flow/macros.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows under 260 sites get no taps in this kit, so any piece that the cut leaves shorter is blocked.
foreach row [$block getRows] {
  if {[$row getSiteCount] < $min_row_sites} {
    set box [$row getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

source flow/pdn.tcl
source flow/scan.tcl
swap_scan_flops
source flow/pins.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
