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

# The net one step nearer the clock port: through a buffer or inverter to its input, through a clock gate
# to its clock pin. Empty where any other cell drives the net, or none.
proc clock_parent {net} {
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
    return [$clock_pin getNet]
  } elseif {[llength $inputs] == 1} {
    return [[lindex $inputs 0] getNet]
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set net [clock_parent $net]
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

# Chain units by clock. A unit is a flop, or the two stages of a synchronizer, which shift in their own order
# so that no chain ends on a first stage.
proc scan_units {} {
  global sync_first_pattern return_flop_pattern
  set block [ord::get_db_block]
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

  # Spare flops stay off the chains, with their scan inputs tied.
  set units [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $second_stages $inst] || [string match $::spare_pattern [$inst getName]]} {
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
    set kind [expr {[string match $return_flop_pattern [$inst getName]] ? "return" : "other"}]
    dict lappend units $clock [list $members $kind]
  }
  return $units
}

# ordered units cut into chains of similar length
proc split_chains {ordered count} {
  set total 0
  foreach unit $ordered {
    incr total [llength [lindex $unit 0]]
  }
  set chains {}
  set chain {}
  set length 0
  set placed 0
  foreach unit $ordered {
    lappend chain $unit
    incr length [llength [lindex $unit 0]]
    incr placed [llength [lindex $unit 0]]
    if {[llength $chains] < $count - 1 && $length >= double($total - $placed + $length) / ($count - [llength $chains])} {
      lappend chains $chain
      set chain {}
      set length 0
    }
  }
  lappend chains $chain
  return $chains
}

# Keep return flops off the macro-side flops, whose clocks are scheduled, so no shift path spans that skew.
proc separate_return_flops {chains clock} {
  set fixed {}
  foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set before [lindex $chain [expr {$i - 1}]]
      set after [lindex $chain $i]
      if {[lindex $before 1] eq [lindex $after 1]} {
        continue
      }
      set other [expr {[lindex $before 1] eq "return" ? [lindex $after 0 0] : [lindex $before 0 end]}]
      if {![macro_side $other]} {
        continue
      }
      for {set j [expr {$i + 1}]} {$j < [llength $chain]} {incr j} {
        set unit [lindex $chain $j]
        if {[lindex $unit 1] ne "return" && ![macro_side [lindex $unit 0 0]] && ![macro_side [lindex $unit 0 end]]} {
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
  return $fixed
}

proc stitch_scan_chains {} {
  global scan_chains scan_strip_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($scan_strip_height * $dbu)}]
  set units [scan_units]

  # chains by location
  set first_port 0
  foreach {clock count} $scan_chains {
    if {![dict exists $units $clock]} {
      error "no flops on $clock"
    }
    set keyed {}
    foreach unit [dict get $units $clock] {
      lassign [[lindex $unit 0 0] getLocation] x y
      set row [expr {$y / $strip}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # stitch
    foreach chain [separate_return_flops [split_chains $ordered $count] $clock] {
      set net [port_net scan_in\[$first_port\]]
      set flops 0
      foreach unit $chain {
        foreach inst [lindex $unit 0] {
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

# The buffer that buffer_scan_ports put beside a scan port's pin.
proc scan_port_buffer {direction index} {
  set inst [[ord::get_db_block] findInst scan_${direction}_buffer_$index]
  if {$inst eq "NULL"} {
    error "scan_${direction}\[$index\] has no port buffer"
  }
  return $inst
}

# The net that carries scan_in into its chain: the port buffer's output. Repair buffers that the placement put
# between it and the old first flop are left without loads by the restitch and removed.
proc scan_head_net {index} {
  set net [[[scan_port_buffer in $index] findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "the port buffer of scan_in\[$index\] drives no net"
  }
  return $net
}

# The pin that takes a chain's last flop output towards scan_out: the port buffer's input. The buffers between
# it and the old last flop are left without loads by the restitch and removed; a repair buffer that also feeds
# logic keeps its loads and stays.
proc scan_tail_pin {index} {
  return [[scan_port_buffer out $index] findITerm A]
}

# Scan port buffers stay beside their pins through every later stage, as the functional port buffers stay in
# their strips: fixed once legalized, and kept from repair once the restitch has joined the chains to them.
proc hold_scan_port_buffers {keep} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_(in|out)_buffer_\d+$} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch $keep
      incr count
    }
  }
  if {$count == 0} {
    error "no scan port buffers to hold"
  }
  puts "scan: $count scan port buffers fixed beside their pins"
}

# Distance from a pin of an instance to a port's pin, in um.
proc pin_distance {iterm bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [$iterm getBBox]
  set b [$bterm getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [expr {($dx + $dy) / double($dbu)}]
}

# Every scan port buffer lies within max_distance of its pin, and the port's net reaches that buffer alone.
proc check_scan_port_buffers {max_distance} {
  set block [ord::get_db_block]
  set misses {}
  set worst 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
      continue
    }
    set inst [$block findInst scan_${direction}_buffer_$index]
    if {$inst eq "NULL"} {
      lappend misses "[$bterm getName] has no port buffer"
      continue
    }
    set pin [$inst findITerm [expr {$direction eq "in" ? "A" : "Y"}]]
    set iterms [[$bterm getNet] getITerms]
    if {[$pin getNet] ne [$bterm getNet] || [llength $iterms] != 1} {
      lappend misses "[$bterm getName] reaches [llength $iterms] pins, not its port buffer alone"
      continue
    }
    set distance [pin_distance $pin $bterm]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $max_distance} {
      lappend misses [format "%s buffer %.1f um from its pin" [$bterm getName] $distance]
    }
    incr count
  }
  if {$count == 0 && [llength $misses] == 0} {
    error "scan port buffers: no scan ports found"
  }
  if {[llength $misses] > 0} {
    error "scan port buffers: [llength $misses] misses, such as [join [lrange $misses 0 3] {; }]"
  }
  puts [format "scan port buffers: %d within %.1f um of their pins, the furthest %.1f um" $count $max_distance $worst]
}

# The wire from a scan_in port buffer to its chain's first flop, and from a chain's last flop to the scan_out
# port buffer, gets a buffer every span um, so that the port buffer drives a short net and the chain's end
# can lie anywhere.
proc buffer_scan_wires {span} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set longest 0.0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
      continue
    }
    set port_buffer [scan_port_buffer $direction $index]
    if {$direction eq "in"} {
      set loads {}
      foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "scan_in\[$index\] port buffer drives [llength $loads] pins"
      }
      set far [lindex $loads 0]
      set near [$port_buffer findITerm Y]
    } else {
      set far ""
      foreach iterm [[[$port_buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set far $iterm
        }
      }
      if {$far eq ""} {
        error "scan_out\[$index\] port buffer has no driver"
      }
      set near [$port_buffer findITerm A]
    }
    set box [$near getBBox]
    set nx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ny [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [$far getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($fx - $nx) + abs($fy - $ny)) / double($dbu)}]
    set longest [expr {max($longest, $distance)}]
    set count [expr {int(ceil($distance / $span)) - 1}]
    # Buffers go in from the port buffer outwards on an in-port and inwards on an out-port, each taking the
    # pin that the last one drives, or feeds, as its load.
    set load [expr {$direction eq "in" ? $far : $near}]
    for {set k 1} {$k <= $count} {incr k} {
      set share [expr {$direction eq "in" ? double($count + 1 - $k) / ($count + 1) : double($k) / ($count + 1)}]
      set x [expr {($nx + $share * ($fx - $nx)) / double($dbu)}]
      set y [expr {($ny + $share * ($fy - $ny)) / double($dbu)}]
      set sta_load [get_pins [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]]
      set buffer [insert_buffer -buffer_cell $scan_port_buffer -load_pins $sta_load -location [list $x $y] \
        -buffer_name scan_${direction}_wire_${index}_$k -net_name scan_${direction}_wire_${index}_$k]
      set load [[$block findInst [get_full_name $buffer]] findITerm A]
      incr added
    }
  }
  puts [format "scan: %d buffers on the wires to the scan port buffers, the longest wire %.0f um" $added $longest]
}

# True where an instance's output reaches a scan_out port alone, through buffers that drive nothing else.
proc scan_path_only {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
    set bterms [$net getBTerms]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $bterms] == 1 && [llength $loads] == 0} {
      return [string match scan_out* [[lindex $bterms 0] getName]]
    }
    if {[llength $bterms] > 0 || [llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength [signal_inputs $inst]] != 1} {
      return 0
    }
  }
  return 0
}

# Every input pin but the scan inputs, with the pin that drives it. A restitch may change scan inputs and the
# pins of the scan path alone, and these must come out the same.
proc logic_connections {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set from ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set from "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set from [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $from
      }
    }
  }
  return $drivers
}

proc unit_position {unit end} {
  set box [[lindex $unit 0 $end] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks a clock tree from a net and appends its units. The branches of each net go latest first by mean
# arrival, so that a shift path between two of them runs toward the earlier clock, and the units on one net
# follow each other nearest first.
proc tree_walk {net order_name} {
  global tree_below tree_units tree_sum tree_count tree_arrival
  upvar $order_name order
  set items {}
  if {[dict exists $tree_below $net]} {
    foreach child [dict get $tree_below $net] {
      lappend items [list [expr {[dict get $tree_sum $child] / [dict get $tree_count $child]}] $child branch]
    }
  }
  if {[dict exists $tree_units $net]} {
    set own [dict get $tree_units $net]
    set mean [expr {[tcl::mathop::+ {*}[lmap unit $own {dict get $tree_arrival [lindex $unit 0 0]}]] / [llength $own]}]
    lappend items [list $mean $net units]
  }
  foreach item [lsort -real -decreasing -index 0 [lsort -index 1 $items]] {
    lassign $item mean name kind
    if {$kind eq "branch"} {
      tree_walk $name order
      continue
    }
    set left [dict get $tree_units $name]
    while {[llength $left] > 0} {
      set choice 0
      if {[llength $order] > 0} {
        lassign [unit_position [lindex $order end] end] x y
        set nearest ""
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [unit_position [lindex $left $i] 0] ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set choice $i
          }
        }
      }
      lappend order [lindex $left $choice]
      set left [lreplace $left $choice $choice]
    }
  }
}

# Chains again in clock tree order once the tree is built, with the ports, clocks and lengths of the stitch.
# Each chain walks through the leaf nets of one part of the tree, so that most shift paths join two flops
# of one leaf net and the rest join nearby branches, whose common clock path keeps the pessimism of the
# derates small. The arrivals are each flop's clock arrival at the fast corner, by instance name.
proc restitch_scan_chains {arrivals} {
  global scan_chains tree_below tree_units tree_sum tree_count tree_arrival
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units [scan_units]
  set tree_arrival [dict create]
  foreach {name arrival} $arrivals {
    dict set tree_arrival [$block findInst $name] $arrival
  }

  set logic_before [logic_connections]

  # chain ends and old links
  set heads {}
  set tails {}
  set first_port 0
  foreach {clock count} $scan_chains {
    for {set i 0} {$i < $count} {incr i} {
      lappend heads [scan_head_net $first_port]
      lappend tails [scan_tail_pin $first_port]
      incr first_port
    }
  }
  set tail_names {}
  foreach tail $tails {
    if {[scan_path_only [$tail getInst]]} {
      lappend tail_names [string cat [[$tail getInst] getName] / [[$tail getMTerm] getName]]
    }
  }
  set old_nets {}
  foreach unit [concat {*}[dict values $units]] {
    foreach inst [lindex $unit 0] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
    }
  }

  set first_port 0
  foreach {clock count} $scan_chains {
    if {![dict exists $units $clock]} {
      error "no flops on $clock"
    }

    # clock tree of the clock's units
    set tree_below [dict create]
    set tree_units [dict create]
    set tree_sum [dict create]
    set tree_count [dict create]
    set root ""
    foreach unit [dict get $units $clock] {
      set first [lindex $unit 0 0]
      if {![dict exists $tree_arrival $first]} {
        error "scan: no clock arrival at [$first getName]"
      }
      set arrival [dict get $tree_arrival $first]
      set net [[$first findITerm CLK] getNet]
      dict lappend tree_units [$net getName] $unit
      while {$net ne "" && $net ne "NULL"} {
        set name [$net getName]
        if {![dict exists $tree_sum $name]} {
          dict set tree_sum $name 0.0
        }
        dict set tree_sum $name [expr {[dict get $tree_sum $name] + $arrival}]
        dict incr tree_count $name
        set parent [clock_parent $net]
        if {$parent eq "" || $parent eq "NULL"} {
          set root $name
          break
        }
        set parent_name [$parent getName]
        if {![dict exists $tree_below $parent_name] || $name ni [dict get $tree_below $parent_name]} {
          dict lappend tree_below $parent_name $name
        }
        set net $parent
      }
    }
    set ordered {}
    tree_walk $root ordered

    # stitch
    foreach chain [separate_return_flops [split_chains $ordered $count] $clock] {
      set net [lindex $heads $first_port]
      set flops 0
      set joined 0
      set length 0
      set previous ""
      foreach unit $chain {
        foreach inst [lindex $unit 0] {
          [$inst findITerm SI] connect $net
          if {$previous ne ""} {
            if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
              incr joined
            }
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          }
          set net [[$inst findITerm QN] getNet]
          set previous $inst
          incr flops
        }
      }
      set tail [lindex $tails $first_port]
      if {[$tail getNet] ne "NULL"} {
        lappend old_nets [[$tail getNet] getName]
      }
      $tail disconnect
      $tail connect $net
      puts [format "scan: chain %d on %s, %d flops, %d shift paths within a leaf net, %.0f um" $first_port $clock \
        $flops $joined [expr {$length / double($dbu)}]]
      incr first_port
    }
  }

  # Repair buffers that fed a scan input or the scan_out port buffer alone now drive nothing.
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[is_flop $driver] || [[$driver getMaster] isBlock] || [llength [signal_inputs $driver]] != 1} {
        break
      }
      set input [[lindex [signal_inputs $driver] 0] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "scan: $removed buffers left without loads removed"

  # The restitch may move scan inputs and the scan path's own buffers, and nothing else.
  set logic_after [logic_connections]
  set moved {}
  dict for {pin from} $logic_before {
    if {![dict exists $logic_after $pin]} {
      continue
    }
    if {[dict get $logic_after $pin] ne $from && $pin ni $tail_names} {
      lappend moved "$pin from $from to [dict get $logic_after $pin]"
    }
  }
  if {[llength $moved] > 0} {
    error "scan: the restitch moved [llength $moved] logic inputs, such as [lrange $moved 0 2]"
  }
  puts "scan: every logic input keeps its driver"
}
