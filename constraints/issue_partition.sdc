# Issue partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
}

if {$mode eq "shift"} {
  set period 10000.0
  set test_level 1
} else {
  set period 909.0
  set test_level 0
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAM views are typical only, so their arcs get 10% in both directions.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads
# Every input, clk included, is driven by the spine's BUFx4 at the near end of the channel wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each output sees about 30 um of M4 and M5 (0.19 fF/um) and one register input (0.6 fF) in the spine or the lanes.
set_load 6.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inner edge
# A register in the spine slice and its wire take 60% of the period, the partition the other 40%.
set inner_budget [expr {0.6 * $period}]
set inner_inputs [get_ports -filter "direction == input" {op_* mreq_* lret_* qcredit* cfg_* bist_* rst_n scan_en test_mode scan_in*}]
set inner_outputs [get_ports -filter "direction == output" {op_* mreq_* qpop* stat_* bist_* scan_out*}]
set_input_delay {*}$outside -max $inner_budget $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max $inner_budget $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# Outer edge
# Operand and writeback pins abut the cluster edge, so they carry the cluster's own 320 ps budget.
# At the cluster these ports are timed from a spine register on another branch of the tree, whose
# 5% derates cost about 40 ps each way (run 016: writeback hold -25 ps, operand output setup -40 ps
# and opnd_ready setup -53 ps at the cluster, each met in the partition), so the partition keeps
# that much of the budget in hand at both ends.
set outer_margin 40.0
set outer_budget [expr {320.0 / 909.0 * $period}]
set outer_inputs [get_ports -filter "direction == input" {opnd_* wb_*}]
set outer_outputs [get_ports -filter "direction == output" {opnd_* wb_*}]
set_input_delay {*}$outside -max [expr {$outer_budget + $outer_margin}] $outer_inputs
set_input_delay {*}$outside -min [expr {-$outer_margin}] $outer_inputs
set_output_delay {*}$outside -max [expr {$outer_budget + $outer_margin}] $outer_outputs
set_output_delay {*}$outside -min [expr {-$outer_margin}] $outer_outputs

# Scan ports in func
if {$mode eq "func"} {
  # With scan_en low no flop captures its SI pin, so nothing from scan_in is captured in func.
  # Hold stays timed, so that the layout's hold repair also pads the chain inputs for shift.
  set_false_path -setup -from [get_ports scan_in*]
  # scan_out is read by the tester in shift alone, so the last flop of a chain has no func path out.
  set_false_path -to [get_ports scan_out*]
}
