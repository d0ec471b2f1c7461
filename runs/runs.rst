Runs
====

One row per run that decided something. Timing is in ps: setup at SS and hold at FF, with OCV and uncertainty. Placed runs use ideal clocks and estimated wires. Area is the die. Overflow and DRC are those of global and detailed routing, where reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - commit
   * - r01 (record)
     - lane
     - synthesis at 16 to 32 ranges
     - 
     - 
     - 
     - 
     - 
     - 
     - 3e113dd, 7ffabe6
   * - r02a (record r02)
     - lane
     - placement, rst_n to every reset
     - +5.2
     - 0
     - +8.3
     - 
     - 
     - 11,906
     - 0afc7d4 with the lane RTL of 7ffabe6
   * - r02b (record r02)
     - lane
     - placement
     - +76.1
     - 0
     - +8.1
     - 
     - 
     - 11,906
     - 98559e9
   * - r03a (record r03)
     - top
     - placement
     - +3.2
     - 0
     - +9.6
     - 
     - 
     - 89,708
     - 9bb97bb
   * - r03b (record r03)
     - top
     - placement
     - +42.2
     - 0
     - +9.9
     - 
     - 
     - 89,708
     - 98559e9
   * - r10 (record)
     - lane
     - clock tree, early bank branch
     - +19.8
     - 0
     - +9.1
     - 
     - 
     - 11,906
     - 111bfe0
   * - r11
     - lane
     - global route, before repair
     - -104.4
     - -8,740
     - -32.2
     - 1,389
     - 
     - 11,906
     - 111bfe0
   * - r20 (record)
     - top
     - clock tree with lane taps
     - -15.6
     - -258
     - -5.5
     - 
     - 
     - 89,708
     - 111bfe0
   * - r12 (record)
     - lane
     - global route, one channel per bank, wide clock rule, after repair
     - -70.6
     - -12,140
     - +7.2
     - 8
     - 
     - 11,906
     - d662433
   * - r13 (record)
     - lane
     - GDS and whole sign-off run
     - -114.8
     - -27,890
     - -21.8
     - 0
     - 48 router markers, kit DRC clean
     - 11,906
     - e8a2822
   * - r20b (record r21)
     - top
     - global route with tree-stage lane views, after repair
     - -21.0
     - -49.6
     - -50.6
     - 0
     - 
     - 89,708
     - 111bfe0
   * - r22 (record)
     - top
     - clock tree, new lane's views
     - -1.6
     - -2.2
     - +2.5
     - 
     - 
     - 89,708
     - a0bc470
   * - r23 (record)
     - top
     - GDS and whole sign-off run
     - -58.6
     - -97
     - -46.1
     - 0
     - 0 router markers
     - 89,708
     - a0bc470
   * - r14a (record r14)
     - lane
     - ECO, fresh route with a keep-out box; GDS and whole sign-off run
     - -89.1
     - -21,560
     - +0.2
     - 45
     - 98 router markers, kit DRC clean
     - 11,906
     - e8a2822 to route; ECO as 9221b92 sets it
   * - r14b (record r14)
     - lane
     - ECO, route from restored guides, stopped at 13 of 20 router iterations
     - 
     - 
     - 
     - 0
     - 552 router markers when stopped
     - 11,906
     - 75e5fe2
   * - r24 (record)
     - top
     - rebuilt on the routed lane's views, ECO, GDS and whole sign-off run
     - +4.8
     - 0
     - +3.5
     - 0
     - 0 router markers, 4 kit DRC markers
     - 89,708
     - c768251 to route; ECO of 75e5fe2
   * - r30 (record)
     - lane
     - wire model fitted on the r14 lane: tree stage within 17 ps of routed slack on the worst 100 endpoints
     - 
     - 
     - 
     - 
     - 
     - 
     - d0f1b56
   * - r31 v5 (record r31)
     - lane
     - global route, range multiplexers duplicated per candidate (dropped)
     - -507 before repair
     - 
     - 
     - 5,836
     - 
     - 11,906
     - working tree of d0f1b56
   * - r31 v6 (record r31)
     - lane
     - ECO, GDS, whole sign-off run (not recorded)
     - +5.0
     - 0
     - +2.4
     - 0
     - 3 router markers
     - 11,906
     - bea03d7 without the last clock tree change
   * - r31 v7 (record r31)
     - lane
     - ECO, trim, GDS, whole sign-off run: SIGNOFF OPEN, only power and ir open
     - +11.8
     - 0
     - +5.2
     - 0
     - 0
     - 11,906
     - RTL a0f309c, flow 46469de
   * - r32 v8 (record r32)
     - lane
     - ECO detailed route, bank grid halo halved below the banks (stopped)
     - +10.5 at global route
     - 0
     - -7.6
     - 30 after repair
     - 333 router markers
     - 11,906
     - ee065e0, 13a0006
   * - r32 v9 (record r32)
     - lane
     - ECO, trim, GDS, whole sign-off run: clocks fails on one pin, power and ir cannot run
     - +3.9
     - 0
     - +2.0
     - 0
     - 0
     - 11,906
     - RTL a0f309c, flow 778467e
   * - r33 (record r33)
     - top
     - ECO, trim, GDS, whole sign-off run: one hold endpoint at FF
     - +11.7
     - 0
     - -3.3
     - 0
     - 0, kit DRC clean
     - 89,708
     - RTL 6378972 with the lane of a0f309c, flow 778467e
   * - r34 v12 (record r34)
     - top
     - trim with the hold step on the r33 ECO database, GDS, whole sign-off run: open only on power, ir and levels
     - +11.7
     - 0
     - +2.9
     - 0
     - 0, kit DRC clean
     - 89,708
     - RTL 6378972 with the lane of a0f309c, flow 2baf42e
   * - r35 v11 (record r35)
     - lane
     - tree stage cuts register leaf nets whole, ECO, trim, GDS, whole sign-off run: open on one router marker, power and ir
     - +12.7
     - 0
     - +6.2
     - 0
     - 1 router marker, kit DRC clean
     - 11,906
     - RTL a0f309c, flow of this record's commit
   * - r36 v13 (record r36)
     - top
     - rebuild from the tree stage on the r35 lane, link taps balanced to a lead, ECO, trim, GDS, whole sign-off run: one hold endpoint and the lane's DRC marker
     - +6.2
     - 0
     - -1.5
     - 0
     - 0 router markers; 2 kit DRC markers inside a lane
     - 89,708
     - RTL 6378972 with the lane of a0f309c, flow fff1909
   * - r37 v14 (record r37)
     - lane
     - ECO route to 40 iterations, trim stage with its units mended, GDS, whole sign-off run: open only on power and ir
     - +22.1
     - 0
     - +3.9
     - 0
     - 0 router markers, kit DRC clean
     - 11,906
     - RTL a0f309c, flow be41543
   * - r38 v14 (record r38)
     - top
     - rebuild from placement on the r37 lane with the mended trim stage, ECO, GDS, whole sign-off run: open only on power, ir and levels
     - +12.1
     - 0
     - +4.1
     - 0
     - 0 router markers, kit DRC clean
     - 89,708
     - RTL 6378972 with the lane of a0f309c, flow be41543
   * - r39 trials 1 to 4, v15 (record r39)
     - lane
     - tree stage with the leaf fix and a wide rule on the bank clock nets, to global route; trial 4 to detailed route
     - -48.9 (route stage)
     - -307.4
     - -1.4
     - 118, 21, 6 and 1
     - 4 router markers (trial 4)
     - 11,906
     - not landed (flow of be41543 with the trial's changes)
   * - r39 trials 5 and 6, v15 (record r39)
     - lane
     - banks mirrored about x with the leaf fix, from the floorplan to global route; trial 6 (density 0.58) into detailed route, stopped
     - -17.8 (global route, trial 6)
     - 
     - +0.4
     - 12 and 9
     - 666 markers at the 9th iteration (trial 6), stopped
     - 11,906
     - not landed (flow of be41543 with the trial's changes)
   * - r39 trial 7, v15 (record r39)
     - lane
     - leaf fix only on the r37 floorplan, from the tree stage through ECO and trim; stopped in the final stage
     - +7.8 (trim stage)
     - 
     - +6.5 (trim stage)
     - 0
     - 1 router marker after the ECO's 40 iterations
     - 11,906
     - not landed (flow of be41543 with the leaf fix)
   * - r40 trial, v16 (record r40)
     - top
     - wide register leaves split in the tree stage on the r37 lane, whole routes at groute and ECO, trim, GDS, whole sign-off run: fails hold at FF (4 endpoints)
     - +7.5 (trim stage)
     - 0
     - -3.7 (sign-off)
     - 0
     - 0 router markers
     - 89,708
     - not landed (flow of be41543 with the trial's changes)
   * - r41 v15 (record r41)
     - lane
     - trial 7 of r39 carried on: mend stage (one round, 0 markers), trim, GDS, views, whole sign-off run: open only on power and ir
     - +7.8
     - 0
     - +4.0
     - 0
     - 0 router markers, kit DRC clean
     - 11,906
     - RTL a0f309c, flow 6237d8c
   * - r42 v15 (record r42)
     - top
     - rebuild from placement on the r41 lane, ECO, mend (nothing to mend), trim, GDS, whole sign-off run: open only on power, ir and levels
     - +4.8
     - 0
     - +4.2
     - 0
     - 0 router markers, kit DRC clean
     - 89,708
     - RTL 6378972 with the lane of a0f309c, flow 6237d8c
   * - r43 v17 (record r43)
     - both
     - make signoff from an empty build folder: lane byte for byte as r37, top placed anew from global placement, whole sign-off runs at both levels
     - -1.1 (top)
     - -1.1
     - +2.1 (top)
     - 0
     - 0 router markers, kit DRC clean at both levels
     - 89,708
     - 009e644 (flow be41543)
   * - r44 v18 (record r44)
     - top
     - rebuild from global placement on the r41 lane with the landed flow: whole routes at groute and ECO, new taps stage (lane branches sized on the routed wires), mend (nothing to mend), trim at a 6 ps setup margin, GDS, whole sign-off run: open only on power, ir and levels; flat timing passes, window included
     - +9.9
     - 0
     - +2.0
     - 0
     - 0 router markers, kit DRC clean
     - 89,708
     - RTL 6378972 with the lane of a0f309c, flow 91a1f9b
   * - r45 trial, v20 (record r45)
     - top
     - r44's route with clock leaf upsizing in the taps stage, ECO, trim, GDS; sign-off slack and clocks only: fails hold at FF (1 endpoint)
     - +6.9
     - 0
     - -2.4 (sign-off)
     - 0
     - 0 router markers
     - 89,708
     - not landed (flow of 1cf2d0f, reverted by bf17d5b)
   * - r46 v21 (record r46)
     - both
     - release run: make signoff from an empty build folder, make views, signoff run --release at both levels; every stage database equal to r41 and r44; sign-off OPEN at both levels, release FAIL on power, ir (and levels at the top)
     - +7.8 (lane), +9.9 (top)
     - 0
     - +4.0 (lane), +2.0 (top)
     - 0
     - 0 router markers, kit DRC clean at both levels
     - 11,906 (lane), 89,708 (top)
     - bc637a7 (flow 91a1f9b)
   * - r47 trial, v22 (record r47)
     - lane
     - bank clock pin buffers in the channel tops, fitted clock wire model, long tree nets split; from the grid stage to the ECO: no clock pin over 50 ps at SS, but 31 router markers at the foot of channel 0, which the mend stage refuses
     - -3.9 (ECO)
     - -3.9
     - +7.1
     - 0
     - 31 router markers
     - 11,906
     - not landed (branch lane-channel-clock, 2a11e8b)
   * - r48 trial, v22 (record r48)
     - lane
     - r47's lane with a delay stage ahead of the bank branch and a mend stage that routes each marker's neighbourhood again; sign-off: own clock slew passes (49.3 ps at SS), but 3 router markers at bank 0's pin edge, 8 channel-top rows without a well tap, port skew 54.5 ps at SS and 4 slew pins at FF fail
     - +7.9
     - 0
     - +3.9
     - 0
     - 3 router markers
     - 11,906
     - not landed (branch lane-channel-clock, 7bc25a3)
   * - r49 trial, v27 (record r49)
     - top
     - r44's placement, tree stage splitting wide register leaves by copies of their buffer between group and driver, at four threads on the r41 lane's views; sign-off: slack, clocks and the own clock slew check (46.6 ps at SS) pass, routing and drc fail on two M4 markers at one spot that the flow's route did not report
     - +6.4
     - 0
     - +2.5
     - 0
     - 2 sign-off markers
     - 89,708
     - not landed (branch top-wide-leaves, 1757d1c)
   * - r50a, v30 (record r50)
     - top
     - r49's change at eight threads on main's flow: every stage's database from the tree stage to the ECO byte for byte r49's; sign-off gives r49's verdict and figures, routing and drc failing on the same M4 spot
     - +6.4
     - 0
     - +2.5
     - 0
     - 2 sign-off markers
     - 89,708
     - branch top-close, 5a43e05
   * - r51 trial, v31 (record r51)
     - lane
     - r48's lane with delay buffers ahead of early clock gates, a net pin bound in the mend stage's neighbourhood, and a mend stage that starts again in a new session after DRT-1231; sign-off: every check that can run passes except record (wire length); own clock slew passes (47.8 ps at SS)
     - +8.2
     - 0
     - +5.9
     - 0
     - 0
     - 11,906
     - not landed (branch lane-split-balance, c91a544); a top rebuilt on it (branch both-close, build v32) reached its taps stage and was stopped
   * - r52 run 1, v32 (record r52)
     - both
     - the r51 lane (ECO run again, byte for byte r51's; lane sign-off SIGNOFF OPEN, 25 passed) with a top rebuilt from its floorplan on its views; top sign-off fails slack on the stream inputs, since the ECO and trim sessions timed the port budgets from another reference register than sign-off at FF
     - -6.1
     - -48.1
     - -3.9
     - 0
     - 0
     - 89,708
     - not landed (branch both-close, 960bf31)
   * - r52 run 2, v32 (record r52)
     - top
     - run 1 from the ECO with the port budgets timed by corner (-max from the register nearest the SS mean, -min from the one nearest the FF mean); sign-off: slack and clocks pass, routing and drc fail on one M4 marker at a VDD via stack; own clock slew (13 pins, 68.0 ps at SS), splitter SRAM facing and three link windows fail
     - +6.2
     - 0
     - +1.2
     - 0
     - 1 sign-off marker
     - 89,708
     - not landed (branch both-close, 1f5ae0f)
   * - r53 v40 (record r53)
     - both
     - rebuild from an empty build folder at the flow of r41 and r50 (make signoff, in two parts); lane: every stage figure and the whole sign-off run equal r41's (SIGNOFF OPEN, 26 passed, record passes); top: every stage figure equals r49's and r50's, sign-off SIGNOFF OPEN with 27 passed (record passes); own checks as on r41 and r50 (lane utilization and lane clock slew fail)
     - +7.8 (lane), +4.0 (top)
     - 0
     - +4.0 (lane), +2.4 (top)
     - 0
     - 0
     - 11,906 (lane), 89,708 (top)
     - 07f8453, then 5bcab80 (same flow)
   * - r54 (record r54)
     - lane
     - function checks only (lock, design, bench, coverage, mutants) with the lane's own bench as an extra bench: mutants 27 of 30 and 19 of 20 (26 and 19 by the top-level bench alone), coverage 100%
     - 
     - 
     - 
     - 
     - 
     - 
     - the commit that adds record r54
   * - r55 (record r55)
     - lane
     - function checks only (lock, design, bench, coverage, mutants) with the lane bench's new slot rounds: mutants 28 of 30 and 19 of 20 (26 and 19 by the top-level bench alone), coverage 100%
     - 
     - 
     - 
     - 
     - 
     - 
     - the commit that adds record r55
   * - r56 v40 (record r56)
     - both
     - signoff run --release on the databases of r53: lane SIGNOFF FAIL, 26 passed, failed power and ir; top SIGNOFF FAIL, 27 passed, failed power, ir and levels; record passes at both
     - +7.8 (lane), +4.0 (top)
     - 0
     - +4.0 (lane), +2.4 (top)
     - 0
     - 0
     - 11,906 (lane), 89,708 (top)
     - 056f929 (lane), e598e78 (top)
   * - r57 (record r57)
     - top
     - function checks (lock, design, bench, coverage, mutants) and gatesim on r53's netlists with the top bench's new checks (outputs held until their transfer, in_ready low for eight cycles after a splitter write and high at the ninth on an idle design): all pass, mutants 30 of 30 and 20 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - the commit that adds record r57
