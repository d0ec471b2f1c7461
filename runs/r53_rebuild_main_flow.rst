Rebuild: make signoff from an empty build folder at the flow of records r41 and r50
==================================================================================

No build had been made from an empty folder at the flow of the landed records r41 (lane) and r50 (top); the last one (record r46, commit bc637a7) had r44's top. This record is that rebuild: a work tree of commit 07f8453 beside the project, `build` linked to an empty folder (build v40), and `make signoff` (the script `scripts/signoff.sh`: both levels to GDS, the sign-off command at both levels at eight threads, then the own checks and the views). It started at 14:30 on 2026-12-29. Two CI runs of the project shared the machine: one with the lane's route and ECO stages (17 minutes), one with the top's ECO stage (16 minutes).

Steps of `scripts/signoff.sh`
-----------------------------

Each step with its verdict and time (`build/signoff_all/result`):

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - seconds
   * - lane-layout (`make lane-gds lane-abstract`)
     - PASS
     - 9,399
   * - lane-signoff
     - PASS (SIGNOFF OPEN)
     - 570
   * - top-layout (`make top-gds`)
     - not finished: stopped in its ECO stage before landing
     -

Lane
----

Every stage summary of the lane equals the stage table of record r41, figure for figure: tree +6.5 ps setup at SS and +9.1 ps hold at FF, global route +13.5 and 0.0 with no overflow, route -56.8 and -11.5 with 30 markers, ECO -1.6 and +5.6 with one marker left after 40 iterations, mend -1.6 and +5.6 with none, trim +7.8 and +6.5 (worst clock pin slew at SS 70.1 ps), 30,734 cells at 58% utilization. The ECO took 5,232 s (r41: 4,917 s) and the mend stage 548 s (r41: 405 s). The databases of r41 are no longer on this machine, so they were not compared byte for byte.

`signoff run signoff/rpt_lane.toml -j 8`, whole, in the work tree beside the project (570 s):

::

  SIGNOFF OPEN rpt_lane (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- `lock` passes: the work tree sits beside the project, so the limits were compared.
- `record` passes, 16 of 16: every figure equals the committed row of r41 (setup +7.809 ps, hold +4.023 ps, wire length 277,387 um, 26,774 synthesized cells).
- clocks: port skew 41.3 ps at SS, register clock pin slew 34.8 ps at TT, as in r41.
- power and ir: the same refusal of the locked negative `macro_mw` (signoff 1.6d: "power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero").
- mutants passes at its bars with 26 of 30 caught in the draw over all modules (the bar is 26) and 19 of 20 in control logic (bar 14). The five survivors: `rpt_lane_alloc.sv:206` bit 1 of `slot[r] + 1'b1` stuck at 1 as the index of `range_waiting`; `rpt_lane.sv:88` `u_alloc.hold` stuck at 0 in `classify_busy || hold` (`u_ingress.pipeline_busy`); `rpt_bank_ram.sv:12` bank 0's clock inverted at bank 4's `wclk`; `rpt_lane_alloc.sv:193` `u_classify.row_odd[0]` stuck at 1 in the retry multiplexer of `current_entry_odd`; `rpt_lane_drain.sv:215` `!head_token` stuck at 1 in `pop && !head_token` (`u_drain.bank_read`). No better test has been written for them. By reasoning only (not proved), the fourth cannot show through the top, which always sends an even row ID with the even key, so the odd key's row bit 0 is always 1; and the third moves bank 4's write half a cycle earlier with the same data, which only a read of the same slot in the same cycle could see, and the lane never does that.

Top
---

The top's stages ran in the same order as those of record r50. The databases of r49 and r50 are no longer on this machine, so each stage is compared by its own summary with the stage table of record r49, whose stages from the tree to the ECO record r50 had found byte for byte equal at eight threads. Every summary that the rebuild reached is equal, figure for figure:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - setup at SS (ps)
     - hold at FF (ps)
     - router markers or overflow
     - worst clock pin slew at SS (ps)
   * - cts (estimate)
     - 2,383
     - -33.2
     - +8.1
     -
     - 71.4
   * - groute
     - 633
     - -5.8
     - +4.1
     - overflow 0
     - 70.5
   * - route
     - 2,637
     - +8.1
     - -5.8
     - 0
     - 50.8

The synthesis, floorplan, swap, grid, pins, global placement, scan and placement stages ran in 459 s in all. The top's scan stage stitched 8,249 flops in 32 chains (31 of 258, one of 251), with neither flop of the reset synchronizer on a chain. The taps stage (234 s) took the worst of the sixteen link-window offsets from 24.6 ps (lane 0, shift at SS) to 10.8 ps (lane 0, func at FF) with no delay stage removed, as in record r49. The ECO stage started at 19:01 and was stopped at 19:38, before landing, so the ECO, mend, trim, final and GDS stages, the top's sign-off run and its `record` comparison did not run. The tree stage alone took 2,383 s; record r46's whole top layout, at r44's flow without the wide-leaf split of record r49, took 7,573 s.

Own checks
----------

None ran: `scripts/signoff.sh` runs the own checks after the top's sign-off, which was not reached. They stand as in records r41 and r50.
