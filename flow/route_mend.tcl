# Route mend on the ECO stage's database: the nets that a routing report names are routed again
#
# Not a stage of the flow yet. Run by hand on run 020p's 10_eco.odb with the list of sign-off's
# routing check (routing/violations.txt, 20 nets in 14 markers), at three threads, it cleared the
# nine shorts and the cut spacing along the SRAM pin edge at the east channel in five minutes; the
# router's report then held only the end-of-line keep-outs and spacings that it held before, which
# sign-off does not count. Environment: VIOLATIONS, the report; STAGE_IN and STAGE_OUT, databases.

source flow/open.tcl
source flow/save.tcl
source $::env(ROUTE_HOOK)

open_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# Each line of the report names one or two nets: "RULE/LAYER: NET and NET at X Y um"
set names {}
set report [open $::env(VIOLATIONS)]
foreach line [split [read $report] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\S+: (\S+)(?: and (\S+))? at } $line -> first second]} {
    error "route mend: unread line '$line'"
  }
  foreach name [list $first $second] {
    if {$name ne "" && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
}
close $report

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route mend: no net $name"
  }
  lappend nets $net
}
puts "report: route mend takes [llength $nets] nets"

# Take their wires off and route them again from new guides
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/route_mend_drc.rpt -verbose 1
save_stage $::env(STAGE_OUT)
