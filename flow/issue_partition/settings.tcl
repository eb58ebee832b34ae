# Issue partition settings

# Floorplan
set start_utilization 0.62
set aspect_ratio [expr {270.0 / 200.0}]
set grid_x 1.728
set grid_y 8.64
# Fixed at RTL freeze, as the starting utilization of 62% sized it from the frozen RTL's cells
set outline {205.632 285.120}
set west_gap 3.456
set east_strip 3.456
set channel_width 32.4
set macro_pitch_y 49.68
set macro_halo 2.16
set regfile_half_regexp {g_half\[(\d)\]}
set op_buffer_pattern {*u_op_buffer*}
set pin_layers {M4 M6}
# SRAM orientation by column, west to east; each channel has a mirrored column on its west side
set ram_orientations {MY R0 MY R0}
# Token queue register files: beside the array's ends ("array") or at the die's north and south edges ("edge")
set queue_rows array
# Distance of each token queue from its channel's edge, over its SRAM column, in microns
set queue_setback 8.64
set memory_pin_span 270.0
set pin_length 0.4
# Room beyond the macro halo kept free of inner-edge pins beside the op buffer, in microns: four rows,
# so that the pins clear the via stacks at the ends of the op buffer grid's M5 strap at the edge
set op_buffer_pin_margin 1.08

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set supply_pin_layer M6
# M6 straps, in microns: each pitch holds a VSS and a VDD strap, centred offset and offset + width + spacing up
set strap_m6 {width 0.16 spacing 0.096 pitch 5.4 offset 0.5}
# Room kept clear of edge pins on each side of an M6 strap pair, in microns
set strap_pin_clearance 0.13
# Row ends whose first M5 strap stands further in than this, in microns, keep logic out of the
# stub beyond stub_reach from that strap
set row_end_stub_min 1.25
set stub_reach 1.0

# Placement
set unbuffered_ports {}
set place_density 0.55
# The first global placement pass by wires and routes alone, without timing weights
set first_place_timing 0
set dont_use_cells {SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL* HB*}

# Scan
set scan_clocks {clk}
set scan_chain_ranges {clk {0 15}}
# Chain links are ordered by clock gate within windows of this height, in microns
set scan_window 20.0
set block_chains 0
set sync_first_stage_pattern {*.meta$*}
