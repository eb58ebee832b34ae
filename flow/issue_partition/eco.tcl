# Issue partition timing ECO settings

# No repair round while the route still has thousands of violations, since each round
# routes the whole block again and the extracted timing is not yet worth repairing
set eco_rounds 0

# Fillers and decaps of every threshold voltage, since rows hold all three
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
