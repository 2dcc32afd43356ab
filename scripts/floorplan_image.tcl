source flow/settings.tcl
set def_file [setting FLOORPLAN_DEF $build_dir/6_final.def]
set image [setting FLOORPLAN_IMAGE $build_dir/${design}_floorplan.png]
set image_height 800

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, signal and clock routing are hidden. M4 carries the macros' obstructions, and M6 and M7 the straps.
gui::set_display_controls "*" visible false
foreach {layer color} {M4 #505050 M6 #3070ff M7 #ff4040} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $color
}
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color #ff8000
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Labels" visible true

# port strips and the registers placed in them
set strips 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] 1
    }
    incr strips
  }
}
if {$strips == 0} {
  error "floorplan image: $def_file has no port strip"
}

# macros
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  gui::highlight_inst [$inst getName] 2
  if {[[$inst getMaster] getName] eq [lindex $macro_masters 0]} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  error "floorplan image: no [lindex $macro_masters 0] in $def_file"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc label {x y text {size 10}} {
  add_label -position [list [microns $x] [microns $y]] -color white -size $size $text
}

# labels of the banks, channels and bands
set core [$block getCoreArea]
set staging_bottom [$core yMax]
set staging_top [$core yMin]
set staging_west [$core xMax]
set staging_east [$core xMin]
foreach sram $srams {
  set box [$sram getBBox]
  set staging_bottom [expr {min($staging_bottom, [$box yMin])}]
  set staging_top [expr {max($staging_top, [$box yMax])}]
  set staging_west [expr {min($staging_west, [$box xMin])}]
  set staging_east [expr {max($staging_east, [$box xMax])}]
  if {![regexp {bank\\?\[(\d+)\\?\]} [$sram getName] -> bank]} {
    error "floorplan image: no bank in the name [$sram getName]"
  }
  label [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "bank $bank"
}
set staging_middle [expr {($staging_bottom + $staging_top) / 2}]

# A channel lies between a mirrored SRAM, whose pins face east, and the next SRAM east of it.
set channels 0
foreach west $srams {
  set west_box [$west getBBox]
  if {[$west getOrient] ne "MY" || [$west_box yMin] != $staging_bottom} {
    continue
  }
  set channel_east ""
  foreach east $srams {
    set east_box [$east getBBox]
    if {[$east getOrient] eq "R0" && [$east_box yMin] == $staging_bottom && [$east_box xMin] > [$west_box xMax]
        && ($channel_east eq "" || [$east_box xMin] < $channel_east)} {
      set channel_east [$east_box xMin]
    }
  }
  if {$channel_east ne ""} {
    label [expr {([$west_box xMax] + $channel_east) / 2}] $staging_middle "channel"
    incr channels
  }
}
if {$channels == 0} {
  error "floorplan image: no channel between facing SRAM columns"
}

# The east band is labelled between the staging block and its port strip, in a smaller font to fit.
set strip_west [$core xMax]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] > $staging_east} {
      set strip_west [expr {min($strip_west, [$box xMin])}]
    }
  }
}
label [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($staging_top + [$core yMax]) / 2}] "north band"
label [expr {([$core xMin] + $staging_west) / 2}] $staging_middle "west band"
label [expr {($staging_east + $strip_west) / 2}] $staging_middle "east band" 8

set die [$block getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] \
  -resolution [expr {[microns [$die dy]] / $image_height}] $image
