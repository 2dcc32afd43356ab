source flow/settings.tcl
set load_db [setting FINISH_INPUT $build_dir/5_1_eco.odb]
source flow/setup.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# fill
# Each gap takes fill of its neighbours' threshold flavour, so that the implant layers stay whole.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# final checks
set drc_report $build_dir/reports/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_count [check_antennas -report_file $build_dir/reports/6_final_antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
# Violations are reported and left to sign-off, so that a dirty layout still reaches its GDS and reports.
puts "final: $drc_count routing violations, $antenna_count antenna violations"
report_design_area

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_master FILLER*] $build_dir/6_final.v

# GDS
# The cells' layouts come from the kit's GDS. The macros have only an abstract, so they stand as empty
# cells of their own name. The short KLayout script is written into the build folder at run time.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_list {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
set merge_script $build_dir/gds_merge.py
set script [open $merge_script w]
puts $script {import re
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cells.split(",")
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()):
        empty.add(cell.name)
        cell.ghost_cell = False
refused = sorted(name for name in empty if not re.fullmatch(allow_empty, name))
if refused:
    raise RuntimeError("cells without layout: " + ", ".join(refused))
layout.write(out)
print("gds: %d cells, empty by intent: %s" % (layout.cells(), ", ".join(sorted(empty)) or "none"))
}
close $script
exec klayout -zz -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join $lef_files ,] -rd cells=[join $gds_files ,] \
  -rd allow_empty=fake.* -rd def_file=$build_dir/6_final.def -rd out=$build_dir/6_final.gds -r $merge_script >@ stdout 2>@ stderr
