# The router keeps the congestion markers of its last route that left overflow in the database, and writes them
# into the report of a later route: after the repairs a report listed an edge at 12 tracks of 13. They are
# removed before each route, so that a report holds only the edges of its own route.
proc clear_route_markers_of {block} {
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc clear_route_markers {} {
  clear_route_markers_of [ord::get_db_block]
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

# An incremental route of the ECO stage writes no congestion report of its own, but leaves a marker for each
# edge over in the category "Global route", so the stage clears the markers before each route and counts them
# after it. The edges that the route itself returns count as well, where it gives them.
proc marker_count {block} {
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  set count 0
  set pending [list $category]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr count [llength [$current getMarkers]]
    lappend pending {*}[$current getMarkerCategories]
  }
  return $count
}

proc check_edit_route {block stage {edges 0}} {
  set count [expr {max([marker_count $block], $edges)}]
  if {$count > 0} {
    error "$stage: $count gcell edges over capacity after the incremental route"
  }
}

proc marker_boxes {block} {
  set boxes {}
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return $boxes
  }
  set pending [list $category]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach marker [$current getMarkers] {
      set box [$marker getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pending {*}[$current getMarkerCategories]
  }
  return $boxes
}

proc marker_nets {block} {
  set nets {}
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return $nets
  }
  set pending [list $category]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach marker [$current getMarkers] {
      foreach source [$marker getSources] {
        if {[$source getTypeName] eq "dbNet"} {
          lappend nets [$source getName]
        }
      }
    }
    lappend pending {*}[$current getMarkerCategories]
  }
  return [lsort -unique $nets]
}
