# Edits of the routed design go through the layout tool's own session, which places the changed cells,
# routes their nets again, runs detailed routing and extracts.
proc open_routed_edits {} {
  follow_edits
}

proc route_edits {rules} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  puts "eco: routed edits [join [lmap {key value} $result {format "%s %s" $key $value}] {, }]"
  foreach key {violations edges} {
    if {![dict exists $result $key]} {
      error "eco: the routed edits gave no count of $key"
    }
  }
  if {[dict get $result violations] > 0} {
    error "eco: the routed edits left [dict get $result violations] routing violations"
  }
  return [dict get $result edges]
}

proc close_routed_edits {} {
  global_route -end_incremental
}

# hold repair on the routed extraction; the tool reroutes and extracts the nets that it changes, and takes
# back a round that leaves timing worse
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -skip_design -rounds 3 -extract_args [list -ext_model_file $rules]
}
