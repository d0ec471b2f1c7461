Lane pin assignment
===================

The lane `rpt_lane` has all 663 signal pins on its bottom edge, on M5, because that edge faces the spine in every placement. The north lanes (`u_lane0`, `u_lane1`) are placed R0 and the south lanes (`u_lane2`, `u_lane3`) MX, so the mirror about x turns the bottom edge up towards the spine and keeps every pin's x position. The top can therefore route one pin plan to all four lanes.

The die is 206.064 x 57.78 um with its origin at the lower left corner. Coordinates below are pin centres in um from that corner, for the lane as placed R0.

Zones
-----

The slice link enters in the west quarter, where the classification logic stands, and the line link leaves under the bank row, which runs from the west edge of channel 0 (x = 87.264) to the east edge. Pins within a group follow bit order from west to east, and bit 0 is the westmost.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - x of the first and last pin
     - zone
   * - `rst_n`, `sl_valid`, `sl_op`, `sl_row`, `sl_data`, `sl_credit`, `sl_empty`
     - 93
     - 1.740 to 50.316
     - west quarter (0 to 51.5)
   * - `scan_en`, then `scan_in[c]` and `scan_out[c]` in pairs for c = 0 to 19
     - 41
     - 52.812 to 81.948
     - from 52.5 to 4.5 um west of the line link
   * - `clk`
     - 1
     - 103.068
     - middle, among the `ln_data` pins
   * - `ln_credit`, `ln_valid`, `ln_token`, `ln_range`, `ln_mask`
     - 16
     - 83.388 to 86.940
     - the 4 um west of `ln_data`
   * - `ln_data`
     - 512
     - 87.372 to 205.740
     - channel 0 to the east edge

Every bank is placed R0 with its pins on its west edge, which faces a channel of its own (channel p west of bank p, 6.48 um wide, without rows). Entry p of `ln_data` (bits 64p to 64p+63) lies under channel p and bank p, the p-th from the west, to within about 1 um at either end, because the pins are spread evenly along the row. The drain's output registers for entry p therefore stand in the band below that bank, between its read pins and its line pins.

Pitch and tracks
----------------

Pins sit on M5 tracks (0.048 um pitch), are 0.024 um wide and 0.288 um long, and touch the bottom die edge. The lane's M5 supply straps run down to that edge, so pins keep off every strap by the spacing that the M5 table gives for the strap's width (0.072 um for a 0.12 um strap, against 0.024 um between minimum wires) plus one wire width. With the plain spacing, eight pins stood 0.06 um from a strap and broke the rule. Within a zone the free tracks are shared out evenly, which gives these spacings:

.. list-table::
   :header-rows: 1

   * - group
     - spacing between neighbours (um)
   * - slice link
     - 0.432 at least, 0.528 on average
   * - scan
     - 0.624 at least, 0.728 on average
   * - line link
     - 0.192 at least, 0.232 on average

Supply pins
-----------

VDD and VSS are the M5 straps, 38 of each, 0.12 um wide and 5.4 um apart, running over the core's height (VDD from y = 0.261 to 57.519, VSS from y = 0.247 to 57.533). The westmost VSS strap starts at x = 1.14 and the westmost VDD strap at x = 1.332. The top joins them from its M6 straps over the lane.

Source
------

The assignment is made by `flow/rpt_lane/pins.tcl` and held by `scripts/check_layout.py`, which checks the bottom edge, M5, the slice pins in the west quarter, `ln_data` east of channel 0, the line control pins within 5 um west of `ln_data`, and `clk` within 1% of the width from the middle. The positions above were read from the placed lane database of this floorplan. Moving a zone or changing the outline changes them.
