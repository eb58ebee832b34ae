# Detailed placement stage

source flow/open.tcl
source flow/save.tcl

open_stage 5_global_place
estimate_parasitics -placement

# Port buffers, then slew, load and fanout repair
# Ports that run straight to a partition pin keep a bare wire, since the partition's own port
# buffer drives them.
foreach pattern $unbuffered_ports {
  set_dont_touch [get_nets $pattern]
}
buffer_ports
repair_design -case_ports

# Setup repair at the slow corner
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_detail_place
report_design_area
save_stage 6_detail_place
