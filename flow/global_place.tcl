# Global placement stage

source flow/open.tcl
source flow/save.tcl

open_stage 4_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains on the first placement, then let the placer take in the new nets
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing 5_global_place
save_stage 5_global_place
