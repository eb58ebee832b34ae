# Final stage

source flow/open.tcl
source $::env(ROUTE_HOOK)

set ::clock_tree_built 1
open_stage 10_eco
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
file mkdir $final_dir

# Database, layout, netlist and constraints of the hand-off
write_db $final_dir/final.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
write_sdc $final_dir/$level.sdc

extract_connected $platform/rcx_patterns.rules
write_spef $final_dir/$level.spef
puts "report: final views of $level in $final_dir"
