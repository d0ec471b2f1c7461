# OUTLINE
# The core spans the die's width and leaves one row height free at the bottom and top edges, where a rail on
# the die edge would lose its vias.
set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
set margin 0.27
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width [expr {$height - $margin}]] \
  -site $::env(FLOW_SITE)
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
set macro_halo [list $::env(LANE_MACRO_HALO) $::env(LANE_MACRO_HALO)]

# BANKS
# One row along the top edge, from the east edge westwards: bank 7 (R0) back to the east edge, then each facing
# pair with its pin edges across one channel (MY on the west, R0 on the east), pairs back to back.
set block [ord::get_db_block]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 banks, found [llength $banks]"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bank_width [[[$block findInst [lindex $banks 0]] getMaster] getWidth]
set bank_height [[[$block findInst [lindex $banks 0]] getMaster] getHeight]

# Bank pins sit on M4 tracks when the bank's y is a multiple of 2.16 um, which is also on the row grid.
set bank_y [snap_down [expr {[um_to_dbu [expr {$height - $margin}]] - $bank_height}] [um_to_dbu 2.16]]
set channel [um_to_dbu $::env(LANE_BANK_CHANNEL)]
set right_edge [um_to_dbu $width]
for {set index 7} {$index >= 0} {incr index -1} {
  set x [snap_down [expr {$right_edge - $bank_width}] $site_width]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  place_macro_at [$block findInst [lindex $banks $index]] $x $bank_y $orient
  set right_edge [expr {$index % 2 ? $x - $channel : $x}]
}

# CHANNEL DENSITY
# The banks block M1 to M4, so a net that joins two channels must run below the bank row. The placer would
# fill the channels with the write multiplexers of every bank, whose shared inputs then cross the banks. A
# partial blockage keeps each channel to the tie cells and the few cells beside the bank pins.
set bank_boxes [lsort -integer -index 0 [lmap name $banks {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set halo [um_to_dbu $::env(LANE_MACRO_HALO)]
foreach left [lrange $bank_boxes 0 end-1] right [lrange $bank_boxes 1 end] {
  if {[lindex $right 0] - [lindex $left 2] < $channel || $::env(LANE_CHANNEL_DENSITY) >= 100} continue
  set blockage [odb::dbBlockage_create $block [expr {[lindex $left 2] + $halo}] [lindex $left 1] \
    [expr {[lindex $right 0] - $halo}] [lindex $left 3]]
  $blockage setMaxDensity $::env(LANE_CHANNEL_DENSITY)
}
