# Timing ECO stage

source flow/open.tcl
source flow/save.tcl
source flow/$level/eco.tcl
# The repair and wiring check procedures, from the tools' hook
source $::env(ECO_HOOK)
source $::env(ROUTE_HOOK)

set ::clock_tree_built 1
open_stage 9_detail_route {slow fast}
set_propagated_clock [all_clocks]
set_max_transition $eco_max_slew [current_design]

# Free the filler sites for new and resized cells
remove_fillers

# Bring the hardened blocks' clock pins together, ahead of the repair
if {[info exists block_clock_trim]} {
  source flow/block_clock.tcl
}

# Repair on extracted wires, routing each round again
eco_repair_routed $eco_rounds $eco_hold_margin $platform/rcx_patterns.rules \
  $min_routing_layer $max_routing_layer $route_time_limit

# Mend the rule markers that the route left
eco_finish_route 3

# Fill the rows again, row end keep-outs included, since fillers draw no current
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose
eco_check_wiring

extract_routed $platform/rcx_patterns.rules
recenter_ports

# Set output port buffers back from delay cells, ahead of hold mending
if {[info exists port_buffer_cell]} {
  source flow/port_buffers.tcl
}

# Mend the hold ends that the repair left
if {[info exists hold_mend_cells]} {
  source flow/hold_mend.tcl
}

# Route again the nets that markers name
if {[info exists marker_mend_passes]} {
  source flow/marker_mend.tcl
}
report_stage_timing 10_eco
save_stage 10_eco
