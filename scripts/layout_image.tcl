source flow/settings.tcl
set def_file [setting LAYOUT_DEF $build_dir/3_place.def]
set image [setting LAYOUT_IMAGE $build_dir/${design}_place.png]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# Cells only show at 800 pixels or more, and the grid would hide them.
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 800 $image
