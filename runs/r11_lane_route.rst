Lane routing
============

The lane with the early bank clock branch (see the lane clock tree record) was routed with `make lane-groute` (four threads) and `make lane-route` (eight threads). Several global-route experiments on copies of the tree-stage database ran beside it under `build/lane_scratch`.

Global route
------------

The first global route, with the stock layer adjustment of 0.25, did not converge: after 50 iterations the router started to drop the tree's wider rules one net at a time, each time with another 50 iterations, and was stopped after 20 minutes. A run of two iterations gave the picture::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              235978        127263           53.93%             4 /  1 / 1441
  M4              257352        113759           44.20%             4 /  1 / 2254
  M5              242390         37292           15.39%             0 /  5 / 162
  Total          1064427        432957           40.68%             9 / 13 / 4359

Usage is low overall, and 2,300 of the overflowing grid cells lie inside the banks with a horizontal capacity of 0. The banks block M1 to M4 and leave only M5, which is vertical, so a net with pins in two channels cannot cross the bank row. The router still draws such a branch straight across, since it keeps every branch of a net's tree within that branch's own box. The nets were the shared inputs of the banks' write multiplexers, which placement had put into the channels, a few scan links and clock leaf nets between neighbouring channels, and bank pins driven from the far side of a bank.

We tried, each on the same tree-stage database, two iterations unless noted:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - result
   * - none (channels filled by placement to about 57%)
     - 3,703
     - baseline
   * - partial blockage of 50% in the channels
     - 4,794
     - the logic moved into the band under the banks
   * - partial blockage of 20% in the channels
     - 10,520
     - band overflowed, 4,349 of it horizontal below the banks
   * - adjustment 0.15 on M2 and M3, 0.10 on M4 and M5, 15 iterations
     - 1,070
     - adopted
   * - the same, with a buffer below the bank row for each group of pins beyond a bank, 30 iterations
     - 1,899
     - the router kept the crossing branches
   * - the adopted settings, tree's wider rules off, clusters of 10 um, 30 iterations
     - 1,389
     - the flow's settings

The legalizer takes a partial blockage as a hard one (DPL-0036 on 179 tie cells in the channels), so the flow removes partial blockages after global placement. The density setting stays in the floorplan at 100, which creates none.

Timing at global route
----------------------

On global-route wires the lane read::

  setup_wns_slow_ps -104.4   setup_tns_slow_ps -8740.0
  hold_wns_fast_ps -32.2     hold_tns_fast_ps -939.9
  routing_overflow 1366

The worst paths end at the bank write address and data registers (`u_alloc.fill[81]` to `u_banks.bank_write_address[42]`, -104.4 ps), whose nets are drawn across the banks. `repair_design` and then `repair_timing` on these wires each stayed in their first pass for more than ten minutes and were stopped, so the groute stage now only reports timing, and the tree stage's repair on placement estimates stands.

Detailed route
--------------

The detailed router ran on eight threads. Its count of violations fell from 23,426 after the first iteration to 1,788 after the ninth and then by about a tenth an iteration. A first run with 64 iterations was stopped there, and the flow now stops after 14 (`LANE_ROUTE_ITERATIONS`), which took 91 minutes::

  [INFO DRT-0199]   Number of violations = 23426.
  [INFO DRT-0199]   Number of violations = 9335.
  ...
  [INFO DRT-0199]   Number of violations = 824.
  [INFO DRT-0199]   Number of violations = 747.

Of the 747 markers left, 470 lie in the band below the banks, 201 inside the banks (mostly shorts on M4 and M2 with the banks' obstructions, where branches drawn across a bank were kept) and 73 in the channels. The largest groups are shorts on M4 (189) and M2 (91) and end-of-line keep-outs on M2 (108) and M4 (65). Every net has wires.

Timing on extracted wires is far from the global-route estimate's optimism about the crossing branches::

  setup_wns_slow_ps -176.9   setup_tns_slow_ps -55359.8
  hold_wns_fast_ps -26.8     hold_tns_fast_ps -1022.3
  clock_slew_max_ps 90.2 at clkbuf_leaf_158_clk_regs/A

The worst setup paths again end at the bank write address and data registers (`u_banks.bank_write_address[49]`, -176.9 ps), whose nets run to all four channels.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - clock slew at SS (ps)
     - overflow or violations
   * - cts (placement estimates)
     - +19.8 / 0
     - +9.1
     - 52.2
     -
   * - groute (global-route estimates)
     - -104.4 / -8,740
     - -32.2
     - 81.7
     - 1,366 overflow
   * - route (extracted)
     - -176.9 / -55,360
     - -26.8
     - 90.2
     - 747 violations

Not done here: a second global route with the crossing nets removed at their cause, which needs either the write multiplexers out of the channels without filling the band, or a floorplan with room for horizontal wires above the bank row.
