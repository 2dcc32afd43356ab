source flow/route_checks.tcl
source tools/hooks/route.tcl

set work [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wgu"}] route_checks]
file mkdir $work
set missing $work/missing.rpt
file delete -force $missing
set final_table "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion\n"
set clean_log "${final_table}Total          5657951       1397815           24.71%             0 /  0 /  0\n"
set congested_log "${final_table}Total          5659057       1397285           24.69%             0 /  1 /  1\n"
proc write_report {path loads} {
  set file [open $path w]
  foreach {capacity usage} $loads {
    puts $file "violation type: Vertical congestion\n\tsrcs: net:a net:b\n\tcomment: capacity:$capacity usage:$usage congestion:1"
    puts $file "\tbbox = (69.5400, 85.5000) - (70.1100, 86.0700) on Layer -"
  }
  close $file
}
set one_edge $work/one_edge.rpt
write_report $one_edge {13 14}
set two_tracks $work/two_tracks.rpt
write_report $two_tracks {12 14}
set three_edges $work/three_edges.rpt
write_report $three_edges {13 14 12 13 28 29}
set no_load $work/no_load.rpt
set file [open $no_load w]
puts $file "violation type: Vertical congestion\n\tsrcs: net:a"
close $file
set empty $work/empty.rpt
close [open $empty w]

# case, report, router log, expected count or error
set cases [list \
  "no report, clean log" $missing $clean_log 0 \
  "no report, congested log" $missing $congested_log 1 \
  "no report, no final table" $missing "routing done\n" error \
  "overflowed first route" $one_edge $clean_log 1 \
  "one edge two tracks over" $two_tracks $clean_log 1 \
  "three edges one track over" $three_edges $clean_log 3 \
  "edge without its load" $no_load $clean_log error \
  "empty report" $empty $clean_log error]

set failed 0
foreach {name report log expected} $cases {
  if {[catch {overflow_count $report $log} result]} {
    set got error
  } else {
    set got $result
  }
  if {$got eq $expected} {
    puts "route checks: $name gives $got, as expected"
  } else {
    puts "route checks: $name gives $got, expected $expected"
    incr failed
  }
}

# markers of the ECO stage's incremental routes, on a block of their own
read_lef [file join [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}] \
  lef asap7_tech_1x_201209.lef]
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip checks]
proc add_markers {block kind count} {
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    set category [odb::dbMarkerCategory_createOrReplace $block "Global route"]
  }
  set sub [odb::dbMarkerCategory_createOrReplace $category $kind]
  for {set i 0} {$i < $count} {incr i} {
    odb::dbMarker_create $sub
  }
}
proc edit_route_result {block edges} {
  if {[catch {check_edit_route $block "eco hold repair" $edges} message]} {
    return "error: $message"
  }
  return pass
}

set marker_cases {}
lappend marker_cases "no markers" [edit_route_result $block 0] pass
lappend marker_cases "route gives one edge, no markers" [edit_route_result $block 1] \
  "error: eco hold repair: 1 gcell edges over capacity after the incremental route"
add_markers $block "Vertical congestion" 2
add_markers $block "Horizontal congestion" 1
lappend marker_cases "three markers in two kinds" [edit_route_result $block 0] \
  "error: eco hold repair: 3 gcell edges over capacity after the incremental route"
clear_route_markers_of $block
lappend marker_cases "markers cleared" [edit_route_result $block 0] pass
foreach {name got expected} $marker_cases {
  if {$got eq $expected} {
    puts "route checks: $name gives $got, as expected"
  } else {
    puts "route checks: $name gives $got, expected $expected"
    incr failed
  }
}

set total [expr {[llength $cases] / 4 + [llength $marker_cases] / 3}]
if {$failed > 0} {
  puts "route checks: $failed of $total cases wrong"
  exit 1
}
puts "route checks: all $total cases right"
