# Every port is on M4 on the west or east edge, within the spine, at least
# three tracks from the next. The input stream, clk, rst_n and scan enter on
# the west, the line and descriptor ports leave on the east.
set block [ord::get_db_block]
set lanes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rpt_lane" ? $inst : [continue]}
}]
set spine_bottom [tcl::mathfunc::max {*}[lmap lane $lanes {
  expr {[[$lane getBBox] yMax] < [[$block getDieArea] yMax] ? [[$lane getBBox] yMax] : [continue]}
}]]
set spine_top [tcl::mathfunc::min {*}[lmap lane $lanes {
  expr {[[$lane getBBox] yMin] > 0 ? [[$lane getBBox] yMin] : [continue]}
}]]
set spine_middle [dbu_to_um [expr {($spine_bottom + $spine_top) / 2}]]
set pin_low [expr {[dbu_to_um $spine_bottom] + $::env(TOP_PIN_MARGIN)}]
set pin_high [expr {[dbu_to_um $spine_top] - $::env(TOP_PIN_MARGIN)}]

# CLOCK
# clk enters in the spine's centre, where the trunk starts.
set m4 [[[ord::get_db] getTech] findLayer M4]
set track [$block findTrackGrid $m4]
set clock_y [dbu_to_um [lindex [lmap y [$track getGridY] {
  expr {$y >= [um_to_dbu $spine_middle] ? $y : [continue]}
}] 0]]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -pin_size {0.192 0.024} -force_to_die_boundary

# WEST EDGE
# The stream keeps to the middle of the edge, around clk, with rst_n and scan
# ports above and below it.
set stream {}
set west_other {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    clk - VDD - VSS {}
    in_* { lappend stream $name }
    rst_n - scan_* { lappend west_other $name }
    out_* { lappend east $name }
    default { error "pins: port $name has no side" }
  }
}
set stream_half [expr {$::env(TOP_STREAM_SPAN) / 2.0}]
set_io_pin_constraint -pin_names $stream \
  -region "left:[expr {$spine_middle - $stream_half}]-[expr {$spine_middle + $stream_half}]"
set_io_pin_constraint -pin_names $west_other -region "left:$pin_low-$pin_high"

# EAST EDGE
set_io_pin_constraint -pin_names $east -region "right:$pin_low-$pin_high"

place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks
