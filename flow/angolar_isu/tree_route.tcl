# Angolar-ISU cluster clock tree and routing settings

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set hold_margin 5
