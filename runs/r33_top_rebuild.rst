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
