Top rebuilt on the lane of record r37
=====================================

Record r36 failed at the top on two items: one hold endpoint at FF (-1.5 ps, the scan path from `u_slicer.sl_data[174]` straight into `u_ingress.b_data[235]/SI`, with no cell between) and two DRC markers inside `u_lane3` that were the lane's own router marker. This record is the make rebuild of the top on the views of the r37 lane, which has no marker, with the trim stage of commits 9fe8fb4 and be41543 (margins and clock pin limit in ps, clock step first and over every pin of the tree's CLOCK nets, the launching register as the hold step's last candidate, a full timing update after every move).

It ran in build v14 (a copy of build v13 whose stages up to the scan stitch match their records) with `make top-final top-gds LANE_ABSTRACT_FROM=final` at eight threads, beside the lane's sign-off runs. The lane's LEF was unchanged and its timing views were new, so the top restarted at placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - place
     - 130
     -
     -
     - 31,929 cells
   * - cts
     - 2,160
     - -32.6
     - +6.0
     - 72 delay stages sized; lane less links -22.7 to -27.9 ps at SS and +0.7 to -2.9 ps at FF on the estimate
   * - groute
     - 762
     - -0.8
     - +2.4
     - no overflow, 41,887 cells
   * - route (extracted)
     - 2,844
     - +12.0
     - -3.6
     - no router marker
   * - eco
     - 2,987
     - -9.4
     - +1.8
     - 11 buffers and 17 cells resized for slew, 30 hold buffers, route again from the guides to 0 markers
   * - trim
     - 73
     - +13.5
     - +4.1
     - 12 cells to a faster flavour (4 clock drivers), 2 to a slower one: `rebuffer16386` to RVT for `u_merge.out_desc_valid/D` and the launching register `u_slicer.sl_data[174]` to RVT for the scan endpoint of r36 (+12.8 ps after the move)

The runtimes are longer than in r36 because the lane's sign-off, release and own checks ran beside the first two hours.

Sign-off
--------

`signoff run signoff/enza_rpt.toml -j 8 --record`, whole, with the pending rows of the hold endpoint and of the lane's DRC markers taken out before the run::

  OPEN  power        0 of 1 items passed, 458 s
  OPEN  ir           0 of 1 items passed, 458 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail rpt_lane: build/signoff/rpt_lane/report.json says OPEN [open: the lane's own run does not pass (record r37: power and ir, which the command cannot run), so the top stays open]
  SIGNOFF OPEN enza_rpt (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 1,644 s. Every check that the command can run passes; `levels` follows the lane's run, which is open only on `power` and `ir`.

`signoff run signoff/enza_rpt.toml --release -j 6` (its own output folder, 2,025 s) on the same database ended SIGNOFF FAIL with 27 passed; failed: power, ir, levels. Its `levels` item read the lane's release report, which fails on power and ir.

.. list-table::
   :header-rows: 1

   * - check
     - r36 (on the r35 lane)
     - r38 (on the r37 lane)
   * - setup at SS
     - +6.2 ps
     - +12.1 ps (`in_data[89]` into `u_ingress.a_data[89]/D`)
   * - hold, worst corner
     - -1.5 ps at FF, one endpoint
     - +4.1 ps at FF (`u_slicer.sl_data[178]` into `u_slicer.g_entry[0].stored_data[187]/SI`)
   * - port skew at SS
     - 40.5 ps
     - 41.1 ps
   * - clock pin slew at TT
     - 45.6 ps
     - 55.1 ps (`u_slicer.g_entry[1].stored_data[153]`), at most 60
   * - routing markers, LVS
     - 0, pass
     - 0, pass
   * - kit DRC
     - 2 markers, both the lane's
     - pass
   * - cells, SLVT
     - 42,349, 5.6%
     - 42,425, 4.2% (1,781)

The register clock pin slew at TT rose from 45.6 to 55.1 ps: in r36 the trim stage's unit fault had moved every register clock driver to SLVT, and now only the drivers of pins over 50 ps at SS move.

Own checks on the final databases of r37 and r38 (run from build v14):

- `make flat-timing FLAT_SOURCE=signoff`: every lane budget is met in all four placements (tightest at SS in func: 472.4 of 550 ps into `u_lane2`'s `sl_row[8]`). Func setup +15.6 ps at SS, hold +10.2 ps at SS and +3.9 ps at FF; shift setup and hold pass. The 15 ps window on the average of the top's link registers holds in func (SS -10.1 to +0.8 ps, FF -15.0 to -8.2 ps) and in shift at SS (-11.4 to +6.8 ps), and misses in shift at FF for lane 1 (-17.9 ps), so the check fails.
- `make clock-slew-check CLOCK_SLEW_LEVELS=enza_rpt`: fails at every corner, 7 register clock pins over 50 ps at SS, all on the leaf of `u_slicer.g_entry[1]`'s gated clock (worst 63.6 ps at SS, 55.1 ps at TT, 51.6 ps at FF), whose buffer is already SLVT. No tree pin is over (worst 48.8 ps); in r36 three were.
- `make ir-own-enza_rpt`: 1.451% VDD, 1.356% VSS, pass; with the r37 lane's 0.288% the sum is 1.739% against 2.5%.
- `make scan-check-top OWN_STAGE=final`: 112 chains, longest 260, pass.
- `make sim-checks-netlist NETLIST_RUNS=top`: reset check and latency (7) pass on the top netlist with the r37 lane netlists.
- `make top-layout-check OWN_STAGE=final`: every check passes but the splitter SRAM's pin edge (east, facing 480 of its connected cells, with 806 beyond its west edge), as in r36. `make slvt-check`: 4.2% in the top, 10.0% in the lane.
- `make lane-pins-check`: 17 of 17 on the r37 LEF and the r38 DEF.
- `make views`: every view written and read back.

The layout picture runs/enza_rpt_final.png was drawn from this database.
