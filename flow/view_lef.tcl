source flow/settings.tcl
set corners ss
set load_db [setting VIEW_INPUT $build_dir/6_final.odb]
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef_file $build_dir/views/$design.lef
file mkdir [file dirname $lef_file]

# Every layer that the block uses is blocked over the whole outline, so the chip routes over it on M8 and
# above only.
write_abstract_lef -bloat_occupied_layers $lef_file

# read back
set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set pins [dict create]
set obstructions {}
set size {}
set pin ""
set section ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set section pin
    dict set pins $pin {use "" direction "" layers {} rects 0}
  } elseif {$section eq "pin" && [regexp "^\\s*END\\s+\\S+" $line]} {
    set section ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$section eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$section eq "pin"} {
      dict with pins $pin {lappend layers $layer}
    } elseif {$section eq "obs"} {
      set obstruction_layer $layer
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      dict with pins $pin {incr rects}
    } elseif {$section eq "obs"} {
      lappend obstructions $obstruction_layer [list $x0 $y0 $x1 $y1]
    }
  }
}

# checks
set faults {}
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {[llength $size] != 2 || abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
  lappend faults "size $size, the die is $die_width by $die_height"
}

set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {![dict exists $pins $name]} {
    lappend faults "port $name has no pin"
  } elseif {[dict get $pins $name rects] == 0} {
    lappend faults "pin $name has no shape"
  } elseif {[dict get $pins $name direction] ne [$bterm getIoType]} {
    lappend faults "pin $name is [dict get $pins $name direction], the port [$bterm getIoType]"
  }
}

# supply pins against the M7 straps of the grid
foreach {net use} {VDD POWER VSS GROUND} {
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        incr straps
      }
    }
  }
  if {![dict exists $pins $net]} {
    lappend faults "no supply pin $net"
    continue
  }
  if {[dict get $pins $net use] ne $use} {
    lappend faults "$net is USE [dict get $pins $net use]"
  }
  if {[lsort -unique [dict get $pins $net layers]] ne "M7"} {
    lappend faults "$net has shapes on [lsort -unique [dict get $pins $net layers]]"
  }
  if {[dict get $pins $net rects] != $straps || $straps == 0} {
    lappend faults "$net has [dict get $pins $net rects] shapes for $straps M7 straps"
  }
  puts "lef: $net pin with [dict get $pins $net rects] M7 straps"
}
if {$ports == 0} {
  lappend faults "the design has no ports"
}
set extra [expr {[dict size $pins] - $ports - 2}]
if {$extra != 0} {
  lappend faults "$extra pins beyond the ports and supplies"
}

# obstructions over the outline on every signal layer
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach {obstruction_layer box} $obstructions {
    lassign $box x0 y0 x1 y1
    if {$obstruction_layer eq $layer && $x0 <= 0.0 && $y0 <= 0.0 && $x1 >= $die_width - 0.001
        && $y1 >= $die_height - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "no obstruction over the outline on $layer"
  }
}

puts [format "lef: %s by %s um, %d port pins, obstructions on %s" {*}$size $ports \
  [join [lsort -unique [dict keys [dict create {*}$obstructions]]] " "]]
if {[llength $faults] > 0} {
  error "lef: [join $faults {; }]"
}
