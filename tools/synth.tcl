# Synthesis with gatesyn

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Slow-corner cells, three thresholds
foreach vt {LVT RVT SLVT} {
  read_liberty -dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*} [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Memories and hardened blocks last, since the first library sets the units
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach view [split $::env(BLOCK_LIBS)] {
  read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Register and polarity rules for the sign-off proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources, with the partition as a black box at the top
if {$design eq "angolar_isu"} {
  read_rtl -blackbox issue_partition
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design $design

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$design.sdc

synthesize -effort high
report_results
report_estimate -path_count 4

write_netlist $out_dir/1_synth.v
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 -digits 1 > $out_dir/synth_paths.rpt
