# Angolar-ISU cluster timing ECO settings

# Up to three repair rounds: the route leaves no violation and takes under a minute (run 018t:
# one round took setup from -49.6 to -48.8 ps)
set eco_rounds 3

# Block clock pins more than this many ps ahead of the blocks' mean pin arrival have their leaf clock
# buffer take the threshold voltage that brings them nearest the mean (flow/block_clock.tcl); one
# step of threshold voltage moves a pin by about 7 ps at SS (run 021t: partition 3's leaf buffer,
# BUFx12f, SL 407.9, L 412.0, R 419.1 ps)
set block_clock_trim 2
set block_clock_vts {R L SL}

# Slew to repair to, in ps, 20 ps inside sign-off's limit: sign-off read 40 pins just over it at SS
# where this stage read none (run 017pt: worst 0.332 ns)
set eco_max_slew 300

# Hold slack to aim for, in ps
set eco_hold_margin $hold_margin

# Hold mending after the repair, as in the partition: ends under this hold slack at FF, in ps, get
# a delay cell (run 021t's ECO stage left mem_ret_data[12] 0.7 ps short at sign-off)
set hold_mend_margin 5
set hold_mend_passes 2
set hold_mend_cells {150 HB1xp67_ASAP7_75t_R 40 BUFx2_ASAP7_75t_R}

# Fillers and decaps of every threshold voltage, since rows hold all three
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
