# Grid drop estimate

source flow/open.tcl

# Read the SRAM views without their placeholder power, as the power runs do
set ::memory_libs [lmap name {fakeram7_64x256 fakeregfile_64x64} {file normalize build/power/liberty/$name.lib}]
foreach file $::memory_libs {
  if {![file exists $file]} {
    puts "grid_estimate: FAIL, $file is missing (make power-liberty)"
    exit 1
  }
}
set body [string map [list {$lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib} {{*}$::memory_libs}] [info body load_libraries]]
proc load_libraries [info args load_libraries] $body

open_stage $::env(STAGE) typical
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Replace the grid with the script that GRID names
if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  source $::env(GRID)
  pdngen
}

# Solve the drop of VDD fed over the top straps
# Activity is the timer's default, so the figure only ranks grids against each other.
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 0.7
set out $build_dir/reports/grid_estimate_[file rootname [file tail [expr {[info exists ::env(GRID)] ? $::env(GRID) : "stage"}]]]
analyze_power_grid -net VDD -source_type STRAPS -voltage_file $out.csv

# Report the worst drops and how many pins exceed 0.3% and 0.4%
set drops {}
set csv [open $out.csv]
gets $csv
while {[gets $csv line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  lappend drops [list [expr {100.0 * (0.7 - $volts) / 0.7}] $inst $x $y]
}
close $csv
set drops [lsort -real -decreasing -index 0 $drops]
set over_3 [llength [lsearch -all -inline -regexp [lmap item $drops {expr {[lindex $item 0] > 0.3}}] 1]]
set over_4 [llength [lsearch -all -inline -regexp [lmap item $drops {expr {[lindex $item 0] > 0.4}}] 1]]
puts [format "grid_estimate: worst %.3f%%, %d pins over 0.3%%, %d over 0.4%%" [lindex $drops 0 0] $over_3 $over_4]
foreach item [lrange $drops 0 4] {
  puts [format "grid_estimate:   %.3f%% at %s (%s, %s)" {*}$item]
}

# Route globally over the new grid
if {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "1"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose
}
