# OUTLINE
# The width is two lanes and one channel, the height half of it. Lane origins
# lie on 0.432 um in x, where the 0.054 um site meets the 0.048 um M5 pitch, so
# every lane pin is on a top-level M5 track in R0 and MX alike.
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster rpt_lane]
if {$lane_master eq "NULL"} {
  error "floorplan: no LEF for rpt_lane"
}
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set lane_grid [um_to_dbu 0.432]
set row_height [um_to_dbu 0.27]
set east_lane_x [snap_down [expr {$lane_width + [um_to_dbu $::env(TOP_MAX_CHANNEL)]}] $lane_grid]
set die_width [expr {$east_lane_x + $lane_width}]
set die_width [expr {(($die_width + $lane_grid - 1) / $lane_grid) * $lane_grid}]
set die_height [expr {round($die_width / 2.0 / [um_to_dbu 2.16]) * [um_to_dbu 2.16]}]
set die [list 0 0 [dbu_to_um $die_width] [dbu_to_um $die_height]]
initialize_floorplan -die_area $die -core_area $die -site $::env(FLOW_SITE)
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
set macro_halo [list $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO)]

# LANES
# North lanes are R0 and south lanes MX, so that the pins on every lane's
# bottom edge face the spine.
set north_lane_y [snap_down [expr {$die_height - $lane_height}] $row_height]
set spine_bottom $lane_height
set spine_top $north_lane_y
set spine_height [expr {$spine_top - $spine_bottom}]
foreach {lane x y orient} [list \
    u_lane0 0 $north_lane_y R0 \
    u_lane1 $east_lane_x $north_lane_y R0 \
    u_lane2 0 0 MX \
    u_lane3 $east_lane_x 0 MX] {
  if {[$block findInst $lane] eq "NULL"} {
    error "floorplan: no instance $lane"
  }
  place_macro -macro_name $lane -location [list [dbu_to_um $x] [dbu_to_um $y]] -orientation $orient
}

# Rows stay in the spine only. The channels between neighbouring lanes hold no
# logic, and their rows would end on the die edge, where pdngen drops the rail
# vias and leaves those rails open.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# SRAMS
# The zone-map SRAMs face each other across one channel, which holds the
# lookup logic. The splitter SRAM faces east to the splitter registers and the
# comparators. All three stand west of the middle, in the spine's centre. An
# SRAM's y on 2.16 um puts its M4 pins on track and it on the row grid.
set sram_grid [um_to_dbu 2.16]
set site_grid [um_to_dbu 0.432]
set zones [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? [$inst getName] : [continue]}
}]]
set splitters [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]}
}]
if {[llength $zones] != 2 || [llength $splitters] != 1} {
  error "floorplan: expected two zone-map SRAMs and one splitter SRAM"
}
set zone0 [$block findInst [lindex $zones 0]]
set zone1 [$block findInst [lindex $zones 1]]
set splitter [lindex $splitters 0]
set zone_width [[$zone0 getMaster] getWidth]
set zone_height [[$zone0 getMaster] getHeight]
set splitter_width [[$splitter getMaster] getWidth]
set splitter_height [[$splitter getMaster] getHeight]
if {$spine_height < $zone_height + 2 * [um_to_dbu $::env(TOP_MACRO_HALO)] + [um_to_dbu 8.0]} {
  error "floorplan: the spine ([dbu_to_um $spine_height] um) is too low for the zone-map SRAMs"
}

# The core M5 straps run on over the SRAMs, so each SRAM moves west until its
# pin edge keeps 1 um from the nearest strap pair and the pins stay reachable.
proc clear_of_straps {x pin_offset} {
  set pitch [um_to_dbu $::env(TOP_M5_PITCH)]
  set pair [um_to_dbu [expr {2 * 0.12 + 0.072}]]
  set room [um_to_dbu 1.0]
  set step [um_to_dbu 0.432]
  for {set tries 0} {$tries < 20} {incr tries} {
    set phase [expr {($x + $pin_offset - [um_to_dbu $::env(TOP_M5_OFFSET)]) % $pitch}]
    if {$phase >= $pair + $room && $phase <= $pitch - $room} {
      return $x
    }
    set x [expr {$x - $step}]
  }
  error "floorplan: no place clear of the M5 straps near x [dbu_to_um $x]"
}

set zone_y [snap_down [expr {$spine_bottom + ($spine_height - $zone_height) / 2}] $sram_grid]
set zone0_x [clear_of_straps [snap_down [um_to_dbu $::env(TOP_INGRESS_WIDTH)] $site_grid] $zone_width]
set zone1_x [snap_down [expr {$zone0_x + $zone_width + [um_to_dbu $::env(TOP_ZONE_CHANNEL)]}] $site_grid]
set zone1_x [clear_of_straps $zone1_x 0]
set splitter_x [snap_down [expr {$zone1_x + $zone_width + [um_to_dbu $::env(TOP_SPLITTER_GAP)]}] $site_grid]
set splitter_x [clear_of_straps $splitter_x $splitter_width]
set splitter_y [snap_down [expr {$spine_bottom + ($spine_height - $splitter_height) / 2}] $sram_grid]
if {$splitter_x + $splitter_width > $die_width / 2} {
  error "floorplan: the splitter SRAM reaches east of the middle"
}
place_macro -macro_name [$zone0 getName] -location [list [dbu_to_um $zone0_x] [dbu_to_um $zone_y]] -orientation MY
place_macro -macro_name [$zone1 getName] -location [list [dbu_to_um $zone1_x] [dbu_to_um $zone_y]] -orientation R0
place_macro -macro_name [$splitter getName] -location [list [dbu_to_um $splitter_x] [dbu_to_um $splitter_y]] -orientation MY

# FIGURES
puts [format "floorplan: die %.3f x %.3f um, lane %.3f x %.3f um, channel %.3f um" \
  [dbu_to_um $die_width] [dbu_to_um $die_height] [dbu_to_um $lane_width] [dbu_to_um $lane_height] \
  [dbu_to_um [expr {$east_lane_x - $lane_width}]]]
puts [format "floorplan: spine from y %.3f to %.3f um, %.3f um high" \
  [dbu_to_um $spine_bottom] [dbu_to_um $spine_top] [dbu_to_um $spine_height]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %s (%s) at %.3f %.3f to %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
      [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]] [$inst getOrient]]
  }
}
