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
# Each bank's M4 supply straps meet the M5 straps that cross it. The rows end one placement halo below
# the banks, so the band's top rail lies on that halo's edge; with the full halo below the banks too, the
# grid dropped that rail's via stacks under every bank, and it was fed only from the channels' straps
# (lane record r31: the own IR check's worst nodes all lay on it or next to it). The grid's halo below a
# bank is therefore half the placement halo, which clears the rail and its vias.
set halo $::env(LANE_MACRO_HALO)
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $halo [expr {$halo / 2}] $halo $halo]
add_pdn_connect -grid banks -layers {M4 M5}
