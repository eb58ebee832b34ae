# Detailed route stage

source flow/open.tcl
source flow/save.tcl

set ::clock_tree_built 1
open_stage 8_global_route
set_propagated_clock [all_clocks]

# Take a tighter bound from the environment, as CI does to stay within its own time
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set route_time_limit $::env(ROUTE_TIME_LIMIT)
}
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/9_route_drc.rpt -verbose 1 -droute_time_limit $route_time_limit

save_stage 9_detail_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
recenter_ports
report_stage_timing 9_detail_route
