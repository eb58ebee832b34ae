# Partition views

source flow/open.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The latest database, routed if it exists
set stage 6_detail_place
foreach later {9_detail_route final/final} {
  if {[file exists $build_dir/$later.odb]} {
    set stage $later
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

open_stage $stage $corner $view_dir/${level}_views.sdc
if {$stage eq "6_detail_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
puts "report: views of $level from $stage at the $corner corner"
