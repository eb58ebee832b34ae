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
if {[info exists clock_buffer_distance]} {
  lappend skew_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clone_clock_gates {*}$skew_options
set_propagated_clock [all_clocks]

# Clock the memories ahead of the registers, so that their inputs meet hold without delay cells
if {[info exists memory_clock_lead]} {
  source flow/memory_clock.tcl
}

# Balance the spine's registers to the hardened blocks' registers
# The tree builder hangs each block's clock pin where the pin meets the spine's latest register, but
# the block's registers come a whole block tree later (run 011: pins at 338 ps, block tree 467 ps,
# spine mean 617 ps). Buffers on every branch that leaves a block's clock path delay the spine's
# registers until their mean arrival meets that of the blocks' registers.
if {[info exists block_tree_mean]} {
  estimate_parasitics -placement

  # Mean arrival of the blocks' registers and of the spine's registers, at the slow corner
  proc register_means {} {
    set spine_total 0.0
    set spine_count 0
    set block_total 0.0
    set block_count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
      set arrival [get_property $pin arrival_max_rise]
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set block_total [expr {$block_total + $arrival + $::block_tree_mean}]
        incr block_count
      } else {
        set spine_total [expr {$spine_total + $arrival}]
        incr spine_count
      }
    }
    list [expr {$spine_total / $spine_count}] [expr {$block_total / $block_count}]
  }

  # Nets and buffers on the clock paths of the blocks
  set block [ord::get_db_block]
  set path_nets {}
  set path_insts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [lsearch -exact $path_nets $net] < 0} {
      lappend path_nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      lappend path_insts [$driver getInst]
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
  }

  # Branches that leave those paths towards the spine's registers
  set branch_pins {}
  foreach net $path_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $path_insts $inst] >= 0 || [[$inst getMaster] isBlock]} {
        continue
      }
      lappend branch_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }

  # Add one buffer to every branch at a time, until the means meet
  lassign [register_means] spine_mean block_mean
  puts [format "report: spine registers at %.1f ps, block registers at %.1f ps, %d branches leave the blocks' clock paths" \
    $spine_mean $block_mean [llength $branch_pins]]
  set step 0
  while {$spine_mean + 5.0 < $block_mean && $step < $spine_delay_buffers_max} {
    incr step
    set index 0
    foreach pin $branch_pins {
      incr index
      set name spine_clock_delay_${step}_$index
      set buffer [insert_buffer -buffer_cell $spine_delay_buffer -load_pins [list $pin] \
        -buffer_name $name -net_name ${name}_net]
      # Keep the chain through timing repair, which else takes hand-placed buffers out
      if {[catch {$buffer setDoNotTouch 1}]} {
        set_dont_touch [get_cells $name]
      }
    }
    estimate_parasitics -placement
    lassign [register_means] spine_mean block_mean
    puts [format "report: spine registers at %.1f ps after %d buffers a branch" $spine_mean $step]
  }
  detailed_placement
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
recenter_ports
estimate_parasitics -placement

# Repair slew and load again, since copied clock gates stand far from the scan_en tree that placement
# built (run 011: 1.86 ns at the copies' SE pins, behind INVxp33 repeaters). Case analysis makes the
# scan_en and test_mode nets constant, so the timer gives them no slew and repair passes them by, and
# Liberty sets no slew limit on many pins: both are lifted for this repair (run 012: 730 pins over).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_transition $max_slew [current_design]
estimate_parasitics -placement
repair_design
recenter_ports
estimate_parasitics -placement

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
