# Angolar-ISU cluster settings

# Floorplan
set grid_x 1.728
set grid_y 8.64
set spine_width 100.224
set outer_gap 1.728
set row_channel 8.64
set edge_margin 8.64
set macro_halo 2.16
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set bump_pitch 50.0
set supply_pin_layer M9
set bump_size 16.0
# M5 strap pairs from the die's west edge, in microns; the north and south ports keep off them
set m5_strap_offset 0.3
set m5_strap_pitch 5.4
# M7 strap pairs from the core's west edge, in microns, chosen so that every pair clears the
# partitions' edges by 2.6 um (run 016qt: the VDD strap lay across the west column's spine edge)
set m7_strap_offset 6.8

# Placement
set unbuffered_ports {opnd* wb*}
set place_density 0.6
# The first global placement pass with timing weights
set first_place_timing 1
set dont_use_cells {SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL* HB*}

# Scan
set scan_clocks {clk tck}
set scan_chain_ranges {clk {0 15} tck {16 16}}
# Chain links are ordered by clock gate within windows of this height, in microns
set scan_window 20.0
set block_chains 16
set sync_first_stage_pattern {*.meta$*}
