# The router keeps the congestion markers of its last route that left overflow in the database, and writes them
# into the report of a later route: after the repairs a report listed an edge at 12 tracks of 13. They are
# removed before each route, so that a report holds only the edges of its own route.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Global routing writes its congestion report only when overflow is left. A missing report therefore passes
# only where the router's own log ends with a total overflow of 0. Every edge in the report counts, at the
# first route as after the repairs.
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
  set loads [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} $text]
  if {$edges == 0 || [llength $loads] != 3 * $edges} {
    error "global route: $report has $edges edges and [expr {[llength $loads] / 3}] capacity lines"
  }
  return $edges
}
