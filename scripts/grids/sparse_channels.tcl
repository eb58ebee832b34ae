# Partition grid variant sparse_channels

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.700 -offset 1.350 -number_of_straps 13
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.700 -offset 63.130 -number_of_straps 25
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.700 -offset 154.710 -number_of_straps 19
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.400 -offset 39.420 -number_of_straps 5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.400 -offset 131.000 -number_of_straps 5
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}
