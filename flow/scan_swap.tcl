# Scan flop swap stage

source flow/open.tcl
source flow/save.tcl

open_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set muxed 0

# Replace each plain flop by the scan flop of the same drive and threshold
# DFFHQN and SDFH share D, CLK and QN, so the new cell takes the old nets and the old name.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Put a scan multiplexer in front of each flop with an asynchronous reset
# ASAP7 has no scan flop with a reset, so these keep their cell and get an AO22 that selects
# the chain input while scan_en is high. The stitch finds the mux by its name.
set scan_enable_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_low

foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] "[$inst getName]_scan_mux"]
  set muxed_data [odb::dbNet_create $block "[$inst getName]_scan_d"]
  $data_pin disconnect
  $data_pin connect $muxed_data
  [$mux findITerm Y] connect $muxed_data
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm B1] connect $scan_enable_low
  [$mux findITerm B2] connect $data
  incr muxed
}
if {$muxed == 0} {
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $scan_enable_low
}

global_connect
puts "report: swapped $swapped flops to SDFH, $muxed reset flops behind a scan multiplexer"
save_stage 4_scan_swap
