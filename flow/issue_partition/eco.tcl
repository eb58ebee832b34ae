# Issue partition timing ECO settings

# One repair round on the extracted wires, now that the route ends with hundreds of violations
# rather than thousands (run 016: 844, setup -15.4 ps at the slow corner before any repair)
set eco_rounds 1

# Fillers and decaps of every threshold voltage, since rows hold all three
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
