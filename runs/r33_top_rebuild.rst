Top rebuilt on the lane of record r32
=====================================

Record r24 left the top, built on the lane of record r14, with port skew 67.1 ps at SS (29 `u_merge.desc_out` registers at the east edge clocked over two 85 um nets above the leaves), 4 kit DRC markers inside the r14 lane's GDS, `levels` open and IR not runnable by the command. This record is the make rebuild of the top from synthesis on the views of the r32 lane (build v9), with the flow changes made since r24:

- the tree stage feeds far groups of leaves from the register tap and pads them to the registers' mean arrival;
- every reporting stage reads its extraction back from SPEF, and the wire model of record r30;
- the reset synchronizer is kept out of scan;
- the trim stage after the ECO.

It ran in `build/v8/enza_rpt` (linked as `build/enza_rpt`) with `make top-gds LANE_ABSTRACT_FROM=final` at eight threads, and the lane views were those of the r32 lane's final database.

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
     - 124
     - (ideal clocks)
     - 
     - 31,929 cells, 66%
   * - cts
     - 1,905
     - -30.3
     - +6.0
     - clock slew 86.6 ps estimated, far groups padded within 15 ps of the mean
   * - groute
     - 474
     - -0.9
     - +2.9
     - no overflow, 41,313 cells
   * - route (extracted)
     - 2,611
     - +3.7
     - -5.1
     - no router marker
   * - eco
     - 2,669
     - +14.4
     - -7.7
     - 9 buffers and 17 cells resized for slew, 80 hold buffers, fresh route to 0 markers
   * - trim
     - 64
     - +15.2
     - -6.8
     - 583 clock buffers to SLVT of the same footprint (register clock pins over 50 ps at SS), clock slew 49.4 ps estimated

The ECO's hold repair met hold before its fresh route. After it, one path from `in_cfg` into `u_ingress.hold` reads -6.8 ps at FF: the input's budget counts from the registers' mean arrival (303.3 ps at FF) and the capture register's clock arrives at 367.4 ps, 64 ps after the mean. The trim stage moves cells to faster flavours only, so it cannot mend hold.

Sign-off
--------

`signoff run signoff/enza_rpt.toml -j 8 --record` on the final database::

  FAIL  slack        46 of 48 items passed, 434 s
          fail hold/func/FF: -0.003312 ns (at least 0), in_cfg to u_ingress.hold$_SDFF_PN0_/D; 1 of 17534 endpoints miss, by 0.003312 ns in all
  FAIL  clocks       10 of 11 items passed, 704 s
          fail pending/*: nothing fails under the pending row enza_rpt:clocks: remove the row
  FAIL  drc          3 of 4 items passed, 1595 s
          fail pending/*: nothing fails under the pending row enza_rpt:drc: remove the row
  SIGNOFF FAIL enza_rpt (not signed off): 23 passed; failed: drc, slack, clocks; open: power, ir, levels

Port skew and DRC now pass, so their pending rows were removed after this run, and a row for the hold miss was added. The run took 1,605 s.

.. list-table::
   :header-rows: 1

   * - check
     - r24
     - r33
   * - setup at SS
     - +4.8 ps
     - +11.7 ps
   * - hold, worst corner
     - +3.5 ps at FF
     - -3.3 ps at FF, one endpoint
   * - port skew at SS
     - 67.1 ps (29 `u_merge.desc_out` registers)
     - 40.1 ps, pass
   * - routing markers, LVS
     - 0, pass
     - 0, pass
   * - kit DRC
     - 4 markers inside the r14 lane's GDS
     - pass in the deck's 190 of 946 windows
   * - own IR, VDD and VSS
     - 1.456%, 1.360%
     - 1.466%, 1.370% (lanes at 28.5 mW each, 144.9 mW in all), pass
   * - own clock slew at 50 ps, SS
     - 
     - 10,537 pins, worst 49.4 ps, pass at every corner and mode
   * - cells
     - 27,122 synthesized, 38,745 placed
     - 27,122 synthesized, 41,789 final, 5.6% SLVT

Own checks on the final databases of r32 and r33:

- `make scan-check-top OWN_STAGE=final`: 112 chains of 29,017 flops (20,768 in the lanes), longest 260, `SCAN PASS`.
- `make sim-checks-netlist NETLIST_RUNS=top`: reset check and latency (largest 7 edges over 17 blocks) pass on the top netlist with the lane netlists.
- `make top-layout-check OWN_STAGE=final`: 36 of 38 pass. The splitter SRAM stands MY with its pins on its east edge, and 806 of its connected cells lie beyond its west edge against 480 beyond the east edge, which fails.
- `make lane-pins-check`: 17 of 17 on the r32 LEF and the r33 DEF.
- `make views`: every view written and read back (the top's lane LEF check was mended first, see commit c496238).
- `make flat-timing FLAT_SOURCE=signoff`: every lane budget is met in all four placements. Func setup +3.5 ps at SS, hold +2.0 ps at FF. The 15 ps window on the average of the top's link registers misses in func for lanes 0, 1 and 3 (-15.5 to -16.7 ps at SS, -17.2 to -17.7 ps at FF), and in shift for lane 1 (-20.9 ps at SS, -22.1 ps at FF).

Not done: a hold round on the routed top that keeps its routing, and a whole sign-off run after the pending list was updated.
