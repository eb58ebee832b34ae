# Standard-cell power from an activity dump

set level $::env(LEVEL)
set database $::env(DATABASE)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set report $::env(REPORT)
source flow/open.tcl

# Read the layout
load_libraries $::env(CORNER)
read_db $database
read_constraints
if {[llength [get_nets -quiet clknet_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# Read the extracted parasitics of a final layout, else estimate them from the placement
set spef [file dirname $database]/$level.spef
if {[string match */final/final.odb $database]} {
  if {![file exists $spef]} {
    puts "power: FAIL, the final layout $database has no SPEF beside it"
    exit 1
  }
  read_spef $spef
  puts "power: parasitics from $spef"
} else {
  estimate_parasitics -placement
}

# Read the window's activity
# The window is given in the dump's own steps, picoseconds.
read_vcd -nets -scope $scope -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS) $activity
report_activity_annotation

report_power -digits 4 -format json > $report
puts "power: $level from $database, activity of $scope in $activity"
