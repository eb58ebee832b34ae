# Layout picture

set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "angolar_isu"} {
  read_lef [file dirname $build_dir]/issue_partition/views/issue_partition.lef
}
read_def $build_dir/$stage.def

# Draw cells, macros and pins, without the supply nets that would cover them
set resolution 0.25
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build_dir/reports/$stage.png]
