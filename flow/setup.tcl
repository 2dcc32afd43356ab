# liberty by corner
define_corners {*}$corners
foreach corner $corners {
  set tag $corner_tag($corner)
  foreach vt $vt_list {
    foreach group {AO_%VT_%C_nldm_211120.lib.gz INVBUF_%VT_%C_nldm_220122.lib.gz OA_%VT_%C_nldm_211120.lib.gz
                   SIMPLE_%VT_%C_nldm_211120.lib.gz SEQ_%VT_%C_nldm_220123.lib} {
      set name [string map [list %VT ${vt}VT %C $tag] $group]
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# layout views and netlist
if {[info exists load_db]} {
  read_db $load_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_verilog $netlist
  link_design $design
}

# A constraint that matches nothing is only a warning to the timer, so the reader's messages are kept and
# any such line stops the stage.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error "constraints: $sdc_error"
}
if {[regexp -line {^.*(not found|does nothing|is empty|matches nothing).*$} $sdc_messages line]} {
  error "constraints: $line"
}

# wire parasitics
source $platform_dir/setRC.tcl

# Repair adds buffers that belong to no group, and the legalizer can leave a few of them inside a port strip,
# which check_placement then refuses. Each such cell joins the strip's group before legalization.
proc join_port_strips {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "port strips: $joined repair cells joined their strip"
}

# Until the tree is built, clocks are ideal. The clock gates then lead their registers by gate_lead, and each
# macro clock pin is hung at its planned latency at SS (macro_schedule), so placed timing counts both. A latency
# on a gate's clock pin also reaches every register behind the gate, which the tree balances with the free
# ones, so those registers' clock pins are set back to zero.
proc set_ideal_clock_latencies {} {
  global clock_gate_master gate_lead macro_schedule
  set gates [get_cells -filter "ref_name == $clock_gate_master" *]
  set gated_pins {}
  if {[llength $gates] > 0} {
    foreach gated_clock [get_nets -of_objects [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]] {
      lappend gated_pins {*}[get_pins -of_objects $gated_clock -filter "direction == input"]
    }
    set_clock_latency 0 $gated_pins
    set_clock_latency -$gate_lead [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
  }
  set macro_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $macro_schedule $pin] && [$iterm getNet] ne "NULL"} {
        set_clock_latency [dict get $macro_schedule $pin ss] [get_pins [$inst getName]/$pin]
        incr macro_pins
      }
    }
  }
  puts "ideal clocks: [llength $gates] clock gates lead by $gate_lead ps over [llength $gated_pins] gated clock pins\
    at 0 ps, $macro_pins macro clock pins at their planned SS latency"
}
