# Timing ECO stage

source flow/open.tcl
source flow/save.tcl
source flow/$level/eco.tcl

set ::clock_tree_built 1
open_stage 9_detail_route {slow fast}
set_propagated_clock [all_clocks]

# Free the filler sites for new and resized cells
remove_fillers

# Repair on extracted wires, routing each round again
repair_routed_timing -rounds $eco_rounds -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit]

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_wiring

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults -for_timing
recenter_ports
report_stage_timing 10_eco
save_stage 10_eco
