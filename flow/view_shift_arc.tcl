set output $env(SHIFT_OUTPUT)
set target_pin $env(SHIFT_PIN)
set target_type $env(SHIFT_ARC)
set shift $env(SHIFT_PS)

set file [open $env(SHIFT_MODEL)]
set lines [split [read $file] "\n"]
close $file

# every table of the first timing group of that type on the pin moves by the shift
proc shift_values {line shift} {
  if {![regexp {^(\s*(?:values\()?\s*")([^"]*)(".*)$} $line -> head numbers tail]} {
    return $line
  }
  set moved [lmap number [split $numbers ,] {format %.2f [expr {$number + $shift}]}]
  return "$head[join $moved ,]$tail"
}

set result {}
set pin ""
set group {}
set depth 0
set shifted 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
  }
  if {$pin eq $target_pin && !$shifted && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {[llength $group] > 0} {
    lappend group $line
    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    if {[lsearch -regexp $group "^\\s*timing_type\\s*:\\s*$target_type\\s*;"] >= 0} {
      set in_values 0
      set group [lmap member $group {
        if {[regexp {^\s*values\(} $member]} {
          set in_values 1
        }
        set member [expr {$in_values ? [shift_values $member $shift] : $member}]
        if {[string match {*);*} $member]} {
          set in_values 0
        }
        set member
      }]
      set shifted 1
    }
    lappend result {*}$group
    set group {}
    continue
  }
  lappend result $line
}
if {!$shifted} {
  error "shift: no $target_type arc on pin $target_pin in $env(SHIFT_MODEL)"
}
set file [open $output w]
puts -nonewline $file [join $result "\n"]
close $file
puts "shift: $target_type arc of $target_pin moved by $shift ps in $output"
