# Clock tree stage

source flow/open.tcl
source flow/save.tcl

open_stage 6_detail_place {slow fast}
estimate_parasitics -placement

# Clock wires on M5, whose resistance is a third of the platform's average
set_wire_rc -clock -layer M5

# Copy the clock gates next to their registers, so that each gate's clock pin
# comes late in the tree and the enable paths keep most of the cycle
set skew_options {}
if {[info exists clock_max_skew]} {
  set skew_options [list -max_skew $clock_max_skew]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clone_clock_gates {*}$skew_options
set_propagated_clock [all_clocks]

# The tree builder meets a hardened block's latest register, but port budgets count from the
# mean arrival. Buffers before each block's clock pin move the mean of its registers (the pin's
# arrival plus the view's mean tree delay) onto the mean of the spine's registers.
if {[info exists block_tree_mean]} {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  estimate_parasitics -placement
  set spine_mean [mean_clock_arrival clk]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst getName]/clk
    for {set i 0} {$i < $block_clock_buffers_max} {incr i} {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {$arrival + $block_tree_mean + 10.0 >= $spine_mean} {
        break
      }
      set buffer [insert_buffer -buffer_cell $block_clock_buffer -load_pins [list $pin] \
        -buffer_name [$inst getName]_clock_delay]
      # Keep the chain through timing repair, which else takes hand-placed buffers out
      if {[catch {$buffer setDoNotTouch 1}]} {
        set_dont_touch [get_cells $buffer]
      }
      estimate_parasitics -placement
    }
    puts [format "report: %s clock pin at %.1f ps after %d buffers, spine mean %.1f ps" \
      [$inst getName] [get_property [get_pins $pin] arrival_max_rise] $i $spine_mean]
  }
  detailed_placement
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
recenter_ports
estimate_parasitics -placement

# Repair slew and load again, since copied clock gates stand far from the scan_en tree that placement
# built (run 011: 1.86 ns at the copies' SE pins, behind INVxp33 repeaters)
repair_design -case_ports

repair_timing -setup -repair_tns 100
# Free the hold buffers for hold repair alone, since setup repair would use them as slow repeaters
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/7_cts.skew.rpt
report_stage_timing 7_cts
save_stage 7_cts
