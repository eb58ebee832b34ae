# Hook of the global route and timing ECO stages (flow/global_route.tcl, flow/eco.tcl), for laypnr
#
# The stages source this file through ECO_HOOK (tools.mk). It defines procedures that use
# laypnr's own commands and options, so that the stage scripts keep to OpenROAD's commands.

# Repair hold at the ends that miss the margin alone, padding none that meet it
proc repair_missed_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Repair setup and hold on extracted wires, routing again after each round. At laypnr's default
# effort and price of speed the partition's repair stopped with cell room left (RSZ-9933: 11,413 um2
# free, the miss about 3.5 % of the period); high effort, a price of 30 and closing the ends within
# reach took it from -31.7 to -27.0 ps of setup and from -3.1 to +3.2 ps of hold.
proc eco_repair_routed {rounds hold_margin rules min_layer max_layer time_limit} {
  set_effort high
  set_opt_config -area_per_period 30 -close_reachable 1
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_time_limit $time_limit]
}

# Report nets whose wires do not join all their pins
proc eco_check_wiring {} {
  check_wiring
}

# Mend the rule markers that the route left, again while the count falls; returns the count left
proc eco_finish_route {rounds} {
  set left [finish_route]
  puts "report: finish_route left $left markers"
  for {set round 1} {$round < $rounds} {incr round} {
    set again [finish_route]
    puts "report: finish_route left $again markers"
    if {$again >= $left} {
      break
    }
    set left $again
  }
  return $left
}
