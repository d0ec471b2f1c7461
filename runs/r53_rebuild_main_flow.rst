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
     - stopped in its ECO stage at 19:38 (first part)
     -
   * - lane-layout, second part (nothing to do)
     - PASS
     - 3
   * - lane-signoff, second part
     - PASS (SIGNOFF OPEN)
     - 593
   * - top-layout, second part (ECO to GDS)
     - PASS
     - 4,795
   * - top-signoff
     - PASS (SIGNOFF OPEN)
     - 1,904
   * - lane-layout-check
     - PASS
     - 5
   * - lane-final-check
     - FAIL (utilization 58.1% against 54 +- 4%)
     - 14
   * - top-layout-check (with `slvt-check`)
     - PASS
     - 24
   * - sim-checks
     - PASS
     - 93
   * - netlist-checks (final databases)
     - PASS
     - 740
   * - scan-check-final
     - PASS
     - 281
   * - flat-timing
     - PASS
     - 627
   * - clock-slew-check
     - FAIL (lane: 10 pins over 50 ps at SS, worst 70.1 ps)
     - 188
   * - ir-own
     - PASS
     - 358
   * - views
     - PASS
     - 356
   * - views-selftest
     - PASS
     - 55
   * - lane-pins-check
     - PASS
     - 1
   * - lane-pins-selftest
     - PASS
     - 4

The second part is `make signoff` again, started at 21:22 on 2026-12-29 in a work tree of commit 5bcab80 on the same build folder; 5bcab80 differs from 07f8453 only in the README, documents and records, so make kept every stage that had finished and began at the top's ECO stage. One CI run of the project (commit 6887651, about 15 minutes) shared the machine during the top's ECO stage. It ended at 00:09 on 2026-12-30 with "signoff: 15 passed, 2 failed", the two being the own checks that fail on r41 and r50 too.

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

The synthesis, floorplan, swap, grid, pins, global placement, scan and placement stages ran in 459 s in all. The top's scan stage stitched 8,249 flops in 32 chains (31 of 258, one of 251), with neither flop of the reset synchronizer on a chain. The taps stage (234 s) took the worst of the sixteen link-window offsets from 24.6 ps (lane 0, shift at SS) to 10.8 ps (lane 0, func at FF) with no delay stage removed, as in record r49. The ECO stage started at 19:01 and was stopped at 19:38. In the second part it ran again from its start (4,427 s) and the stages after it followed (mend 33 s, trim 87 s, final 217 s). Their summaries equal run 2 of record r50, figure for figure: ECO -1.8 ps setup at SS and -0.2 ps hold at FF, no router marker and no overflow, worst clock pin slew 46.2 ps at SS; the mend stage passed the database on; trim +6.3 ps and +2.0 ps, 46.2 ps; 41,555 cells at 67% utilization. The tree stage alone took 2,383 s; record r46's whole top layout, at r44's flow without the wide-leaf split of record r49, took 7,573 s.

`signoff run signoff/enza_rpt.toml -j 8`, whole, in the second part's work tree (1,904 s):

::

  SIGNOFF OPEN enza_rpt (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

- `lock` passes, and `record` passes, 17 of 17 (every figure within 2% of the committed row of r50). The printed figures equal that row: setup +4.022 ps, hold +2.393 ps, 27,122 synthesized cells, 6,125.8 um2 of cells in a die of 89,708 um2, and a wire length printed as 6.7635e+05 um against the row's 676,346.
- routing passes with no marker and drc passes, so the ECO's keep-out (`flow/enza_rpt/route_keepouts.txt`) served this build too.
- power and ir: the same refusal of the locked negative `macro_mw` ("power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero"); levels is open since the lane's run is.

The lane's sign-off ran again in the second part (593 s) with the same verdict and figures as in the first.

Own checks
----------

All ran in the second part, on the final databases of this rebuild (steps above), and gave the figures of records r41 and r50:

- `lane-final-check` fails on utilization, 58.1% of the core against 54 +- 4%, as on r41; the other seven layout checks pass. `top-layout-check` passes with `slvt-check` (lane 9.8%, top 4.3% SLVT).
- `clock-slew-check` fails at the lane: 10 pins over 50 ps at SS, worst 70.1 ps at bank 6's read clock pin (7 at TT, 6 at FF), as on r41. The top passes in both modes at every corner, worst 46.2 ps at SS at `u_slicer.g_entry[1].stored_data[41]`.
- `sim-checks` (reset, latency, lane scan shift, reset from a random start at seeds 1 to 4) and `netlist-checks` on the final netlists pass: the reset run on the lanes and on the top with four lanes (64 beats, 136 lines and 3 descriptors), and the latency check on both (largest 7 edges over 17 judged blocks).
- `scan-check-final`: the lane's 20 chains and the top's 112 chains through the lanes (29,017 flops, longest 260) shift in 553 cycles.
- `flat-timing FLAT_SOURCE=signoff` passes in func and shift at SS and FF: func setup +4.0 ps at SS, hold +4.9 ps at SS and +2.4 ps at FF.
- `ir-own`: lane 0.318% VDD and 0.282% VSS, top 1.455% VDD and 1.360% VSS.
- `views`, `views-selftest`, `lane-pins-check` and `lane-pins-selftest` pass.

Verdict
-------

From an empty build folder, make at main's flow rebuilds the landed lane (r41) and top (r50) with every stage summary and every printed sign-off figure equal, and the same verdicts at both levels: SIGNOFF OPEN, the lane on power and ir, the top on power, ir and levels. The own checks fail where they fail on r41: the lane's utilization and its clock slew.
