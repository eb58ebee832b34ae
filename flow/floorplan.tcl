# Floorplan stage

source flow/open.tcl
source flow/save.tcl

load_libraries
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

# Outline, macros and pins of the level
source flow/$level/floorplan.tcl

# Taps in every row, clear of the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_design_area
save_stage 2_floorplan
