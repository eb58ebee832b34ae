# Block clock trim on the routed database
#
# The top's tree hangs each hardened block's clock pin where it meets the tree, and the route leaves
# the pins some ps apart (run 021t at SS: partition 3 at 412.0 ps, the other five at 417.8 to 422.4).
# The blocks' port budgets count from the mean register arrival, so a block whose pin comes early
# loses that time on every path into its registers: flat, partition 3's operand ready paths read
# -31.9 ps where the same paths of partition 2 read -21.4 ps. The paths into the blocks are the
# critical ones (run 021t flat: each partition's worst path is an input path), so only early pins
# are trimmed. Each pin more than block_clock_trim ps ahead of the blocks' mean pin arrival has its
# leaf clock buffer, where that buffer drives the pin alone, take the threshold voltage of its cell
# that brings the pin nearest the mean. The variants share one footprint, so no wire changes.
# Expects the stage's session with the fillers removed; the repair that follows sees the new tree.

proc block_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
  return $arrivals
}

proc block_clock_report {arrivals label} {
  set text {}
  foreach name [lsort [dict keys $arrivals]] {
    lappend text [format "%s %.1f" $name [dict get $arrivals $name]]
  }
  puts "report: block clock pins $label at SS: [join $text {, }] ps"
}

extract_routed $platform/rcx_patterns.rules
set arrivals [block_clock_arrivals]
block_clock_report $arrivals "before the trim"
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "report: block clock pins' mean %.1f ps" $mean]

foreach name [lsort [dict keys $arrivals]] {
  set gap [expr {$mean - [dict get $arrivals $name]}]
  if {$gap <= $block_clock_trim} {
    continue
  }
  set pin [get_pins $name/clk]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  if {$driver eq "NULL" || $loads != 1} {
    puts [format "report: %s %.1f ps ahead, but its driver drives %d pins, so it is left" $name $gap $loads]
    continue
  }
  set leaf [[$driver getInst] getName]
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(.*_)(R|L|SL)$} $master -> stem vt]} {
    puts "report: $name's leaf buffer $leaf is $master, with no threshold voltage variants, so it is left"
    continue
  }
  set best $master
  set best_error $gap
  foreach variant $block_clock_vts {
    replace_cell [get_cells $leaf] [get_lib_cells */$stem$variant]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "report: %s with %s%s at %s: %.1f ps" $name $stem $variant $leaf $arrival]
    if {abs($mean - $arrival) < $best_error} {
      set best $stem$variant
      set best_error [expr {abs($mean - $arrival)}]
    }
  }
  replace_cell [get_cells $leaf] [get_lib_cells */$best]
  if {$best ne $master} {
    set_dont_touch [get_cells $leaf]
  }
  puts [format "report: %s %.1f ps ahead of the mean: %s from %s to %s" $name $gap $leaf $master $best]
}
block_clock_report [block_clock_arrivals] "after the trim"
