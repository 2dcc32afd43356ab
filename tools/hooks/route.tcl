# overflow that the router's own log gives in its final congestion table, or -1 where the log has none
proc router_final_overflow {text} {
  set found -1
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set found $total
    }
  }
  return $found
}
