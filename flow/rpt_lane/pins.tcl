# EDGE AND TRACKS
# Every pin is on M5 at the bottom edge, and keeps clear of the M5 supply straps that run down to it.
set width $::env(LANE_WIDTH)
set keepouts [supply_keepouts M5 [um_to_dbu 1.0]]
set pin_length 0.288

# SLICE LINK AND RESET, WEST QUARTER
set slice_pins [concat [bus_bits rst_n] [bus_bits sl_valid] [bus_bits sl_op] [bus_bits sl_row] [bus_bits sl_data] \
  [bus_bits sl_credit] [bus_bits sl_empty]]
place_bottom_pins $slice_pins M5 1.0 [expr {$width / 4 - 1.0}] $keepouts $pin_length

# LINE LINK, EAST OF THE SCAN PINS
# Entry p of ln_data lies under bank p and the channel west of it, where that bank's drain registers stand.
# The control pins stand just west of the data pins, and clk keeps its place in the middle among them.
set block [ord::get_db_block]
set banks_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]}
}]]
set data_west [expr {[dbu_to_um $banks_west] - $::env(LANE_BANK_CHANNEL)}]
set middle [expr {$width / 2}]
set clock_keepout [list [list [um_to_dbu [expr {$middle - 0.5}]] [um_to_dbu [expr {$middle + 0.5}]]]]
set line_control [concat [bus_bits ln_credit] [bus_bits ln_valid] [bus_bits ln_token] [bus_bits ln_range] [bus_bits ln_mask]]
place_bottom_pins $line_control M5 [expr {$data_west - 4.0}] [expr {$data_west - 0.2}] $keepouts $pin_length
place_bottom_pins [bus_bits ln_data] M5 $data_west [expr {$width - 0.2}] [concat $keepouts $clock_keepout] $pin_length

# SCAN, SECOND QUARTER
set scan_pins [bus_bits scan_en]
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend scan_pins $scan_in $scan_out
}
place_bottom_pins $scan_pins M5 [expr {$width / 4 + 1.0}] [expr {$data_west - 4.5}] $keepouts $pin_length

# CLOCK, MIDDLE
place_bottom_pins [bus_bits clk] M5 [expr {$middle - 0.25}] [expr {$middle + 0.25}] $keepouts $pin_length
