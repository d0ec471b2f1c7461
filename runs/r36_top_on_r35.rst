Top rebuilt on the lane of record r35, with the link taps balanced to a lead
============================================================================

The top of record r34 stood on the views of the r32 lane. This record is the make rebuild of the top on the views of the r35 lane, with two flow changes since r34:

- the tree stage balances each lane tap with the lane 15 ps before its link registers on the stage's wire estimate (`TOP_LINK_TAP_LEAD`, commit 4a5f389), since flat timing of the routed r33 top put the link registers 15.5 ps before each lane's mean on average where the estimate had balanced them;
- the trim stage reads its paths before it moves any cell and skips points on the level's ports (commit fff1909).

It ran in build v13 (a copy of the r33 build folder, whose stages up to placement matched their records; `build/rpt_lane` linked to the r35 lane in build v11) with `make top-gds LANE_ABSTRACT_FROM=final` at eight threads. The lane's LEF was unchanged, so the top restarted at the tree stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - cts
     - 1,788
     - -32.6
     - +6.0
     - two delay stages at the register tap and one at each lane tap; lane less links -22.3 to -27.5 ps at SS and -0.1 to -3.7 ps at FF on the estimate
   * - groute
     - 639
     - -1.3
     - +2.4
     - no overflow, 41,856 cells
   * - route (extracted)
     - 2,446
     - +11.8
     - -6.1
     - no router marker
   * - eco
     - 2,450
     - -9.5
     - -1.9
     - 10 buffers and 18 cells resized for slew, 6 hold buffers, route again from the guides to 0 markers
   * - trim
     - 56
     - +7.5
     - -1.5
     - 591 cells to a faster flavour (583 of them clock buffers), none to a slower one

The first trim run stopped with signal 11: the ECO ended short of setup, so the setup step ran over paths for the first time at the top, and it read the clock property of an input port, the first point of a path. The stage was mended (fff1909) and run again. The hold step then found its one miss on a path with no cell between two registers and moved nothing.

Sign-off
--------

`signoff run signoff/enza_rpt.toml -j 8 --record`, whole::

  FAIL  slack        46 of 48 items passed, 381 s
          fail hold/func/FF: -0.001528 ns (at least 0), u_slicer.sl_data[174]$_SDFF_PP0_/QN to u_ingress.b_data[235]$_DFF_P_/SI; 1 of 17534 endpoints miss, by 0.001528 ns in all
          fail hold/shift/FF: (the same)
  FAIL  drc          3 of 4 items passed, 1544 s
          fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (370.13, 48.35) in enza_rpt, (370.13, 48.34) in enza_rpt; stock blocks have none
  OPEN  power, ir    (the command's refusal of the negative macro powers)
  OPEN  levels       0 of 1 items passed, 0 s
          fail rpt_lane: build/signoff/rpt_lane/report.json says OPEN
  SIGNOFF FAIL enza_rpt (not signed off): 23 passed; failed: drc, slack; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run took 1,553 s. Both DRC markers lie in `u_lane3`, placed MX at (217.728, 0) um: at lane coordinates (152.40, 9.43) um, the lane's own router marker (M4 spacing between `net4902` and the VSS via stack under the M5 strap, record r35). The lane's deck run sampled 36 of its 126 windows and missed it; the top's run reached it in one of the four copies. It has a pending row at the top too.

.. list-table::
   :header-rows: 1

   * - check
     - r34 (on the r32 lane)
     - r36 (on the r35 lane)
   * - setup at SS
     - +11.7 ps
     - +6.2 ps
   * - hold, worst corner
     - +2.9 ps at FF
     - -1.5 ps at FF, one endpoint (the same one)
   * - port skew at SS
     - 40.1 ps
     - 40.5 ps
   * - clock pin slew at TT
     - 38.6 ps
     - 45.6 ps
   * - routing markers, LVS
     - 0, pass
     - 0, pass
   * - kit DRC
     - pass in 190 of 946 windows
     - 2 markers, both the lane's (above)
   * - cells, SLVT
     - 41,789, 5.6%
     - 42,349, 5.6% (2,360)

The miss is the scan path from `u_slicer.sl_data[174]$_SDFF_PP0_/QN` straight into `u_ingress.b_data[235]$_DFF_P_/SI`, the same endpoint that was worst in r34 (+2.9 ps there). A pending row was added for it after the run.

A trial outside the landed flow let the hold step take the launching register as its last candidate. On the trim stage's input it moved `u_slicer.sl_data[174]` from LVT to RVT and the stage read hold +3.9 ps at FF, but its summary then read setup -1,461.3 ps at SS where its own path report gave +7.5 ps. That was not explained, so the trial was not kept.

Own checks on the final databases of r35 and r36 (run from build v13):

- `make flat-timing FLAT_SOURCE=signoff`: every lane budget is met in all four placements. The 15 ps window on the average of the top's link registers now holds in func at SS (-4.2 to +7.1 ps; r33: -10.5 to -16.7) and FF (-4.6 to -12.1 ps; r33: -13.3 to -17.7) and in shift at SS; in shift at FF lane 1 reads -15.1 ps, 0.1 ps over. Hold fails by 0.7 ps at SS and 1.5 ps at FF in func (the scan endpoint above); func setup +12.7 ps at SS.
- `make clock-slew-check CLOCK_SLEW_LEVELS=enza_rpt`: fails at SS in both modes, 8 pins over 50 ps, worst 54.2 ps at `pad16312/A`, the input of one of the new delay stages (r33: 49.4 ps, pass); TT and FF pass (45.6 and 42.2 ps).
- `make ir-own-enza_rpt`: 1.467% VDD, 1.372% VSS (145.0 mW with the four lanes), pass; with the r35 lane's 0.289% the sum is 1.756% against 2.5%.
- `make scan-check-top OWN_STAGE=final`: 112 chains of 29,017 flops (20,768 in the lanes), longest 260, pass.
- `make sim-checks-netlist NETLIST_RUNS=top`: reset check and latency (7) pass on the top netlist with the r35 lane netlists.
- `make top-layout-check OWN_STAGE=final`: every check passes but the splitter SRAM's pin edge (east, facing 480 of its connected cells, with 806 beyond its west edge), as in r33. `make slvt-check`: 5.6% in the top, 11.2% in the lane.
- `make lane-pins-check`: 17 of 17 on the r35 LEF and the r36 DEF.
- `make views`: every view written and read back.

The layout picture runs/enza_rpt_final.png was drawn from this database.
