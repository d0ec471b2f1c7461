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
# One row along the top edge, from the east edge westwards, every bank R0 with its pin edge facing west into a
# channel of its own. A channel carries the 146 signals of one bank only, so no net has to join two channels.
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
  place_macro_at [$block findInst [lindex $banks $index]] $x $bank_y R0
  set right_edge [snap_down [expr {$x - $channel}] $site_width]
}

# CHANNELS
# The banks block M1 to M4, so a cell in a channel whose net reaches another channel would be joined to it
# across a bank. Rows therefore stop west of the bank row from a halo below the banks up, and the channels
# hold wires only. Every bank's registers stand in the band below it.
set row_cut [expr {$right_edge - [um_to_dbu $::env(LANE_MACRO_HALO)]}]
set band_top [expr {$bank_y - [um_to_dbu $::env(LANE_MACRO_HALO)]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top || [$box xMax] <= $row_cut} continue
  set sites [expr {($row_cut - [$box xMin]) / $site_width}]
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}

# WRITE MASK TIES
# The banks' write masks are tied high. One tie cell per pin would put 64 more nets into each channel, so the
# mask pins share one tie cell per group of eight, 40 fF of pins.
proc regroup_ties {} {
  set block [ord::get_db_block]
  set merged 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    for {set group 0} {$group < 64} {incr group 8} {
      set keeper NULL
      for {set bit $group} {$bit < $group + 8} {incr bit} {
        set iterm [$inst findITerm "wmask_in\[$bit\]"]
        set net [$iterm getNet]
        set ties [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}]
        if {[llength [$net getITerms]] != 2 || [llength $ties] != 1 || ![string match TIEHI* [[[lindex $ties 0] getMaster] getName]]} {
          error "regroup_ties: [$inst getName] wmask_in\[$bit\] is not on a tie of its own"
        }
        if {$keeper eq "NULL"} {
          set keeper $net
          continue
        }
        $iterm disconnect
        $iterm connect $keeper
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $net
        incr merged
      }
    }
  }
  puts "regroup_ties: $merged tie cells merged into the write mask groups"
}
