source flow/settings.tcl
set corners ss
source flow/setup.tcl

# checks
set faults {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk_core clk_media pclk}} {
  lappend faults "clocks $clocks"
}
set instances [llength [get_cells *]]
if {$instances == 0} {
  lappend faults "the netlist has no cells"
}
puts [format "sdc: %s on %s, %d ports, %d cells, clocks %s" [file tail $sdc_file] [file tail $netlist] \
  [llength [get_ports *]] $instances [join $clocks " "]]
if {[llength $faults] > 0} {
  error "sdc: [join $faults {; }]"
}
