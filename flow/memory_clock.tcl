# Early clock branch for the memories
#
# Sourced by the clock tree stage once the tree is built, in a session with the slow and the fast
# corner loaded. The SRAM and register file inputs need 50 ps of hold at every corner, and their
# write data come from registers through one gate, so with the memories' clock pins balanced to the
# registers nearly every such input needs a delay cell (trial 013e: 7,608 hold cells, 1,858 of them
# right at SRAM write data pins, in the channels that global routing finds full). Clocking
# the memories ahead of the registers meets that hold instead, and gives their read paths the time.
#
# For each memory clock pin, the branch that the tree builder drew to it is taken out, and the pin is
# fed by a buffer of its own beside the pin. That buffer's input joins the net of the same tree (below
# the same clock gate, through buffers only) whose driver stands within memory_clock_reach (um) of the
# pin and whose early arrival at the fast corner is the latest that still lies memory_clock_lead (ps)
# ahead of the registers' mean early arrival, with room for the new buffer. Wires in ASAP7 are slow
# (100 um of M5 takes some 90 ps with a pin at its end), so the branch has to start close by. Pins that
# come out short of the lead are moved to an earlier net, a few rounds.
#
# Settings: memory_clock_lead (ps), memory_clock_pins (pin names on macros), memory_clock_buffer,
# memory_clock_buffer_delay (ps, allowance for the new buffer and its wire at the fast corner),
# memory_clock_reach (um), memory_clock_rounds, memory_clock_tolerance (ps short of the lead that
# a pin may end); optional memory_clock_trim (ps over the lead that a pin may end before it gets a
# delay buffer) and memory_clock_trim_rounds.

set memory_block [ord::get_db_block]

# The early (hold) arrival of a pin, the least over the loaded corners, which is the fast corner's
proc memory_clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_min_rise
}

proc memory_clock_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "memory clock: no register clock pins found"
  }
  expr {$total / $count}
}

# Take out buffers that drive nothing any more, up the branch from a net
proc memory_clock_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Keep a new buffer through later repair, which else may take it out or resize it away
proc memory_clock_touch {buffer flag} {
  $buffer setDoNotTouch $flag
}

# The net at the top of a pin's buffer branch: driven by a clock gate, another cell or a port
proc memory_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# The nets of the buffer tree below a root net, each as {net driver x y arrival}, the driver's place in um
proc memory_clock_candidates {root} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      set arrival [memory_clock_arrival [$inst getName]/[[$driver getMTerm] getName]]
      lappend result [list $net $driver [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match memory_clock_buf_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $result
}

# The latest candidate net that still meets a target arrival, nearest the pin first. A net far up the
# tree carries every branch below it, so the search widens only when no near net is early enough, and
# takes the earliest near net when none is.
proc memory_clock_pick {candidates x y target} {
  set reaches [list $::memory_clock_reach [expr {2 * $::memory_clock_reach}] [expr {4 * $::memory_clock_reach}]]
  foreach reach $reaches {
    set best ""
    set best_arrival -1e9
    foreach candidate $candidates {
      lassign $candidate net driver cx cy arrival
      if {abs($cx - $x) + abs($cy - $y) > $reach} {
        continue
      }
      if {$arrival + $::memory_clock_buffer_delay <= $target && $arrival > $best_arrival} {
        set best $candidate
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  set earliest ""
  set earliest_arrival 1e9
  foreach candidate $candidates {
    lassign $candidate net driver cx cy arrival
    if {abs($cx - $x) + abs($cy - $y) <= [lindex $reaches end] && $arrival < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $arrival
    }
  }
  if {$earliest eq ""} {
    error "memory clock: no net of the tree within [lindex $reaches end] um of ($x, $y)"
  }
  return $earliest
}

estimate_parasitics -placement
set memory_register_mean [memory_clock_register_mean]
set memory_target [expr {$memory_register_mean - $memory_clock_lead}]
set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
if {$memory_master eq "NULL"} {
  error "memory clock: no master $memory_clock_buffer"
}
set memory_dbu [$memory_block getDbUnitsPerMicron]
puts [format "report: registers' mean early clock arrival %.1f ps, memory clock pins wanted by %.1f ps" \
  $memory_register_mean $memory_target]

# The macros first, since pruning takes instances out of the block
set memory_macros {}
foreach inst [$memory_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_macros $inst
  }
}

# Each pin: {full_name iterm buffer root x y before target}
set memory_pins {}
set memory_pruned 0
set memory_index 0
foreach inst $memory_macros {
  foreach pin_name $memory_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set full_name [$inst getName]/$pin_name
    set before [memory_clock_arrival $full_name]
    set old_net [$iterm getNet]
    set root [memory_clock_root $old_net]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $memory_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $memory_dbu}]
    incr memory_index
    set name memory_clock_buf_$memory_index
    set buffer [odb::dbInst_create $memory_block $memory_master $name]
    $buffer setLocation [expr {int($x * $memory_dbu)}] [expr {int($y * $memory_dbu)}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $memory_block ${name}_net]
    $new_net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $new_net
      }
    }
    $iterm disconnect
    $iterm connect $new_net
    incr memory_pruned [memory_clock_prune $old_net]
    lappend memory_pins [list $full_name $buffer $root $x $y $before $memory_target]
  }
}
if {$memory_index == 0} {
  error "memory clock: no memory clock pin found"
}

# Join each new buffer to its tree net, then move the pins that came out short to earlier nets
set memory_candidates [dict create]
for {set round 1} {$round <= $memory_clock_rounds + 1} {incr round} {
  estimate_parasitics -placement
  set memory_candidates [dict create]
  set short 0
  set next_pins {}
  foreach pin $memory_pins {
    lassign $pin full_name buffer root x y before target
    set input ""
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        set input $buffer_iterm
      }
    }
    if {$round > 1} {
      set lead [expr {$memory_register_mean - [memory_clock_arrival $full_name]}]
      if {$lead >= $memory_clock_lead - $memory_clock_tolerance} {
        lappend next_pins $pin
        continue
      }
      if {$round > $memory_clock_rounds} {
        lappend next_pins $pin
        continue
      }
      set target [expr {$target - ($memory_clock_lead - $lead)}]
      memory_clock_touch $buffer 0
      $input disconnect
      incr short
    }
    if {![dict exists $memory_candidates $root]} {
      dict set memory_candidates $root [memory_clock_candidates $root]
    }
    set pick [memory_clock_pick [dict get $memory_candidates $root] $x $y $target]
    memory_clock_touch $buffer 0
    $input connect [lindex $pick 0]
    memory_clock_touch $buffer 1
    lappend next_pins [list $full_name $buffer $root $x $y $before $target]
  }
  set memory_pins $next_pins
  if {$round > 1} {
    puts "report: memory clock round $round moved $short pins to earlier nets"
  }
  detailed_placement
  estimate_parasitics -placement
  set memory_register_mean [memory_clock_register_mean]
  if {$round > 1 && $short == 0} {
    break
  }
}

# Trim the leads that came out far over the wanted one: a pin whose nearest early enough net lies
# much further up the tree gets delay buffers ahead of its own buffer, one a round, since each ps of
# lead at the fast corner costs nearly two of setup at the slow one on every input of the macro (run
# 020p: leads of 50 to 115 ps against 60 wanted, and the SRAM inputs the worst setup ends, with the
# clock pins 160 to 270 ps ahead of their start registers at SS)
if {[info exists memory_clock_trim]} {
  set memory_trim_index 0
  for {set round 1} {$round <= $memory_clock_trim_rounds} {incr round} {
    set trimmed 0
    foreach pin $memory_pins {
      lassign $pin full_name buffer root x y before target
      set lead [expr {$memory_register_mean - [memory_clock_arrival $full_name]}]
      if {$lead <= $memory_clock_lead + $memory_clock_trim} {
        continue
      }
      set input ""
      foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
          set input $buffer_iterm
        }
      }
      set tap [$input getNet]
      incr memory_trim_index
      set name memory_clock_trim_$memory_trim_index
      set trim [odb::dbInst_create $memory_block $memory_master $name]
      $trim setLocation {*}[$buffer getLocation]
      $trim setPlacementStatus PLACED
      set trim_net [odb::dbNet_create $memory_block ${name}_net]
      $trim_net setSigType CLOCK
      memory_clock_touch $buffer 0
      $input disconnect
      $input connect $trim_net
      memory_clock_touch $buffer 1
      foreach trim_iterm [$trim getITerms] {
        if {[$trim_iterm isOutputSignal]} {
          $trim_iterm connect $trim_net
        } elseif {[$trim_iterm isInputSignal]} {
          $trim_iterm connect $tap
        }
      }
      memory_clock_touch $trim 1
      incr trimmed
    }
    puts "report: memory clock trim round $round put a delay buffer ahead of $trimmed pins"
    if {$trimmed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set memory_register_mean [memory_clock_register_mean]
  }
}

set memory_worst_lead 1e9
set memory_most_lead -1e9
foreach pin $memory_pins {
  lassign $pin full_name buffer root x y before target
  set after [memory_clock_arrival $full_name]
  set lead [expr {$memory_register_mean - $after}]
  if {$lead < $memory_worst_lead} {
    set memory_worst_lead $lead
  }
  if {$lead > $memory_most_lead} {
    set memory_most_lead $lead
  }
  set source ""
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      set source [[$buffer_iterm getNet] getName]
    }
  }
  puts [format "report: memory clock %s early arrival %.1f -> %.1f ps (lead %.1f ps), from %s" \
    $full_name $before $after $lead $source]
}
puts [format "report: %d memory clock pins on branches of their own, %d tree buffers taken out, leads %.1f to %.1f ps against %.1f wanted" \
  $memory_index $memory_pruned $memory_worst_lead $memory_most_lead $memory_clock_lead]
