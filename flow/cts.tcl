# Clock tree stage

source flow/open.tcl
source flow/save.tcl

open_stage 6_detail_place
estimate_parasitics -placement

# Clock wires on M5, whose resistance is a third of the platform's average
set_wire_rc -clock -layer M5

# Copy the clock gates next to their registers, so that each gate's clock pin
# comes late in the tree and the enable paths keep most of the cycle
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clone_clock_gates
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/7_cts.skew.rpt
report_stage_timing 7_cts
save_stage 7_cts
