# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock pin back through buffers, inverters and clock gates to its port
# Returns the port and whether an odd number of inverters lies between, which makes the flop a
# falling-edge one.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list "" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" 0]
    }
  }
  return [list "" 0]
}

# The net that a chain element drives on, made if the output is open
proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Move an input pin onto a new net
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Drive a scan output port from the last element, in place of its tie-off
proc drive_port {port net index} {
  global block db
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set location [[$block findBTerm $port] getBBox]
  $buffer setLocation [$location xMin] [$location yMin]
  $buffer setPlacementStatus PLACED
}

# Collect the scan elements by clock root, each with its chain input pin and output pin
set elements [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    set input [$mux findITerm A2]
  } else {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root falling
  if {$root ni $scan_clocks} {
    error "scan: [$inst getName] is clocked from '$root', which has no chains"
  }
  lassign [$inst getLocation] x y
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend elements $root [list $x $y [$inst getName] $input [$inst findITerm QN] $clock_net $falling]
}

# Order a stripe in windows along y, and within each window by clock net
# A chain link between registers of two clock gates sees the on-chip variation of both branches
# of the tree below the gates, which at the fast corner costs more than the link's own delay.
# Links inside one gate's branch share its tree, so most links need no hold cells.
proc order_stripe {stripe descending} {
  global scan_window block
  set window_size [expr {$scan_window * [$block getDbUnitsPerMicron]}]
  set windows [dict create]
  foreach element $stripe {
    dict lappend windows [expr {int([lindex $element 1] / $window_size)}] $element
  }
  set order [lsort -integer [dict keys $windows]]
  if {$descending} {
    set order [lreverse $order]
  }
  set ordered {}
  foreach window $order {
    set members [lsort -integer -index 1 [dict get $windows $window]]
    if {$descending} {
      set members [lreverse $members]
    }
    set groups [dict create]
    foreach element $members {
      dict lappend groups [lindex $element 5] $element
    }
    dict for {clock_net group} $groups {
      lappend ordered {*}$group
    }
  }
  return $ordered
}

# Cut the elements of each clock into chains of equal length, in stripes across the core
foreach root $scan_clocks {
  set members [lsort -integer -index 0 [dict get $elements $root]]
  set chains [dict get $scan_chain_ranges $root]
  set first [lindex $chains 0]
  set count [expr {[lindex $chains 1] - $first + 1}]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $members $from $to]
    set stripe [order_stripe $stripe [expr {$chain % 2}]]

    # A chain must not end on the first stage of a synchronizer, so that one moves a place up
    set last [lindex $stripe end]
    if {[llength $stripe] > 1 && [string match $sync_first_stage_pattern [string map {\\ {}} [lindex $last 2]]]} {
      set stripe [linsert [lrange $stripe 0 end-1] end-1 $last]
    }

    # Move the falling-edge flops to the end of the chain
    # The first of them then shifts in the same cycle as the flop before it and every other one takes
    # a cycle, so the chain shifts one cycle fewer than it holds flops however many fall. Spread
    # among rising-edge flops, each would drop a cycle.
    set rising {}
    set falling {}
    foreach element $stripe {
      if {[lindex $element 6]} {
        lappend falling $element
      } else {
        lappend rising $element
      }
    }
    dict set chain_members [expr {$first + $chain}] [concat $rising $falling]
  }
}

# Stitch each chain
# The RTL already runs chains below block_chains through the hardened blocks, so the level's own
# flops follow the last block's scan output.
set last_block {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "issue_partition"} {
    lappend last_block [$inst getName]
  }
}
set last_block [lindex [lsort -dictionary $last_block] end]
set stitched 0
dict for {chain stripe} $chain_members {
  if {$chain < $block_chains} {
    set net [output_net [[$block findInst $last_block] findITerm "scan_out\[$chain\]"]]
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  foreach element $stripe {
    reconnect [lindex $element 3] $net
    set net [output_net [lindex $element 4]]
    incr stitched
  }
  drive_port "scan_out\[$chain\]" $net $chain
  puts [format "report: chain %d holds %d flops" $chain [llength $stripe]]
}
puts "report: stitched $stitched flops into [dict size $chain_members] chains"
