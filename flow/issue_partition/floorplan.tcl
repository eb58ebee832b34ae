# Issue partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length up or down to a grid, in microns
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Sort macros and cells
set rams {}
set regfiles {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getName] {
    fakeram7_64x256 {
      lappend rams $inst
      set macro_area [expr {$macro_area + $area}]
    }
    fakeregfile_64x64 {
      lappend regfiles $inst
      set macro_area [expr {$macro_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
puts [format "floorplan: %d SRAMs, %d register files, macros %.0f um2, cells %.0f um2" \
  [llength $rams] [llength $regfiles] $macro_area $cell_area]

# Size the outline from the starting utilization
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]

# The two lane channels, west and east; one width serves both unless channel_widths gives each its own
if {![info exists channel_widths]} {
  set channel_widths [list $channel_width $channel_width]
}
set array_width [expr {$west_gap + 4 * $ram_width + [lindex $channel_widths 0] + [lindex $channel_widths 1] + $east_strip}]
set array_height [expr {3 * $macro_pitch_y + $ram_height + 2 * ($regfile_height + 2 * $macro_halo)}]
if {[llength $outline] == 2} {
  lassign $outline width height
} else {
  set core_area [expr {($cell_area + $macro_area) / $start_utilization}]

  # Take the smallest outline on the grid that holds that area, near the planned aspect
  set best {}
  set ideal_height [expr {sqrt($core_area * $aspect_ratio)}]
  for {set step -3} {$step <= 3} {incr step} {
    set height [expr {[snap_up $ideal_height $grid_y] + $step * $grid_y}]
    set width [snap_up [expr {$core_area / $height}] $grid_x]
    if {$width < $array_width || $height < $array_height} {
      continue
    }
    if {$best eq "" || $width * $height < [lindex $best 0] * [lindex $best 1]} {
      set best [list $width $height]
    }
  }
  if {$best eq ""} {
    set best [list [snap_up $array_width $grid_x] [snap_up $array_height $grid_y]]
  }
  lassign $best width height
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: outline %.3f x %.3f um, utilization %.1f%%" $width $height $utilization]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
odb::dbDoubleProperty_create $block start_utilization [expr {$utilization / 100.0}]
source $platform/openRoad/make_tracks.tcl

# Register file columns
# Each lane half has a pair of columns facing its channel. The SRAM pins are all on the left edge,
# so the west column of a pair is mirrored (MY) to turn its pins towards the channel.
set array_bottom [snap_down [expr {($height - 3 * $macro_pitch_y - $ram_height) / 2}] 2.16]
set array_top [expr {$array_bottom + 3 * $macro_pitch_y + $ram_height}]
set column_x {}
set x $west_gap
foreach step [list [lindex $channel_widths 0] 0 [lindex $channel_widths 1] 0] {
  lappend column_x [snap_up $x 0.432]
  set x [expr {[lindex $column_x end] + $ram_width + $step}]
}
set channel_left [list [expr {[lindex $column_x 0] + $ram_width}] [expr {[lindex $column_x 2] + $ram_width}]]
set channel_right [list [lindex $column_x 1] [lindex $column_x 3]]

# Split the SRAMs by lane half, then by bank and depth in name order
set halves {{} {}}
foreach ram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] {
  if {![regexp $regfile_half_regexp [string map {\\ {}} [$ram getName]] -> half]} {
    error "floorplan: no lane half in [$ram getName]"
  }
  lset halves $half [concat [lindex $halves $half] [list $ram]]
}

foreach half {0 1} {
  set index 0
  foreach ram [lindex $halves $half] {
    set column [expr {2 * $half + $index / 4}]
    set row [expr {$index % 4}]
    set orientation [lindex $ram_orientations $column]
    set y [expr {$array_bottom + $row * $macro_pitch_y}]
    place_macro -macro_name [$ram getName] -location [list [lindex $column_x $column] $y] \
      -orientation $orientation -exact
    incr index
  }
}

# Token queues at the ends of the lane channels, op buffer near the inner edge
# Each queue stands over the end of the SRAM column beside its channel, so that the channel's mouth stays
# open for the wires between the channel and the band (run 014: the router's worst places lay in the
# 15.7 um that queues inside the channel left). It also stands queue_setback back from the channel's edge,
# since a queue whose pins line up with the SRAM's pin edge walls off the wires that turn from the channel
# into the band (run 016: global route overflow 16,379 tracks flush, 7,256 set back by 8.64 um).
set queues {}
set op_buffer {}
foreach regfile [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
  if {[string match $op_buffer_pattern [string map {\\ {}} [$regfile getName]]]} {
    set op_buffer $regfile
  } else {
    lappend queues $regfile
  }
}
if {[llength $queues] != 8 || $op_buffer eq ""} {
  error "floorplan: expected 8 token queues and the op buffer, found [llength $queues] and '$op_buffer'"
}

set north_y [snap_up [expr {$array_top + $macro_halo}] 2.16]
set south_y [snap_down [expr {$array_bottom - $macro_halo - $regfile_height}] 2.16]
set queue_north_y $north_y
set queue_south_y $south_y
if {$queue_rows eq "edge"} {
  set queue_north_y [snap_down [expr {$height - $regfile_height}] 2.16]
  set queue_south_y 0.0
}
set index 0
foreach queue $queues {
  set channel [expr {$index / 4}]
  set north [expr {($index % 4) / 2 == 0}]
  set y [expr {$north ? $queue_north_y : $queue_south_y}]
  if {$index % 2 == 0} {
    set x [snap_down [expr {[lindex $channel_left $channel] - $regfile_width - $queue_setback}] 0.432]
    set orientation MY
  } else {
    set x [snap_up [expr {[lindex $channel_right $channel] + $queue_setback}] 0.432]
    set orientation R0
  }
  # At the die's south edge a queue is turned over, so that its read data pins face the array
  if {$queue_rows eq "edge" && !$north} {
    set orientation [dict get {MY R180 R0 MX} $orientation]
  }
  place_macro -macro_name [$queue getName] -location [list $x $y] -orientation $orientation -exact
  incr index
}
if {$op_buffer ne ""} {
  set x [snap_down [expr {$width - $west_gap - $regfile_width}] 0.432]
  place_macro -macro_name [$op_buffer getName] -location [list $x $north_y] -orientation R0 -exact
}

# Outer edge pins by lane half
# West lanes (bits 0 to 255 of each 512-bit word) leave beside the bank array, east lanes in the bands
# above and below it. Control pins of the operand and writeback ports stay beside the array.
set beside {}
set handshake {}
set north_band {}
set south_band {}
set memory {}
set memory_handshake {}
set inner {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name in {mreq_valid mreq_ready}} {
    lappend memory_handshake $name
  } elseif {[string match mreq_* $name]} {
    lappend memory $name
  } elseif {![string match opnd_* $name] && ![string match wb_* $name]} {
    lappend inner $name
  } elseif {[regexp {_data\[(\d+)\]$} $name -> bit] && ($bit % 512) >= 256} {
    if {($bit % 512) / 32 < 12} {
      lappend north_band $name
    } else {
      lappend south_band $name
    }
  } elseif {[regexp {^(opnd|wb)_(valid|ready|warp|reg|row)} $name]} {
    lappend handshake $name
  } else {
    lappend beside $name
  }
}

# Handshakes at the middle of the outer edge, and the memory request port in one block of the
# inner edge, so that each ready pin reaches the hold muxes of its output register over the
# shortest span
set middle [expr {($array_bottom + $array_top) / 2.0}]
set_io_pin_constraint -pin_names $handshake -region [format "left:%.3f-%.3f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]
set_io_pin_constraint -pin_names $beside -region [format "left:%.3f-%.3f" $array_bottom $array_top]
set_io_pin_constraint -pin_names $north_band -region [format "left:%.3f-%.3f" $array_top $height]
set_io_pin_constraint -pin_names $south_band -region [format "left:0-%.3f" $array_bottom]
# The memory port's valid and ready at the middle of its span: mreq_ready reaches the hold muxes of all
# 1,050 bits of the request queue's output register, which lie along the whole span beside their pins.
# Left to the pin placer it stood 76 um from the middle (trial 024a: at 218.9 um, the span's middle at
# 142.6 um, and 663 paths from it into that register failing by up to 81.2 ps after detailed routing;
# run 021p had it at 153.9 um).
set_io_pin_constraint -pin_names $memory_handshake -region [format "right:%.3f-%.3f" [expr {$height / 2.0 - 2.0}] [expr {$height / 2.0 + 2.0}]]
set_io_pin_constraint -pin_names $memory -region [format "right:%.3f-%.3f" [expr {$height / 2.0 - $memory_pin_span / 2.0}] [expr {$height / 2.0 + $memory_pin_span / 2.0}]]
set_io_pin_constraint -pin_names $inner -region "right:*"
# Lengthen the pin shapes, so the router finds a via place on each beside its neighbours
set_pin_length -hor_length $pin_length -ver_length $pin_length
# Keep edge pins off the M6 straps, which the grid runs to the die's west and east edges
# Pins placed before the grid stood up to 0.012 um from a strap (run 016: 539 end-of-line keep-out
# violations at the edges after detailed routing).
set exclusions {}
set strap_width [dict get $strap_m6 width]
set low [expr {[dict get $strap_m6 offset] - $strap_width / 2.0 - $strap_pin_clearance}]
set high [expr {$low + 2 * $strap_width + [dict get $strap_m6 spacing] + 2 * $strap_pin_clearance}]
for {set base 0.0} {$base + $low < $height} {set base [expr {$base + [dict get $strap_m6 pitch]}]} {
  foreach edge {left right} {
    lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0.0, $base + $low)}] [expr {min($height, $base + $high)}]]
  }
}
# Keep inner-edge pins clear of the op buffer, whose M4 supply shapes lie 3.7 um from the edge
# (run 016: 186 router violations there between those shapes and lret_data and mreq pins), and of the
# op buffer grid's M5 strap at the edge, whose via stacks down to the rails put M4 pads on the pins'
# track: that strap reaches past the halo to the next rail on each side (run 016q: 238.927 to
# 272.453 um against a gap of 239.76 to 272.08 um, and two shorts at the rails just outside the gap).
if {$op_buffer ne ""} {
  set box [$op_buffer getBBox]
  set margin [expr {$macro_halo + $op_buffer_pin_margin}]
  lappend exclusions -exclude [format "right:%.3f-%.3f" [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box yMax] / double($dbu) + $margin}]]
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0 {*}$exclusions
puts [format "floorplan: %d pins beside the array, %d handshake, %d in the north band, %d in the south band, %d memory, %d inner" \
  [llength $beside] [llength $handshake] [llength $north_band] [llength $south_band] [expr {[llength $memory] + [llength $memory_handshake]}] [llength $inner]]
