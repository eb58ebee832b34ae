# Output port buffers back from delay cells, in the ECO stage ahead of hold mending
#
# Hold repair may size an output's port buffer into a hold cell, whose slow edge then drives the
# port: run 021p's opnd_data[700] left its partition through an HB2xp67, with 0.354 ns of slew at
# the partition's 6 fF and 0.482 ns at the top, against the limit of 0.32 ns. Each such buffer gets
# the port buffer cell back, its wires are routed again, and hold mending then puts any delay that
# the port needs ahead of the buffer.
#
# Settings: port_buffer_cell, the cell to set back; port_delay_cells, the masters that count as delay
# cells (glob patterns).

set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer_cell]
if {$port_master eq "NULL"} {
  error "port buffers: no master $port_buffer_cell"
}
set restored {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  foreach pattern $port_delay_cells {
    if {[string match $pattern $master_name] && [lsearch -exact $restored $inst] < 0} {
      lappend restored $inst
      puts "report: port buffer [$inst getName] of [$bterm getName] set back from $master_name"
    }
  }
}
puts "report: [llength $restored] output port buffers set back from delay cells"

if {[llength $restored] > 0} {
  remove_fillers
  global_route -start_incremental
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $restored $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend standing $inst
    }
  }
  foreach inst $restored {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    $inst swapMaster $port_master
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  route_detailed $min_routing_layer $max_routing_layer $build_dir/reports/10_port_buffers_drc.rpt $route_time_limit
  eco_finish_route 3
  filler_placement $filler_cells
  global_connect
  extract_routed $platform/rcx_patterns.rules
  recenter_ports
}
