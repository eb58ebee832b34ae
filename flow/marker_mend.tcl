# Marker mending on the routed database, the last step of the ECO stage
#
# The repair rounds, the marker repair and hold mending leave shorts where wires crowd along an SRAM
# pin edge (run 020p: nine shorts and five other markers in one 5 x 19 um strip at the east
# channel's west edge, which failed sign-off's routing and lvs). Each pass checks the rules, takes
# the wires off every net that a marker names, routes those nets again from new guides and mends
# the markers that are left. Nets of the level's ports are kept: their markers lie at the fixed pins
# on the edge, where a new route of the same pin meets the same rule.
#
# Settings: marker_mend_passes; the stage's routing layers and route time bound.

proc marker_nets {report_file} {
  set block [ord::get_db_block]
  set names {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach token [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $token -> name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $report
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker mend: the report names net $name, which the design does not hold"
    }
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set block [ord::get_db_block]
for {set pass 1} {$pass <= $marker_mend_passes} {incr pass} {
  set report_file $build_dir/reports/10_marker_mend_$pass.rpt
  drt::check_drc -output_file $report_file
  set nets [marker_nets $report_file]
  puts "report: marker mend pass $pass, [llength $nets] nets in markers"
  if {[llength $nets] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_detailed $min_routing_layer $max_routing_layer $build_dir/reports/10_marker_mend_route_$pass.rpt \
    $route_time_limit
  eco_finish_route 3
  filler_placement $filler_cells
  global_connect
}
drt::check_drc -output_file $build_dir/reports/10_marker_mend_final.rpt
puts "report: marker mend left [llength [marker_nets $build_dir/reports/10_marker_mend_final.rpt]] nets in markers"
check_placement -verbose
eco_check_wiring
extract_routed $platform/rcx_patterns.rules
recenter_ports
