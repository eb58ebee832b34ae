# Issue partition power grid

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The drop of run 010 (1.26% against 0.5%) sat in the rails and via stacks next to clusters of
# clock buffers, so the M5 straps come twice as often, and the M6 straps, narrower, twice as often.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
  -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The macros have their supply on M4 rails, so the M5 straps that run over them are tied down by vias.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}
