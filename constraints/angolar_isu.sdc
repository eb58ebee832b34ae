# Angolar-ISU cluster constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
}

if {$mode eq "shift"} {
  set period 10000.0
  set tck_period 10000.0
  set test_level 1
} else {
  set period 909.0
  set tck_period 20000.0
  set test_level 0
}

# Core clock
create_clock -name clk -period $period [get_ports clk]

# AXI clock
# clk_axi is the output of the clock gate in the spine, which axi_phase opens on every second clk edge.
# In shift the scan enable holds the gate open, so clk_axi then follows clk edge for edge.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
if {$mode eq "shift"} {
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 3} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
} else {
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
}

# Test clock
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Hold scan_en at its level in the mode, so that functional and shift paths are timed apart.
set_case_analysis $test_level [get_ports scan_en]
# Hold test_mode at the same level, since the tester drives it with scan_en in shift.
set_case_analysis $test_level [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The chip drives every input, the clocks included, from a BUFx4 in the channel beside the cluster.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each output sees about 50 um of channel wire (0.19 fF/um) and one register input (0.6 fF).
set_load 10.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Decoded ops, operands, writeback and the memory port
set outside [at_mean_arrival clk]
foreach {patterns budget} {
  {op_*} 360.0
  {opnd*} 320.0
  {wb*} 320.0
  {mem_*} 455.0
  {axi_phase} 360.0
} {
  set delay [expr {$budget / 909.0 * $period}]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Scan chains 0 to 15 on clk
# The tester strobes scan pins at 40% of the period in either mode.
set scan_budget [expr {0.4 * $period}]
set clock_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clock_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max $scan_budget $clock_scan_inputs
set_input_delay {*}$outside -min 0 $clock_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clock_scan_outputs
set_output_delay {*}$outside -min 0 $clock_scan_outputs

# AXI4-Lite slave
set outside_axi [at_mean_arrival clk_axi]
set axi_budget [expr {820.0 / 909.0 * $period}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside_axi -max $axi_budget $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max $axi_budget $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Test access port and chain 16 on tck
# The board's TAP controller launches and strobes at 40% of the tck period.
set outside_tck [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]
set tap_inputs [get_ports {tms tdi scan_in[16]}]
set tap_outputs [get_ports {tdo scan_out[16]}]
set_input_delay {*}$outside_tck -max $tap_budget $tap_inputs
set_input_delay {*}$outside_tck -min 0 $tap_inputs
set_output_delay {*}$outside_tck -max $tap_budget $tap_outputs
set_output_delay {*}$outside_tck -min 0 $tap_outputs

# Asynchronous resets
# rst_n and trst_n are asynchronous at the port. Their arrival counts from clk and tck, and the
# bound below replaces the clock-based check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# Bound rst_n to one clk period up to its synchronizer, so the release reaches both stages in one cycle.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Bound trst_n to one clk period to the TAP's reset pins, which lie next to the north edge.
set_max_delay 909 -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold relation to tck.
set_false_path -hold -from [get_ports trst_n]

# Clock domain crossings
# tck to clk carries only the start request into its two-flop synchronizer, so a change may take any
# time up to one clk period to reach the first stage. The request flop is clocked on the falling
# edge of tck, and -ignore_clock_latency counts the bound from its clock pin, whichever edge launches.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The TAP holds the request until it is acknowledged, so tck to clk has no hold check.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Bound clk to tck the same way. It carries the acknowledge and the six status bits into their
# synchronizers, and the held fail bits into the capture.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The synchronizers take any level, and the fail bits stay unchanged while the TAP's synchronized
# done bit can let them through, so clk to tck has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Scan ports in func
if {$mode eq "func"} {
  # With scan_en low no flop captures its SI pin, so nothing from scan_in is captured in func.
  # Hold stays timed, so that the layout's hold repair also pads the chain inputs for shift.
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out is read by the tester in shift alone, so the last flop of a chain has no func path out.
  set_false_path -to [get_ports scan_out*]
  # A partition's scan_out only feeds the next link's SI pin, which no flop captures with scan_en low.
  # Hold stays timed, for the links in shift.
  set_false_path -setup -through [get_pins u_partition*/scan_out*]
}
