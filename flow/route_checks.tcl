# Global routing writes its congestion report only when overflow is left. A missing report therefore passes
# only where the router's own log ends with a total overflow of 0.
proc overflow_count {report router_log} {
  if {![file exists $report]} {
    set total [router_final_overflow $router_log]
    if {$total < 0} {
      error "global route: no congestion report and no final overflow in the router's log"
    }
    return $total
  }
  set file [open $report]
  set text [read $file]
  close $file
  set edges [regexp -all -line {^violation type:} $text]
  if {$edges == 0} {
    error "global route: $report names no gcell edge"
  }
  return $edges
}
