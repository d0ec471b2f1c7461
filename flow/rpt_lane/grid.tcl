# CORE GRID
# Rails on M1 and M2 under every row, joined by via stacks to M5 straps over the whole lane. The M5 straps
# are the lane's supply pins, which the top joins from its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# BANK GRID
# Each bank's M4 supply straps meet the M5 straps that cross it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(LANE_MACRO_HALO) $::env(LANE_MACRO_HALO) $::env(LANE_MACRO_HALO) $::env(LANE_MACRO_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}
