# Detailed placement stage

source flow/open.tcl
source flow/save.tcl

open_stage 5_global_place
estimate_parasitics -placement

# Port buffers, then slew, load and fanout repair
buffer_ports
# Keep each port's net to its port buffer alone, so that later repairs neither put hold cells ahead of
# the buffer nor take the buffer out (run 014: cfg_park[4] and cfg_park[6] met logic with no buffer,
# after the tree stage's hold cells stood ahead of their buffers and global route's repair removed them)
set kept_port_nets 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach port [get_ports -filter "direction == input || direction == output" *] {
  if {[get_name $port] in $clock_ports} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_name $port]]
  if {$net ne "NULL" && [$net getITermCount] == 1 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr kept_port_nets
  }
}
puts "report: $kept_port_nets port nets kept to their port buffers"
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
