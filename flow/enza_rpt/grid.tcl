# CORE GRID
# Rails on M1 and M2 and M5 straps serve the spine. M5 is cut over the lanes,
# whose own M5 straps are their supply pins, and M6 runs across the whole die
# and lands on those straps. M7 to M9 carry the current from the bumps, whose
# source points sit on the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset $::env(TOP_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays on these wide straps break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANE GRID
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rpt_lane \
  -halo [list $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO)]
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAM GRID
# The core M5 straps run on over the SRAMs and join their M4 supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -halo [list $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}
