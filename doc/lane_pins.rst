Lane pin assignment
===================

The lane `rpt_lane` has all 663 signal pins on its bottom edge, on M5, because that edge faces the spine in every placement. The north lanes (`u_lane0`, `u_lane1`) are placed R0 and the south lanes (`u_lane2`, `u_lane3`) MX, so the mirror about x turns the bottom edge up towards the spine and keeps every pin's x position. The top can therefore route one pin plan to all four lanes.

The die is 206.064 x 57.78 um with its origin at the lower left corner. Coordinates below are pin centres in um from that corner, for the lane as placed R0.

Zones
-----

The slice link enters in the west quarter, where the classification logic stands, and the line link leaves over the east half, under the banks that hold the lines. Pins within a group follow bit order from west to east, and bit 0 is the westmost.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - x of the first and last pin
     - zone
   * - `rst_n`, `sl_valid`, `sl_op`, `sl_row`, `sl_data`, `sl_credit`, `sl_empty`
     - 93
     - 1.692 to 50.268
     - west quarter (0 to 51.5)
   * - `scan_en`, then `scan_in[c]` and `scan_out[c]` in pairs for c = 0 to 19
     - 41
     - 53.052 to 100.476
     - second quarter
   * - `clk`
     - 1
     - 103.020
     - middle
   * - `ln_credit`, `ln_valid`, `ln_token`, `ln_range`, `ln_mask`
     - 16
     - 104.172 to 106.620
     - east half, west of the banks
   * - `ln_data`
     - 512
     - 106.764 to 205.788
     - east half, under the banks

Entry p of `ln_data` (bits 64p to 64p+63) lies under bank p, which stands p-th from the west in the bank row. So the drain's output registers for entry p sit between that bank's read pins and its line pins.

Pitch and tracks
----------------

Pins sit on M5 tracks (0.048 um pitch), are 0.024 um wide and 0.288 um long, and touch the bottom die edge. The lane's M5 supply straps run down to that edge, so pins keep off every strap by the M5 spacing plus one wire width. Within a zone the free tracks are shared out evenly, which gives these spacings:

.. list-table::
   :header-rows: 1

   * - group
     - spacing between neighbours (um)
   * - slice link
     - 0.48 to 0.53
   * - scan
     - 1.2 on average
   * - line link
     - 0.144 at least, 0.194 on average

Supply pins
-----------

VDD and VSS are the M5 straps, 38 of each, 0.12 um wide and 5.4 um apart, running over the core's height (y = 0.25 to 57.53). The westmost VSS strap starts at x = 1.14 and the westmost VDD strap at x = 1.332. The top joins them from its M6 straps over the lane.

Source
------

The assignment is made by `flow/rpt_lane/pins.tcl` and held by `scripts/check_layout.py` (bottom edge, M5 and the three zones). Moving a zone or changing the outline changes the positions above, which are read from the placed database.
