source flow/settings.tcl
source flow/view_common.tcl
set view_mode [setting VIEW_MODE func]
set view_corner [setting VIEW_CORNER ss]
set scene ${view_grade}_${view_mode}_$view_corner
set views $build_dir/views
set top_file [setting VIEW_TOP $build_dir/views_chip/${design}_top.v]
set model_file [setting VIEW_MODEL $views/${design}_$scene.lib]
set sdc_file $views/${design}_$scene.sdc
set result_file [setting VIEW_RESULT $build_dir/views_chip/${scene}_model.txt]
# The hand-off constraints must stand alone, so the grade's period is not left in the environment.
unset ::env(CORE_PERIOD)

# kit libraries of the corner alone, and the block's model
define_corners $view_corner
set tag $corner_tag($view_corner)
foreach vt $vt_list {
  foreach group {AO_%VT_%C_nldm_211120.lib.gz INVBUF_%VT_%C_nldm_220122.lib.gz OA_%VT_%C_nldm_211120.lib.gz
                 SIMPLE_%VT_%C_nldm_211120.lib.gz SEQ_%VT_%C_nldm_220123.lib} {
    read_liberty -corner $view_corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT %C $tag] $group]
  }
}
foreach master $macro_masters {
  read_liberty -corner $view_corner $platform_dir/lib/NLDM/$master.lib
}
read_liberty -corner $view_corner $model_file

# abstracts and the top
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/$design.lef
read_verilog $top_file
link_design ${design}_top

# hand-off constraints at the top's ports, which are the block's
# The model's delay arcs take these derates like any cell. Its setup and hold arcs already hold the
# block's own.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error "chip: $sdc_error"
}
if {[regexp -line {^.*(not found|does nothing|is empty|matches nothing).*$} $sdc_messages line]} {
  error "chip: $line"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# boundary slacks by port
set instances [get_cells *]
if {[llength $instances] != 1 || [get_property [lindex $instances 0] ref_name] ne $design} {
  error "chip: the top holds [llength $instances] instances, not one $design"
}
file mkdir [file dirname $result_file]
set file [open $result_file w]
set ports 0
foreach port [get_ports *] {
  puts $file "[get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  incr ports
}

# clock latencies through the model's clock tree arcs, and the loads of the test controls
# The tree arcs are nominal and the timer adds them without derates, so the latencies are taken with the
# derates off, as in flat timing.
unset_timing_derate
write_clock_latencies $file -include_internal_latency
write_port_loads $file $test_ports
close $file
puts "chip: model [file tail $model_file] in ${design}_top, grade $view_grade, $view_mode at $view_corner, $ports ports in $result_file"
