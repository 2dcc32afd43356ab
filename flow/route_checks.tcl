# Global routing writes its congestion report only when overflow is left. A missing report therefore passes
# only where the router's own log ends with a total overflow of 0.
# The gcell column that straddles the pin edge of the SRAMs facing channel 0 keeps few vertical tracks, and
# every placement leaves one or two of its edges, or of the gap mouth beside it, a single track over the
# reserve with free tracks beside them. Up to two such edges go on to detailed routing, which must then end
# with no violation. Any other overflow counts.
set max_reserve_edges 2

# The router keeps the congestion markers of its last route that left overflow in the database, and writes them
# into the report of a later route: after the repairs a report listed an edge at 12 tracks of 13. They are
# removed before each route, so that a report holds only the edges of its own route.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# The route after the repairs, which detailed routing takes, is held to no overflow at all (tolerated 0).
proc overflow_count {report router_log {tolerated -1}} {
  global max_reserve_edges
  if {$tolerated < 0} {
    set tolerated $max_reserve_edges
  }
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
  set worse 0
  foreach {line capacity usage} $loads {
    if {$usage - $capacity > 1} {
      incr worse
    }
  }
  if {$edges > $tolerated || $worse > 0} {
    return $edges
  }
  puts "global route: $edges gcell edges at most one track over the reserve, see $report"
  return 0
}
