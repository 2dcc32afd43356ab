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
# The pins stand where release 1.0 put them, since the chip takes this block in its place. The table is written
# from the layout of release 1.0 (make pin-table), whose pins the tool's pin placer had put in these regions:
# host_rd_* at the top of the west edge within read_pin_span, the other host_* and return_out* on the west edge,
# media_* and return_in* on the east edge, apb_*, pclk and presetn on the north edge, scan_* and test_mode on the
# south edge east of the staging block, and each clock with its reset at the middle of its edge.
set tech [[ord::get_db] getTech]
set file [open $pin_table]
set placed 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of $pin_table is not a port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  $bpin setPlacementStatus PLACED
  incr placed
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin in $pin_table"
  }
}
puts "pins: $placed pins placed from $pin_table"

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
