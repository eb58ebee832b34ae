# Design figures from a database

set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/open.tcl

set failures 0

# Print and judge a figure
proc judge {name value unit limit kind} {
  global failures
  if {$kind eq "max"} {
    set met [expr {$value <= $limit}]
  } else {
    lassign $limit low high
    set met [expr {$value >= $low && $value <= $high}]
    set limit "$low to $high"
  }
  set verdict [expr {$met ? "pass" : "FAIL"}]
  puts [format "figures: %-34s %10.2f %-4s target %s %s, %s" $name $value $unit $kind $limit $verdict]
  if {!$met} {
    incr failures
  }
}

proc report_figure {name value unit} {
  if {[string is integer $value]} {
    puts [format "figures: %-34s %10d %-4s" $name $value $unit]
  } else {
    puts [format "figures: %-34s %10.2f %-4s" $name $value $unit]
  }
}

# Read the layout
if {![file exists $database]} {
  puts "figures: FAIL, database $database is missing"
  exit 1
}
load_libraries slow
read_db $database
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "figures: $level from $database"

# Sort the instances
set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

# Judge the SLVT share
report_figure "logic cells" $logic_cells ""
judge "SLVT share of logic cells" [expr {100.0 * $slvt_cells / max($logic_cells, 1)}] % 35.0 max

# Measure outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "figures: %-34s %10.3f x %.3f um" outline $die_width $die_height]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "issue_partition" && [string match 2_floorplan* [file tail $database]]} {
  judge "starting utilization of the core" $utilization % {61.0 63.0} range
} else {
  report_figure "utilization of the core" $utilization %
}

# Measure the row channels
if {$level eq "angolar_isu"} {
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "issue_partition"} {
      set box [$inst getBBox]
      dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  if {[dict size $columns] != 2} {
    puts "figures: FAIL, the partitions stand in [dict size $columns] columns, not 2"
    incr failures
  }
  dict for {x members} $columns {
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members [expr {$i - 1}]] lower_bottom lower_top lower_name
      lassign [lindex $members $i] upper_bottom upper_top upper_name
      set channel [expr {double($upper_bottom - $lower_top) / $dbu}]
      judge "channel $lower_name to $upper_name" $channel um 12.0 max
    }
  }
}

# Measure the clock tree
set tree_nets [llength [get_nets -quiet clknet_*]]
if {$tree_nets == 0} {
  puts "figures: no clock tree in this database, clock figures left out"
} else {
  set_propagated_clock [all_clocks]
  set spef [file dirname $database]/$level.spef
  if {[string match */final/final.odb $database]} {
    if {![file exists $spef]} {
      puts "figures: FAIL, the final layout $database has no SPEF beside it"
      exit 1
    }
    read_spef $spef
    puts "figures: clock wires from $spef"
  } else {
    estimate_parasitics -placement
    puts "figures: clock wires estimated from the placement"
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach kind {flops macros} {
      set arrivals {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set is_macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
        if {($kind eq "macros") == $is_macro} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set arrivals [lsort -real $arrivals]
      set earliest [lindex $arrivals 0]
      set latest [lindex $arrivals end]
      set total 0.0
      foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
      }
      report_figure "$clock_name insertion at $kind, mean" [expr {$total / [llength $arrivals]}] ps
      report_figure "$clock_name insertion at $kind, latest" $latest ps
      report_figure "$clock_name skew across $kind" [expr {$latest - $earliest}] ps
    }
  }
}

if {$failures > 0} {
  puts "figures: $level FAIL, $failures targets missed"
  exit 1
}
puts "figures: $level PASS"
