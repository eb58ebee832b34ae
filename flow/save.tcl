# Stage results

# Write the database, then a one-line summary that make prints
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr cells
    }
  }
  puts "report: $stage saved, $cells instances"
}

# Report worst slack, total negative slack and the worst paths of a stage
proc report_stage_timing {stage} {
  global build_dir
  set file $build_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "report: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}
