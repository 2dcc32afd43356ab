proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set middle_y [expr {$die_height / 2}]

# west edge
set_io_pin_constraint -pin_names [port_names {host_rd_*}] -region left:[expr {$die_height - $read_pin_span}]-$die_height
set_io_pin_constraint -pin_names [port_names {host_wr_* host_rsp_* host_done_* return_out*}] -region left:*
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region left:[expr {$middle_y - 2}]-[expr {$middle_y + 2}]

# east edge
set_io_pin_constraint -pin_names [port_names {media_* return_in*}] -region right:*
set_io_pin_constraint -pin_names {clk_media rst_media_n} -region right:[expr {$middle_y - 2}]-[expr {$middle_y + 2}]

# north edge
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region top:*

# south edge
# The scan pins stay east of the staging block. Under it their buffers were pushed into the mouth of the west
# channel, beside an SRAM pin column, and M6 overflowed there.
set scan_pins_from [expr {$gap_x + $pair_gap + $pair_width + 2}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:$scan_pins_from-[expr {$die_width - $core_margin}]

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# The register behind each port, through buffers and inverters.
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ($input && ![$iterm isInputSignal]) || (!$input && ![$iterm isOutputSignal])} {
          continue
        }
        if {[is_flop $inst]} {
          lappend found $inst
        } elseif {[llength [signal_inputs $inst]] == 1} {
          set pins [expr {$input ? [$inst getITerms] : [signal_inputs $inst]}]
          foreach pin $pins {
            if {$pin ne $iterm && [$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Port registers are held to a strip along their edge, so that the pin-to-register wires stay short. The
# placer keeps every other cell out of such a region, so each strip is only as deep as its registers need.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set staging_top [expr {$core_y0 + $staging_height}]
set east_rows_x1 [expr {$core_x1 - $regfile_width - $macro_halo}]
foreach {band patterns} [array get port_bands] {
  set members {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend members {*}[port_registers [$block findBTerm [get_full_name $port]]]
    }
  }
  set members [lsort -unique $members]
  set area 0.0
  set widest 0.0
  foreach inst $members {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set area [expr {$area + $width * [[$inst getMaster] getHeight] / double($dbu)}]
    set widest [expr {max($widest, $width)}]
  }

  # A row piece of the west or east strip holds whole registers beside its end cap, so it is at least three
  # registers deep.
  set least_depth [expr {3 * $widest + [[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
  switch $band {
    west {
      set depth [expr {ceil(max($least_depth, $area / $port_strip_density / ($core_y1 - $core_y0)) / $site_width) * $site_width}]
      set box [list $core_x0 $core_y0 [expr {$core_x0 + $depth}] $core_y1]
    }
    east {
      set depth [expr {ceil(max($least_depth, $area / $port_strip_density / ($staging_top - $core_y0)) / $site_width) * $site_width}]
      set box [list [expr {$east_rows_x1 - $depth}] $core_y0 $east_rows_x1 $staging_top]
    }
    north {
      set depth [expr {ceil($area / $port_strip_density / ($core_x1 - $core_x0) / $row_height) * $row_height}]
      set box [list $core_x0 [expr {$core_y1 - $depth}] $core_x1 $core_y1]
    }
  }
  set region [odb::dbRegion_create $block ${band}_ports]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region ${band}_port_registers]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "pins: %d port registers held to a %.2f um strip on the %s edge" [llength $members] $depth $band]
}

# return_in stage
# The return_in pins lie on the east edge above the staging block, and the stage behind them is reached through
# the reset gate, which port_registers does not follow. The stage gets a box of the east region beside those
# pins. Held in the strip below, its port buffers sent the whole bus up through one corner of the east rows.
set return_ys {}
foreach port [get_ports return_in*] {
  set pin_box [[$block findBTerm [get_full_name $port]] getBBox]
  lappend return_ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
}
set return_stage {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match $return_stage_pattern [$inst getName]]} {
    lappend return_stage $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $return_stage] != [llength $return_ys]} {
  error "pins: [llength $return_stage] return_in stage registers for [llength $return_ys] return_in pins"
}
set y0 [expr {floor(([tcl::mathfunc::min {*}$return_ys] - $return_box_margin - $core_y0) / $row_height) * $row_height + $core_y0}]
set y1 [expr {ceil(([tcl::mathfunc::max {*}$return_ys] + $return_box_margin - $core_y0) / $row_height) * $row_height + $core_y0}]
set depth [expr {ceil($area / $port_strip_density / ($y1 - $y0) / $site_width) * $site_width}]
set region [$block findRegion east_ports]
odb::dbBox_create $region {*}[lmap value [list [expr {$core_x1 - $depth}] $y0 $core_x1 $y1] {expr {round($value * $dbu)}}]
set group [$block findGroup east_port_registers]
foreach inst $return_stage {
  $group addInst $inst
}
puts [format "pins: %d return_in stage registers held to a %.2f um box from y %.2f to %.2f on the east edge" \
  [llength $return_stage] $depth $y0 $y1]
