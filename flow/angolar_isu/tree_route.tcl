# Angolar-ISU cluster clock tree and routing settings

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set hold_margin 5
# Slew that the tree and global route stages repair to, in ps, with scan_en and test_mode free: 40 ps
# inside sign-off's limit, since the routed wires read slower than these stages' estimates (run 018t
# at 320: 24 pins over 0.32 ns at SS, scan enable pins among them, worst 0.377 ns)
set max_slew 280

# Spine delay
# The partition's views step writes the mean tree delay of its registers (block_tree_mean).
set block_tree_file [file dirname $build_dir]/issue_partition/views/issue_partition_clock.tcl
if {[file exists $block_tree_file]} {
  source $block_tree_file
}
set spine_delay_buffer BUFx4_ASAP7_75t_L
set spine_delay_buffers_max 16

# Global route
# Repair slew after hold repair too, as the partition does (run 018t missed slew on 24 pins without it)
set slew_repair_after_hold 1
# Pin access takes tracks on M2 and M3, so only those keep a large reserve
set routing_adjustments {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Detailed route
# Bound the router's wall time, so that a route that does not converge ends with its violations listed
set route_time_limit 2700

