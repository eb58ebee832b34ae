# Floorplan and scan check

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set input $build_dir/6_detail_place.odb
if {[info exists ::env(CHECK_INPUT)]} {
  set input $::env(CHECK_INPUT)
}
source flow/$level/settings.tcl

# Targets of each level
set targets {
  issue_partition {start 0.62 placed 0.75 free {} routing M6 supply M6 supply_pins M6 chains 16}
  angolar_isu {start {} placed {} free 0.7 routing M7 supply M9 supply_pins M9 chains 17}
}
dict with targets $level {}
set chains_target $chains

set failures 0
set checks 0
set section outline
set failed_sections {}

# Count one check, and report the first few failures of each section
proc expect {condition message} {
  global failures checks section failed_sections
  incr checks
  set condition [uplevel 1 [list expr $condition]]
  if {!$condition} {
    incr failures
    dict incr failed_sections $section
    if {[dict get $failed_sections $section] <= 5} {
      puts "FAIL: $message"
    }
  }
  return $condition
}

# Whether a length in database units is a whole number of grid steps in microns
proc on_grid {value grid} {
  global dbu
  set steps [expr {$value / ($grid * $dbu)}]
  expr {abs($steps - round($steps)) < 1e-6}
}

# Whether a coordinate lies on a track of a layer, across the layer's direction
proc on_track {layer_name value} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  expr {$value >= $origin && ($value - $origin) % $step == 0}
}

# Follow a net through buffers and inverters to the pins that read it
proc readers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "angolar_isu"} {
  read_lef [file dirname $build_dir]/issue_partition/views/issue_partition.lef
}
if {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_db $input
}
puts "check: $level from $input"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline on the grid
set die_width [expr {$width / double($dbu)}]
set die_height [expr {$height / double($dbu)}]
expect [on_grid $width $grid_x] [format "die width %.3f um is not a multiple of %.3f um" $die_width $grid_x]
expect [on_grid $height $grid_y] [format "die height %.3f um is not a multiple of %.3f um" $die_height $grid_y]
puts [format "check: die %.3f x %.3f um on the %.3f x %.3f um grid" $die_width $die_height $grid_x $grid_y]

# Utilization
set section "utilization"
if {$level eq "issue_partition"} {
  set property [odb::dbDoubleProperty_find $block start_utilization]
  if {[expect {$property ne "NULL"} "the floorplan recorded no starting utilization"]} {
    set start_value [$property getValue]
    expect {$start_value <= $start + 0.005} [format "starting utilization %.1f%% is over %.1f%%" \
      [expr {100 * $start_value}] [expr {100 * $start}]]
    expect {$start_utilization == $start} "the floorplan starts from $start_utilization, not $start"
    puts [format "check: starting utilization %.1f%%, at most %.1f%%" [expr {100 * $start_value}] [expr {100 * $start}]]
  }
}
set core_area [expr {double($width) * $height}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$placed ne ""} {
  expect {$placed_utilization <= $placed} [format "placed utilization %.1f%% is over %.1f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $placed}]]
  puts [format "check: placed utilization %.1f%% of the core with macros, at most %.1f%%" \
    [expr {100 * $placed_utilization}] [expr {100 * $placed}]]
}
if {$free ne ""} {
  expect {$free_utilization <= $free} [format "cells fill %.1f%% of the core outside the macros, over %.1f%%" \
    [expr {100 * $free_utilization}] [expr {100 * $free}]]
  puts [format "check: cells fill %.1f%% of the core outside the macros, at most %.1f%%" \
    [expr {100 * $free_utilization}] [expr {100 * $free}]]
}

# Macro keep-outs
set section "macro keep-outs"
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      expect 0 "[$cell getName] lies within the halo of [$macro getName]"
      incr intruders
    }
  }
}
incr checks
puts [format "check: %d cells against the %.2f um halos of %d macros, %d inside" [llength $cells] $macro_halo [llength $macros] $intruders]

# Level geometry for the pin and macro rules
if {$level eq "issue_partition"} {
  set array_bottom $height
  set array_top 0
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
      set box [$macro getBBox]
      set array_bottom [expr {min($array_bottom, [$box yMin])}]
      set array_top [expr {max($array_top, [$box yMax])}]
    }
  }
} else {
  set partition_boxes {}
  foreach macro $macros {
    if {[regexp {(\d+)$} [$macro getName] -> index]} {
      dict set partition_boxes $index [$macro getBBox]
    }
  }
}

# The edge and layers that a port belongs on, and its place along that edge
proc expected_pin {name center_y} {
  global level array_bottom array_top partition_boxes
  if {$level eq "issue_partition"} {
    if {![regexp {^(opnd|wb)_} $name]} {
      return {east {M4 M6} ok}
    }
    set place ok
    if {[regexp {_data\[(\d+)\]$} $name -> bit]} {
      set beside [expr {$center_y >= $array_bottom && $center_y <= $array_top}]
      if {($bit % 512) < 256 && !$beside} {
        set place "away from the bank array of the west lanes"
      }
      if {($bit % 512) >= 256 && $beside} {
        set place "beside the bank array, not in a band of the east lanes"
      }
    }
    return [list west {M4 M6} $place]
  }
  if {[string match mem_* $name]} {
    return {south {M5 M7} ok}
  }
  if {[regexp {^(opnd|wb)(\d)_} $name -> prefix partition]} {
    set edge [expr {$partition % 2 == 0 ? "west" : "east"}]
    set box [dict get $partition_boxes $partition]
    set place ok
    if {$center_y < [$box yMin] || $center_y > [$box yMax]} {
      set place "not beside u_partition$partition"
    }
    return [list $edge {M4 M6} $place]
  }
  return {north {M5 M7} ok}
}

# Pins by interface
set section "pins"
set pin_count 0
set pins_by_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![expect {[llength $bpins] > 0} "$name has no pin shape"]} {
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } else {
    set edge inside
  }
  lassign [expected_pin $name $center_y] wanted_edge wanted_layers place
  expect {$edge eq $wanted_edge} "$name is on the $edge edge, not the $wanted_edge edge"
  expect {$layer in $wanted_layers} "$name is on $layer, not on [join $wanted_layers { or }]"
  expect {$place eq "ok"} "$name lies $place"
  set along [expr {$edge in {west east} ? $center_y : $center_x}]
  expect [on_track $layer $along] [format "%s on %s at %.3f um is off the track grid" $name $layer [expr {$along / double($dbu)}]]
  dict lappend pins_by_edge "$edge $layer" $along
  incr pin_count
}
puts "check: $pin_count pins on their edges, layers and tracks"

# Pin spacing on each edge and layer
set section "pin spacing"
dict for {key positions} $pins_by_edge {
  lassign $key edge layer
  set least [expr {2 * [[$tech findLayer $layer] getPitch]}]
  set sorted [lsort -integer $positions]
  set crowded 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    if {[lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]] < $least} {
      incr crowded
    }
  }
  expect {$crowded == 0} "$crowded pins on $layer at the $edge edge are closer than two tracks"
  puts "check: [llength $sorted] pins on $layer at the $edge edge, at least two tracks apart"
}

# Macro places and orientations
set section "macros"
if {$level eq "issue_partition"} {
  set columns [lsort -integer -unique [lmap macro $macros {
    expr {[[$macro getMaster] getName] eq "fakeram7_64x256" ? [[$macro getBBox] xMin] : [continue]}
  }]]
  expect {[llength $columns] == 4} "the SRAMs stand in [llength $columns] columns, not 4"
  set pin_checks 0
  foreach macro $macros {
    set name [$macro getName]
    set location [$macro getLocation]
    expect {[on_grid [lindex $location 0] 0.048] && [on_grid [lindex $location 1] 0.048]} "$name has its origin off the 0.048 um grid"
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      expect [on_track M4 [expr {([$box yMin] + [$box yMax]) / 2}]] "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      incr pin_checks
    }
    if {[[$macro getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set column [lsearch $columns [[$macro getBBox] xMin]]
    set wanted [expr {$column % 2 == 0 ? "MY" : "R0"}]
    expect {[$macro getOrient] eq $wanted} "$name in column $column is [$macro getOrient], not $wanted"
    if {[regexp $regfile_half_regexp [string map {\\ {}} $name] -> half]} {
      expect {$column / 2 == $half} "$name of lane half $half stands in column $column"
    } else {
      expect 0 "$name has no lane half in its name"
    }
  }
  puts "check: [llength $macros] macros, SRAM columns MY and R0 in pairs by lane half, $pin_checks macro pins on M4 tracks"
} else {
  expect {[dict size $partition_boxes] == 6} "[dict size $partition_boxes] partitions, not 6"
  set row_y {}
  foreach macro $macros {
    regexp {(\d+)$} [$macro getName] -> index
    set location [$macro getLocation]
    set wanted [expr {$index % 2 == 0 ? "R0" : "MY"}]
    expect {[$macro getOrient] eq $wanted} "[$macro getName] is [$macro getOrient], not $wanted"
    expect {[on_grid [lindex $location 0] $grid_x] && [on_grid [lindex $location 1] $grid_y]} \
      "[$macro getName] has its origin off the $grid_x x $grid_y um grid"
    expect {($index % 2 == 0) == ([lindex $location 0] < $width / 2)} "[$macro getName] stands in the wrong column"
    dict set row_y [expr {$index / 2}] [lindex $location 1]
    set master [$macro getMaster]
    expect {[on_grid [$master getWidth] $grid_x] && [on_grid [$master getHeight] $grid_y]} "the partition outline is off the grid"
  }
  for {set row 1} {$row < 3} {incr row} {
    set pitch [expr {[dict get $row_y [expr {$row - 1}]] - [dict get $row_y $row]}]
    expect {$pitch > 0 && [on_grid $pitch $grid_y]} [format "row %d stands %.3f um below row %d, off the %.2f um grid" $row [expr {$pitch / double($dbu)}] [expr {$row - 1}] $grid_y]
  }
  puts "check: 6 partitions by row and column, west R0 and east MY, origins and row pitch on the grid"
}

# Routing layers
set section "routing layers"
set top_level [$block getMaxRoutingLayer]
set top_name [[$tech findRoutingLayer $top_level] getName]
expect {$top_name eq $max_routing_layer} "signals route up to $top_name, not $max_routing_layer"
expect {$max_routing_layer eq $routing} "the settings route up to $max_routing_layer, not $routing"
set supply_limit [[$tech findLayer $supply] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_limit} {
          expect 0 "[$net getName] has a strap on [$layer getName], above $supply"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        expect 0 "[$net getName] has a wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        expect {[[$box getTechLayer] getName] in $supply_pins} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      } else {
        expect {$pin_level <= $top_level} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "check: signals up to $top_name, supplies up to $supply, supply pins on [join $supply_pins { and }]"

# Scan chains
set section "scan chains"
set chains 0

set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set roots {}
  set through {}
  set last ""
  set length 0
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set next NULL
    foreach reader [readers $net] {
      if {[string match *dbBTerm* $reader]} {
        if {[$reader getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set inst [$reader getInst]
      set pin [[$reader getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        set flop $inst
      } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
        set flop [$block findInst [string range [$inst getName] 0 end-9]]
      } elseif {$pin eq "scan_in\[$chain\]" && $master eq "issue_partition"} {
        lappend through [$inst getName]
        set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
        continue
      } else {
        continue
      }
      dict set roots [clock_root [$flop findITerm CLK]] 1
      set last [$flop getName]
      set next [[$flop findITerm QN] getNet]
      incr length
    }
    if {$ended} {
      break
    }
    set net $next
  }
  incr chains
  incr chained $length
  expect {$ended} "chain $chain does not reach scan_out\[$chain\]"
  expect {[dict size $roots] <= 1} "chain $chain mixes the clocks [dict keys $roots]"
  expect {![string match $sync_first_stage_pattern [string map {\\ {}} $last]]} "chain $chain ends on the synchronizer stage $last"
  if {$level eq "angolar_isu" && $chain < $block_chains} {
    expect {$through eq [lmap i {0 1 2 3 4 5} {set i u_partition$i}]} "chain $chain passes [join $through {, }] instead of u_partition0 to u_partition5"
  }
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFASRHQN)} [[$inst getMaster] getName]]} {
    incr scan_cells
  }
  expect {![regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} "[$inst getName] is a [[$inst getMaster] getName] without scan"
}
expect {$chains == $chains_target} "$chains scan chains, not $chains_target"
expect {$chained == $scan_cells} "$chained of $scan_cells scan flops are in a chain"
puts "check: $chains scan chains of $chains_target, $chained of $scan_cells flops chained"

puts "check: $checks checks, $failures failed"
dict for {name count} $failed_sections {
  puts "check: $count failed in $name"
}
if {$failures > 0} {
  puts "check: FAIL"
  exit 1
}
puts "check: PASS"
