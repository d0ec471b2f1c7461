Lane clock: bank pin buffers at the channel tops, a fitted clock wire model and long tree nets split (trial, not landed)
=========================================================================================================================

The own clock slew check (`make clock-slew-check`, the flow's 50 ps at SS) found 10 pins of the r41 lane over the limit, and no register clock pin among them. This record follows them to their nets, makes three changes of the lane's grid and tree stages, and rebuilds the lane from its grid stage (build v22, by make at eight threads, beside the release run of record r46). On the ECO's extraction no clock pin of the rebuilt lane is over 50 ps at SS (worst 49.4 ps, r41: 71.6 ps), but the ECO's route ended with 31 router markers, all at the foot of channel 0, and the mend stage stopped on them, since 14 of them name a supply net. The change is therefore not landed: it is kept on the branch `lane-channel-clock` (commit 2a11e8b), main's flow stays that of r41, and the lane's figures stay r41's. The top was not built on this lane.

Causes in r41
-------------

Read from sign-off's SS extraction of r41 (`parasitics/SS.spef`, the sum of each net's resistors) and its final database.

.. list-table::
   :header-rows: 1

   * - pins over 50 ps at SS
     - worst
     - net
     - cause
   * - 5 bank clock pins
     - 70.1 ps, bank 6 `rclk`
     - each pin's own BUFx24 in the band below the banks
     - The bank view puts `wclk` and `rclk` at the top end of the pin edge (31.68 and 31.82 um up its 33.6 um), above every other pin. Bank 6's `rclk` net ran 6.1 um of M4 from its buffer into the channel, 32.5 um of M3 up it and 4.5 um of M4 into the pin: 1.34 kohm and 5.2 fF of wire into the pin's 25 fF.
   * - `clkbuf_1_0_0_clk_regs/A` and `clkbuf_1_1_0_clk_regs/A`
     - 60.9 ps
     - `clknet_0_clk_regs`, the net into the register tree's two halves
     - a BUFx12 into two buffers 30 and 36 um away (72 um of half perimeter), 2.93 kohm and 21.8 fF
   * - `u_drain.u_line_gate.u_icg/CLK`
     - 59.3 ps
     - `clknet_leaf_5_clk`
     - a leaf buffer 58 um from the gate, 1.76 kohm
   * - `clkbuf_macro_trunk_east/A`
     - 51.1 ps
     - `clknet_macro_head`, the macro branch's head into its two trunks
     - 70 um, 2.05 kohm
   * - `clkbuf_0_clk/A`
     - 50.5 ps
     - the clock input buffer's net
     - 85 um, 1.94 kohm

The tree was built to M5's wire figures (19.3 ohm and 0.172 fF a um). On the same extraction the lane's 39 clock nets of two and three pins over 15 um had 28.6 ohm a um of their half perimeter, and its 138 clock nets over 15 um 0.226 fF, so the builder took its upper nets for about half as slow as they routed.

Changes
-------

- Grid stage (`flow/rpt_lane/grid.tcl`): the top end of every bank's channel, from one row above the bank's highest signal pin to the core's top edge, gets rows across the channel's whole width (six rows a channel, 48 in all), each with a tap at its west end and a placement blockage over the rest. They are made here, after the floorplan stage's taps, since tapcell cuts rows a halo from every bank, and the rails of rows cut so missed the channel's straps. The bank grid keeps its halo below and above the banks only, since pdngen puts no via within a macro grid's halo and, with the halo on all sides, the rails of channel 4's top rows met neither of its two straps. A new procedure `after_pdngen`, which `flow/common/pdn.tcl` calls when a level defines it, then takes out the 12 via stack shapes that the opened sides added to the band's top rail, so the band's grid is that of r41 (every other supply shape below the channel rows is the same; ten VSS straps reach 14 nm higher, to the channel rows' top rail).
- Tree stage (`flow/common/cts.tcl`, the lane's):
  - each bank clock pin gets a BUFx12 (`LANE_MACRO_PIN_BUFFER`) in its channel's top rows, the lower pin's in the lowest row and the other's in the next, 1 um west of the bank (`LANE_MACRO_PIN_GAP`); the blockage is drawn again around them. The column buffer in the band now drives the net up the channel into the two pin buffers' inputs.
  - clock wires are estimated with 28.6 ohm and 0.226 fF a um (`LANE_CLOCK_WIRE_RC`), the fit above.
  - after the macro branch, every clock net driven by a buffer whose loads are all tree buffers or clock gates, one of them more than `LANE_CLOCK_BRANCH_SPAN` (30 um) from the driver, gets a BUFx12 halfway to each of its loads. On this lane 7 nets took 19 buffers: the clock input buffer's net, the register tree's root net, the macro branch's head net and four nets of the builder. With a span of 40 um the root net (36.8 um to its farther load) was left whole, and the global route estimate still read 55.3 ps at its far end.
  - the banks are taken in the order of their names, since a first version took them in the order of their database handles and made the buffers in a different order from run to run.
  - the mirroring of cells moves to the start of the groute stage. In the tree stage's own session it turned one to four cells (hold buffers and an AO21 far from the channels) another way from run to run, from a database that was the same before it, where two sessions that had only read that database mirrored the same cells, at one thread and at eight.
- The layout check (`scripts/check_layout.py`): rows may enter a channel only in its top end, from a row height above the bank's highest signal pin (the dump now records it for each macro); only the rows' taps and the bank clock pin buffers may stand there or within a halo of a bank. Two new cases in tests/cases (made by `make_layout_cases.py`): a write-mask tie in channel 5's top rows fails `keep-outs`, a row segment in channel 2 just below its top rows fails `macro orientation`; the good case now has the channel rows, taps and pin buffers.
- The ECO and mend stages end with one procedure, `write_routed_stage` in `flow/common/reports.tcl`, in place of the same 13 lines in each, and the mend stage dates its pass-through copies now, so make no longer runs it again on every call.

Trials on the way, not landed
-----------------------------

- A soft blockage over the channel rows: the place stage's legalizer put 31 cells into them, write-mask ties and wire buffers among them. A hard blockage over the taps failed the legalizer's check (`DPL-0004`, placed in rows, for the 48 taps), since it reads a cell inside a blockage as outside the rows; the blockage therefore leaves the taps and the pin buffers out.
- The bank grid with its sides open and no clean-up: the route stage left 134 markers (r41: 30), 88 of them in the 5 um square at the foot of channel 0 (x 90 to 95 um, y 20 to 25 um) that holds two of the new via stacks (setup -26.8 ps at SS, hold +3.5 ps at FF, worst clock pin 48.3 ps at SS on its extraction). That build was stopped in the ECO stage.

Run
---

Build v22 by make at eight threads, `make lane-gds lane-abstract LANE_ABSTRACT_FROM=final`, from the grid stage on (synthesis, floorplan and swap are r41's, with the same records). Figures from each stage's own summary, on its extraction (route, ECO, mend, trim) or on the wire estimates of placement (cts) and global route (groute).

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup at SS (ps)
     - hold at FF (ps)
     - router markers
     - worst clock pin slew at SS (ps)
   * - cts
     - 150
     - +2.9
     - +9.8
     -
     - 71.0 (estimate, at a register)
   * - groute
     - 246
     - +20.1
     - +7.2
     - overflow 0
     - 48.8
   * - route
     - 1,906
     - -20.7
     - +4.8
     - 45
     - 50.0
   * - eco
     - 5,740
     - -3.9
     - +7.1
     - 31 after 40 iterations (r41: 1)
     - 49.4
   * - mend
     - stopped
     -
     -
     - "marker net VDD is a supply net, which the router does not draw"
     -

The ECO's detailed route went from 20,258 violations to 100 at its 15th iteration and then only slowly: 50 at the 26th, 31 at the 40th (r41's ECO: 6 at the 10th iteration, 1 at the end). Every one of the 31 markers lies within x = 90 to 100 um and y = 10 to 40 um, at the foot of channel 0 and under bank 0's pin edge, and 14 of them name VDD or VSS: shorts, spacing and end-of-line markers on M2, M3 and M4 among bank 0's read data nets, write data nets, other signal nets and the grid. r41's route stage had 13 of its 30 markers in the same 10 um square, which its ECO then cleared, so the foot of channel 0 was already the lane's densest spot. On the ECO's database the 15 x 13 um under it (x 85 to 100 um, y 10 to 23 um) holds 800 cells with 4,197 pins (r41: 694 and 3,643), 92 of them hold buffers (r41: 32), and 60 of those lie on paths from bank 0's read data pins (`rdata_out`), where r41 has none. The register tree's largest latency rose by about 61 ps and the banks' earliest by about 31 ps (above), so the registers that capture bank read data are clocked later against the bank than in r41, which is the likely reason for the new hold buffers; it was not timed path by path. Two of the new branch buffers also stand within 10 um of the channel's foot (at 85.6, 22.1 and 93.3, 13.2 um).

On the ECO's extraction the lane's largest network latency at SS is 433.5 ps (r41's ECO: 372.8 ps), and the banks' earliest 208.7 ps (177.5 ps): the fitted wire model builds a deeper tree. Sign-off and the own checks were not run on this lane, since it has markers.

Next
----

Time the bank read paths of the ECO's database against r41's, and keep the banks' lead over the registers that the r41 tree gave them (for example by building the macro branch to the register tree's latency less that lead, or by splitting the register tree's upper nets without the fitted model's extra depth), so the hold repair adds no buffers at the channels' feet; then run the lane again from the tree stage, sign-off, the own checks and the top on the new lane's views.

Repeatability
-------------

The tree stage, run twice on the same placed database at eight threads with the flow of the branch, wrote the same database byte for byte (before the bank order and the mirroring were mended, it did not). The groute stage, run twice on that tree database, wrote databases of different bytes (sizes 34,510,407 and 34,510,391), whose DEF, every net's routing guides (layer and box, in order) and stage summary are the same; what differs was not traced. Whether the later stages repeat from the two was not run. r41's flow, whose tree stage was run twice for this record on r41's placed database, wrote r41's tree database byte for byte both times.
