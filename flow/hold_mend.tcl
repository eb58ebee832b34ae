# Hold mending on the routed database

# The repair rounds leave some ends short of hold (RSZ-0064) while hold cells are barred from them,
# mostly scan inputs with hundreds of ps of setup slack (run 017r: 95 ends at FF, worst -12.8 ps).
# Each pass puts one delay cell ahead of each such pin, a hold cell where setup has room for it and
# a small buffer where it has less, then routes the new wires and extracts again.
set block [ord::get_db_block]
for {set pass 1} {$pass <= $hold_mend_passes} {incr pass} {
  # Where the end itself has too little setup room for a delay cell, the cell goes on the latest
  # input pin along the short path that has the room: an output queue register's data input shares
  # its D pin with the late ready input's select, but its leg from the slot register has setup to
  # spare (run 020p: hold -8.8 ps left at 10 such ends, which no pass had mended). An output port's
  # cell goes ahead of its port buffer, so that the port's net stays with its buffer.
  set ends {}
  set taken {}
  set ends_missed 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_mend_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    set end [$path_end endpoint]
    incr ends_missed
    set pins [[$path_end path] pins]
    set chosen ""
    foreach pin $pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      # The walk ends at the start's clock pin, before the clock network
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[get_property $pin is_clock] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        break
      }
      # Nets of ports stay with their port buffers, and nets under dont_touch are not split
      if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set setup [get_property $pin slack_max]
      foreach {room cell} $hold_mend_cells {
        if {$setup > $room} {
          set chosen [list [get_full_name $pin] $cell]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen ne "" && [lsearch -exact $taken [lindex $chosen 0]] < 0} {
      lappend taken [lindex $chosen 0]
      lappend ends {*}$chosen
    }
  }
  puts "report: hold mend pass $pass, $ends_missed ends under $hold_mend_margin ps at the fast corner, [expr {[llength $ends] / 2}] delay cells"
  if {[llength $ends] == 0} {
    break
  }

  # Place the delay cells with every other cell held where it stands
  remove_fillers
  global_route -start_incremental
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  set index 0
  foreach {end cell} $ends {
    set wire [[[sta::sta_to_db_pin [get_pins $end]] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $end] \
      -buffer_name hold_mend_${pass}_$index -net_name hold_mend_net_${pass}_$index
    incr index
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Route the new wires, fill the rows and time them again
  route_detailed $min_routing_layer $max_routing_layer $build_dir/reports/10_hold_mend_drc.rpt $route_time_limit
  eco_finish_route 3
  filler_placement $filler_cells
  global_connect
  extract_routed $platform/rcx_patterns.rules
  recenter_ports
}
check_placement -verbose
eco_check_wiring
