# Hook of the detailed route, ECO, final and view stages, for laypnr
#
# The stages source this file through ROUTE_HOOK (tools.mk). Its procedures hold laypnr's own
# options of detailed_route and extract_parasitics, so that the stage scripts keep to OpenROAD's.

# Route in detail, stopping at a wall-clock bound in seconds, and after end_iter of the router's
# iterations where that is given or ROUTE_END_ITER is set (which wins). A bound by iterations ends at
# the same layout on any machine at a fixed thread count; a bound by time ends where the machine's
# speed puts it.
proc route_detailed {min_layer max_layer report time_limit {end_iter ""}} {
  set bound {}
  if {[info exists ::env(ROUTE_END_ITER)]} {
    set end_iter $::env(ROUTE_END_ITER)
  }
  if {$end_iter ne ""} {
    set bound [list -droute_end_iter $end_iter]
  }
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $report -verbose 1 -droute_time_limit $time_limit {*}$bound
}

# Extract the routed wires and hand them to the timer
# A route that still holds shorts or opens would stop the extraction without -allow_connection_faults.
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
}

# Extract the routed wires for a SPEF alone
proc extract_connected {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
