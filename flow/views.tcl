# Partition views

source flow/open.tcl
source $::env(ROUTE_HOOK)

set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The latest database that a stage wrote
set stage 6_detail_place
set newest [file mtime $build_dir/$stage.odb]
foreach later {7_cts 8_global_route 9_detail_route 10_eco final/final} {
  set file $build_dir/$later.odb
  if {[file exists $file] && [file mtime $file] >= $newest} {
    set stage $later
    set newest [file mtime $file]
  }
}

# Views are timed without the port drivers, since the top's own cells drive the partition
set constraints [open constraints/$level.sdc]
set text [read $constraints]
close $constraints
set views_sdc [open $view_dir/${level}_views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $views_sdc $line
  }
}
close $views_sdc

# Port budgets follow the tree once it is built
if {$stage ne "6_detail_place"} {
  set ::clock_tree_built 1
}
open_stage $stage $corner $view_dir/${level}_views.sdc
if {$stage eq "6_detail_place"} {
  estimate_parasitics -placement
} elseif {$stage in {7_cts 8_global_route}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics [expr {$stage eq "7_cts" ? "-placement" : "-global_routing"}]
} else {
  set_propagated_clock [all_clocks]
  # Hand the extraction to the timer, which else times the views without wires (run 011's clock tree
  # read 265 ps here against 454 ps from the final SPEF)
  extract_routed $platform/rcx_patterns.rules
}
if {$stage ne "6_detail_place"} {
  recenter_ports $view_dir/${level}_views.sdc
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# Write the mean tree delay of the registers, which the top's tree is balanced to
if {$corner eq "slow" && $stage ne "6_detail_place"} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set tree_file [open $view_dir/${level}_clock.tcl w]
  puts $tree_file "# Mean clock tree delay of the registers at the slow corner, in ps, from $stage"
  puts $tree_file [format "set block_tree_mean %.1f" [expr {$total / $count}]]
  close $tree_file
  puts [format "report: mean register tree delay %.1f ps over %d registers" [expr {$total / $count}] $count]
}
puts "report: views of $level from $stage at the $corner corner"
