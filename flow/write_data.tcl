# write data of the SRAMs, one buffer per macro row
# A write data net that drives the same wd_in bit in both SRAM rows runs along the pin edge from one bank to the
# next and through the gap between the rows, where global routing ran over. Each row gets its own buffer beside
# the pin edge that lies nearest the driver, and that buffer drives only the row's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set write_nets [dict create]
foreach cell [get_cells -filter "ref_name == [lindex $macro_masters 0]" *] {
  set inst [$block findInst [get_full_name $cell]]
  set row [[$inst getBBox] yMin]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {![string match $write_data_pattern $port]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend write_nets [get_full_name $net] [list $row $pin [$inst findITerm $port] $inst]
  }
}

set write_data_buffers {}
foreach name [lsort -dictionary [dict keys $write_nets]] {
  set loads [dict get $write_nets $name]
  set rows [lsort -unique -integer [lmap load $loads {lindex $load 0}]]
  if {[llength $rows] < 2} {
    continue
  }
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || [string match $tie_pattern [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach row $rows {
    set pins {}
    set nearest ""
    foreach load $loads {
      lassign $load load_row pin iterm inst
      if {$load_row != $row} {
        continue
      }
      lappend pins $pin
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set box [$inst getBBox]
        set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
        set nearest [list $distance [expr {$x / double($dbu) + $side * $write_data_offset}] [expr {$y / double($dbu)}]]
      }
    }
    set index [llength $write_data_buffers]
    set buffer [insert_buffer -buffer_cell $write_data_buffer -load_pins $pins -location [lrange $nearest 1 2] \
      -buffer_name write_data_$index -net_name write_data_$index]
    lappend write_data_buffers [$block findInst [get_full_name $buffer]]
  }
}

# Setup repair takes buffers out of failing paths, which would join the rows again, so the buffers are kept
# from repair. Their output nets stay free for hold buffers at the pins.
foreach inst $write_data_buffers {
  $inst setDoNotTouch 1
}
puts "place: [llength $write_data_buffers] write data buffers, one per SRAM row of each shared wd_in net"
if {[llength $write_data_buffers] == 0} {
  error "no write data net drives wd_in pins in more than one SRAM row"
}
