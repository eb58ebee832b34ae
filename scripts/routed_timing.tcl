# Slack of a routed level at one corner

source flow/open.tcl
source $::env(ROUTE_HOOK)

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Open the detailed route at the corner
set ::clock_tree_built 1
open_stage 9_detail_route $corner
set_propagated_clock [all_clocks]

# Time the extracted wires
extract_routed $platform/rcx_patterns.rules
recenter_ports

# Write the worst paths and the worst slacks
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$corner.hold.rpt
report_worst_slack -max -digits 1 > $report_dir/$corner.slack
report_worst_slack -min -digits 1 >> $report_dir/$corner.slack
puts [format "routed: %s %s setup WNS %.1f ps, hold WNS %.1f ps, in %s" $level $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $report_dir]
