# A change made with spare cells writes the list of the spares that it used (SPARES_USED). A used spare
# counts as logic and no longer as a spare.
set spares_used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set spares_file [open $::env(SPARES_USED)]
  foreach line [split [read $spares_file] "\n"] {
    if {[llength $line] > 0} {
      dict set spares_used [lindex $line 0] 1
    }
  }
  close $spares_file
  puts "spares: [dict size $spares_used] used, as listed in $::env(SPARES_USED)"
}

proc is_spare {name} {
  return [expr {[string match $::spare_pattern $name] && ![dict exists $::spares_used $name]}]
}

# A spare has every input but its clock on a tie net and no output wired. One that is wired to logic has been
# used, and it must be on the list.
proc spare_wiring_faults {block} {
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name] || [string match *_tie_* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend faults "$name/$pin drives [$net getName]"
      } elseif {[$iterm isInputSignal] && $pin ne "CLK" && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
        lappend faults "$name/$pin is not tied"
      }
    }
  }
  return $faults
}
