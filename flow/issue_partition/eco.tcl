# Issue partition timing ECO settings

# Up to three repair rounds on the extracted wires; a round that brings router violations or loses
# a met check is taken back (run 018: the second round took setup from -20.2 to -15.1 ps at the
# repair's own extraction, the third was taken back)
set eco_rounds 3

# Slew to repair to, in ps, 20 ps inside sign-off's limit: sign-off read 9 pins over it at SS where
# this stage read none (run 016q: 0.399 ns at a logic cell, 0.389 ns at a token queue register's SI)
set eco_max_slew 300

# Hold slack to aim for, in ps: the repair's own parasitics read hold 14 ps better than the final
# extraction after the rows are filled (run 017p: +5.0 ps in the round, -8.8 ps after it, and
# sign-off -10.8 ps at FF on 54 input ends)
set eco_hold_margin 15

# Hold mending after the repair: ends under this hold slack at FF, in ps, get a delay cell, in up to
# this many passes, the slowest cell whose setup room (ps) the end has. A third pass mended 6 ends and
# its new route left 162 router markers where the second had left 50 (run 025p's first ECO try).
set hold_mend_margin 5
set hold_mend_passes 2
set hold_mend_cells {150 HB1xp67_ASAP7_75t_R 40 BUFx2_ASAP7_75t_R}

# Output port buffers that hold repair sized into delay cells get this buffer back (run 021p:
# an HB2xp67 drove opnd_data[700] with 0.354 ns of slew), ahead of hold mending
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_delay_cells {HB* DLY*}

# Marker mending after hold mending: passes of new routes for the nets that markers name. None on the
# partition of the four-row writeback port, whose markers lie in the crowded pocket at the west channel's
# north token queue: new routes from new guides there went from 123 nets in markers to 597 markers
# (run 025p's first ECO try), and from 112 to 258 nets in run 024p.
set marker_mend_passes 0

# Fillers and decaps of every threshold voltage, since rows hold all three
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
