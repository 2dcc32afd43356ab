proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    set inputs [signal_inputs $driver]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops whose data input a net reaches within a few gates.
proc flops_behind {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 3} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[flops_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Whether a flop's output or data input meets a macro pin through buffers and inverters only.
proc touches_macro {net {depth 0}} {
  if {$net eq "NULL" || $depth > 2} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![is_flop $inst] && [llength [signal_inputs $inst]] == 1} {
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne $net && [touches_macro [$other getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc macro_side {inst} {
  global scheduled_flop_patterns
  foreach pattern $scheduled_flop_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return [expr {[touches_macro [[$inst findITerm QN] getNet]] || [touches_macro [[$inst findITerm D] getNet]]}]
}

# The scan twin has two more pins, which odb's swapMaster refuses, so each flop is made anew under its name.
proc swap_scan_flops {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
      continue
    }
    set twin NULL
    foreach {plain scan} $scan_twins {
      if {[string match ${plain}x* $master]} {
        set twin [$db findMaster [string map [list $plain $scan] $master]]
      }
    }
    if {$twin eq "NULL"} {
      error "flop [$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

proc stitch_scan_chains {} {
  global scan_chains scan_strip_height sync_first_pattern return_flop_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($scan_strip_height * $dbu)}]

  # flops by clock
  set units [dict create]
  set second_stages [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    if {[string match $sync_first_pattern [$inst getName]]} {
      set behind [lsort -unique [flops_behind [[$inst findITerm QN] getNet]]]
      if {[llength $behind] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $behind] flops"
      }
      dict set second_stages [lindex $behind 0] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $second_stages $inst]} {
      continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "no clock port behind [$inst getName]"
    }
    set members [list $inst]
    if {[string match $sync_first_pattern [$inst getName]]} {
      foreach {second first} $second_stages {
        if {$first eq $inst} {
          lappend members $second
        }
      }
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    set kind [expr {[string match $return_flop_pattern [$inst getName]] ? "return" : "other"}]
    dict lappend units $clock [list $row $key $members $kind]
  }

  # chains by location
  set first_port 0
  foreach {clock count} $scan_chains {
    if {![dict exists $units $clock]} {
      error "no flops on $clock"
    }
    set ordered [lsort -integer -index 1 [dict get $units $clock]]
    set ordered [lsort -integer -index 0 $ordered]
    set total 0
    foreach unit $ordered {
      incr total [llength [lindex $unit 2]]
    }

    set chains {}
    set chain {}
    set length 0
    set placed 0
    foreach unit $ordered {
      lappend chain $unit
      incr length [llength [lindex $unit 2]]
      incr placed [llength [lindex $unit 2]]
      if {[llength $chains] < $count - 1 && $length >= double($total - $placed + $length) / ($count - [llength $chains])} {
        lappend chains $chain
        set chain {}
        set length 0
      }
    }
    lappend chains $chain

    # Keep return flops off the macro-side flops, whose clocks are scheduled, so no shift path spans that skew.
    set fixed {}
    foreach chain $chains {
      for {set i 1} {$i < [llength $chain]} {incr i} {
        set before [lindex $chain [expr {$i - 1}]]
        set after [lindex $chain $i]
        if {[lindex $before 3] eq [lindex $after 3]} {
          continue
        }
        set other [expr {[lindex $before 3] eq "return" ? [lindex $after 2 0] : [lindex $before 2 end]}]
        if {![macro_side $other]} {
          continue
        }
        for {set j [expr {$i + 1}]} {$j < [llength $chain]} {incr j} {
          set unit [lindex $chain $j]
          if {[lindex $unit 3] ne "return" && ![macro_side [lindex $unit 2 0]] && ![macro_side [lindex $unit 2 end]]} {
            break
          }
        }
        if {$j >= [llength $chain]} {
          error "scan: no plain flop left to separate a return flop on $clock"
        }
        set chain [linsert [lreplace $chain $j $j] $i [lindex $chain $j]]
      }
      lappend fixed $chain
    }

    # stitch
    foreach chain $fixed {
      set net [port_net scan_in\[$first_port\]]
      set flops 0
      foreach unit $chain {
        foreach inst [lindex $unit 2] {
          [$inst findITerm SI] connect $net
          set net [[$inst findITerm QN] getNet]
          incr flops
        }
      }
      set port [$block findBTerm scan_out\[$first_port\]]
      set old [$port getNet]
      $port disconnect
      $port connect $net
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[llength [$old getITerms]] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
      puts "scan: chain $first_port on $clock, $flops flops"
      incr first_port
    }
  }
}

# Each scan port gets a buffer of its own beside its pin, as the functional ports get from buffer_ports: the
# stitch joins scan_in to a chain's first flop and scan_out to its last flop's output, which also feeds logic.
proc buffer_scan_ports {} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_port_buffer]
  if {$master eq "NULL"} {
    error "no cell $scan_port_buffer for the scan ports"
  }
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan port $name is not connected"
    }
    set pin_box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
    set inst [odb::dbInst_create $block $master scan_${direction}_buffer_$index]
    set inner [odb::dbNet_create $block scan_${direction}_buffered_$index]
    if {$direction eq "in"} {
      # the port's loads move to the buffer's output
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      # the port leaves the chain's net for the buffer's output
      $bterm disconnect
      $bterm connect $inner
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  if {$count == 0} {
    error "no scan ports to buffer"
  }
  puts "scan: $count scan port buffers"
}
