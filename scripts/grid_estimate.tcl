# Grid drop estimate
# Redraws the power grid of a placed stage from another grid script and reports the drop of VDD
# fed over the top straps, with the default switching activity. Only for comparing grids.

source flow/open.tcl

# Read the SRAM views without their placeholder power, as the power runs do
set body [string map [list {$lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib} {{*}$::env(MACRO_LIBS)}] [info body load_libraries]]
proc load_libraries [info args load_libraries] $body

open_stage $::env(STAGE) typical
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Replace the grid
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

# Solve the drop
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 0.7
set out $build_dir/reports/grid_estimate_[file rootname [file tail [expr {[info exists ::env(GRID)] ? $::env(GRID) : "stage"}]]]
analyze_power_grid -net VDD -source_type STRAPS -voltage_file $out.csv

# Route globally over the new grid
if {[info exists ::env(ROUTE)] && $::env(ROUTE) eq "1"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
}
