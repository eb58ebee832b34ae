# Detailed route stage

source flow/open.tcl
source flow/save.tcl
source $::env(ROUTE_HOOK)

set ::clock_tree_built 1
open_stage 8_global_route
set_propagated_clock [all_clocks]

# Take a tighter bound from the environment, as CI does to stay within its own time
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
  set route_time_limit $::env(ROUTE_TIME_LIMIT)
}
set end_iter ""
if {[info exists route_end_iter]} {
  set end_iter $route_end_iter
}
route_detailed $min_routing_layer $max_routing_layer $build_dir/reports/9_route_drc.rpt $route_time_limit $end_iter

save_stage 9_detail_route

extract_routed $platform/rcx_patterns.rules
recenter_ports
report_stage_timing 9_detail_route
