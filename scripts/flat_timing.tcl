# Flat timing across the hierarchy

set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

# Check the inputs
set top_dir $build/angolar_isu/final
set partition_dir $build/issue_partition/final
set inputs [list \
  $top_dir/angolar_isu.v $top_dir/angolar_isu.spef \
  $partition_dir/issue_partition.v $partition_dir/issue_partition.spef \
  constraints/angolar_isu.sdc]
set missing {}
foreach input $inputs {
  if {![file exists $input]} {
    lappend missing $input
  }
}
if {[llength $missing] > 0} {
  puts "flat: FAIL, missing [join $missing {, }]"
  puts "flat: both levels must be routed with parasitics written first"
  exit 1
}

# Read the libraries
set tag [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib*] 0]
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Link both netlists
read_verilog $partition_dir/issue_partition.v
read_verilog $top_dir/angolar_isu.v
link_design -hier angolar_isu
set partitions {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ issue_partition*" u_partition*] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
puts "flat: $corner corner, partitions [join $partitions {, }] linked from their netlist"
if {[llength $partitions] != 6} {
  puts "flat: FAIL, [llength $partitions] partitions linked, 6 expected"
  exit 1
}

# Read the constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
read_sdc constraints/angolar_isu.sdc
set_propagated_clock [all_clocks]

# Keep the partitions' own func exceptions on their scan pins, which the top's constraints do not carry
set_false_path -setup -through [get_pins u_partition*/scan_in*]
set_false_path -through [get_pins u_partition*/scan_out*]

# Derate cells and nets by 5%, and the SRAMs by 10% since they have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Read the parasitics
read_spef $top_dir/angolar_isu.spef
foreach partition $partitions {
  read_spef -path $partition $partition_dir/issue_partition.spef
}

# Judge the slack
set report_dir $build/checks/flat_timing
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$corner.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat: $corner FAIL, see $report_dir"
  exit 1
}
puts "flat: $corner PASS"
