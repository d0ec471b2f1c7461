Lane clock pin slew: a wide routing rule and mirrored banks (trials, not landed)
===============================================================================

The own clock slew check on the r37 lane (`make clock-slew-check`, limit 50 ps at SS) found 18 pins over in func at SS. This record follows their causes through seven trial builds of the lane in a build folder of their own (v15, a copy of v14), by make at eight threads. None of the trials is landed: the flow files of main are those of r37, and the lane's figures stay those of record r37.

Causes in r37
-------------

Read from sign-off's SS extraction of r37 (`parasitics/SS.spef`) and the final database.

.. list-table::
   :header-rows: 1

   * - pins over 50 ps at SS
     - worst
     - net
     - cause
   * - 7 bank clock pins
     - 67.0 ps, bank 6 `wclk`
     - each pin's own buffer in the band below the banks
     - The view puts `wclk` and `rclk` at the top end of the pin edge (31.68 and 31.82 um of 33.6), so each net runs about 47 um up the bank's channel: bank 6 `wclk` has 1.12 kohm and 8.4 fF of wire into the pin's 25 fF. The slew falls only to 62.7 ps at FF, so the wire sets it.
   * - 8 leaf buffer inputs and `reset_n$_DFF_P_/CLK`
     - 65.1 ps at `reset_n`
     - `clknet_4_0__leaf_clk_regs`: 13 leaf buffers, `reset_n`, a dummy load, 4.29 kohm
     - The tree stage cuts every net into register leaf buffers into groups of at most 40 um, but took a leaf buffer that also drives one of the builder's dummy loads (`clkload*`) for a load of another kind, and left nets with such a leaf whole: five of this net's leaves drive dummy loads.
   * - `clkbuf_0_clk/A`
     - 50.7 ps
     - the clock input buffer's net, 85 um across, 1.94 kohm
     - into the tree's root and the bank branch's head
   * - `u_drain.u_line_gate.u_icg/CLK`
     - 50.5 ps
     - `clknet_leaf_5_clk`, 1.67 kohm
     - a leaf buffer of the builder 58 um from the gate

Trials
------

Every trial takes the leaf fix: in `flow/common/cts.tcl`, a leaf buffer that drives registers and dummy loads only counts as a register leaf. With it 20 nets are cut into 36 or 37 groups (r37: 11 into 18), and the global route estimate puts no leaf buffer input and no register clock pin over 45 ps. The figures below are those of each stage's own summary and of `estimate_parasitics -global_routing` at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - change beyond the leaf fix
     - global route
     - routed
   * - 1
     - a rule of 0.12 um (with 0.072 um spacing) on M5, the layer's next width in its width table, on the bank branch and on every clock net wider than 50 um (32 nets)
     - overflow 118, all horizontal, along the branch trunks and the drain's line clock nets
     - not routed
   * - 2
     - the same rule on the 16 bank clock pin nets and the input buffer's net only
     - overflow 21; the eight `rclk` nets took M3 up their channels (35.9 um of guides each) and the `wclk` nets M5
     - not routed
   * - 3
     - as 2, without the spacing
     - overflow 6
     - not routed
   * - 4
     - as 3, with 0.09 um on M3 as well
     - overflow 1
     - route stage: clock slew 77.4 ps at `clkbuf_1_1_0_clk_regs/A` (the root net detoured), bank `rclk` 63.7 to 71.5 ps, `wclk` 46.3 to 55.6 ps, 4 router markers, setup -48.9 ps
   * - 5
     - no rule; banks mirrored about x (MX), so their clock pins sit about 2 um above the band; the bank row 1.08 um lower to keep the pins on M4 tracks and the banks on the row grid
     - tree stage: 43.9 ps at the worst clock pin (r37: 102.7); before repair overflow 10, all in one gcell column at x 92.9 to 93.5 um below bank 0, hold -31.6 ps at SS; after repair overflow 12 and 131.3 ps at `clkbuf_macro_trunk_east/A`, the branch's head net drawn over 99 um of M4 and 111 um of M5 (r37: 46 um of M4 and none of M5)
     - not routed
   * - 6
     - as 5, with a placement density of 0.58 in place of 0.62
     - before repair overflow 0, setup -12.2 ps, hold -11.9 ps at FF; after repair overflow 9 in the same column; no bank clock pin over 45 ps, 77.9 ps at `clkbuf_macro_column_4/A`, the gate's pin 63.9 ps
     - 666 router markers at the 9th iteration (r37's route: 3), so the route was stopped

Findings
--------

- The wide rule gains nothing on the extracted wires. The routed DEF draws the bank 2 `wclk` net at 0.12 um on M5 (`NONDEFAULTRULE clock_wide`), yet the route stage's extraction gives it 856 ohm against 838 ohm in r37, and its `rclk` net on wide M3 1.33 kohm against 793 ohm: so the extraction with the platform's rules gives the wide wire no lower resistance. Sign-off was not run on a trial. The global router's overflow also rose on horizontal edges, though the rule widened only vertical layers.
- Mirrored banks end the bank pin problem at its cause (every bank clock pin under 45 ps on the global route estimate), but move the read and write data pins up the channels, and the lane then routes far worse: 9 overflows at the west edge of bank 0 and 666 markers at the 9th detailed iteration. Landing it needs the channels and the band reworked, with a rebuild of both levels.
- The leaf fix alone is the next step. Trial 7, the r37 floorplan with the leaf fix only, by make from the tree stage: global route overflow 0, setup +13.5 ps, hold 0.0 ps at FF, and on the estimate no leaf buffer input and no register clock pin over 45 ps (the bank pins and the drain's gate stay as in r37); route stage setup -56.8 ps, hold -11.5 ps at FF and 30 router markers (r37's route stage: -26.5 ps, -4.1 ps, none), which the ECO stage repairs and routes again. The ECO stage (4,917 s) ended with setup -1.6 ps, hold +5.6 ps at FF and 1 router marker after its 40 iterations (r37: none from the 27th), and its worst clock pin was bank 6's `rclk` at 71.6 ps, as the bank pins are untouched. The trim stage then read setup +7.8 ps and hold +6.5 ps at FF, worst clock pin 70.1 ps at the same pin. Trial 7 was stopped in the final stage, with the marker left and no sign-off run, so it is not landed either.
