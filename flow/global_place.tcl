# Global placement stage

source flow/open.tcl
source flow/save.tcl

open_stage 4_scan_swap

# Keep a bare wire on ports that run straight to a partition pin, since the partition's own port
# buffer drives them. This comes before placement, whose timing repair else buffers these nets and
# the buffers then stay (run 016q: a buffer 34 um off opnd4_data[776] gave 1.9 ns of setup miss).
foreach pattern $unbuffered_ports {
  set_dont_touch [get_nets $pattern]
}

# The partition's first placement goes by wires and routes alone. With timing weights, the placer
# drew the queue entries of the east lanes' north band to their output registers in the crowded
# north-west corner, away from the crossbar at the east channel's north end (run 020: global route
# overflow 17,318 tracks with the weights, 8,280 without them). The top's keeps them: by wires alone
# the request merge, with three 1,050-bit inputs and one output, stood 300 um from its memory ports on
# the south edge (run 020t: mem_req_ready into its gate enables -118 ps at sign-off); with them,
# 180 um, and the ECO stage read the enables at -39 ps (run 021's trial on 020p's views).
if {$first_place_timing} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -routability_driven -density $place_density
}

# Stitch the chains on the first placement, then let the placer take in the new nets, with timing
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing 5_global_place
save_stage 5_global_place
