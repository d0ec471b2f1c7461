Lane route, GDS and first whole sign-off run
============================================

The lane of record r12 (one channel per bank, no wide clock rule, adjustments of 0.15 on M2 and M3 and 0.10 on M4 and M5) was routed with `make lane-route` on eight threads, filled and streamed with `make lane-gds`, and its views were written from the final database, one corner a session (`LANE_ABSTRACT_FROM=final`). The build ran in `build/v2` with the flow of commit e8a2822, and `signoff run signoff/rpt_lane.toml` was run whole on the result, once plain and once with `--record`. The two runs gave the same figures. A third whole run, after the failing checks were written into `signoff/pending`, ended SIGNOFF OPEN with the record check passing.

Detailed route
--------------

The router converged this time::

  [INFO DRT-0199]   Number of violations = 7559.
  [INFO DRT-0199]   Number of violations = 7076.
  [INFO DRT-0199]   Number of violations = 2012.
  ...
  [INFO DRT-0199]   Number of violations = 105.
  [INFO DRT-0199]   Number of violations = 48.

It took 32 minutes. 41 of the 48 markers lie in one column at x = 152.4 to 153.3 um, the east edge of channel 4 down through the band, mostly shorts and end-of-line spacing on M2 to M4 against VSS and VDD. Eight are M5 spacings between `ln_data` pins and the supply straps at the bottom edge. With the wide clock rule of record r12, the same router stood at 12,263 after three iterations, 1,474 of them rectangle-only markers of the wide wires, and was stopped.

The ECO stage (`flow/common/eco.tcl`) was tried on this database. Its repair changed 1,832 nets, and the incremental global route that followed failed first on congestion (`GRT-0116`, now allowed) and then left the guides of `ln_data[172]` broken, so the detailed router stopped (`checkConnectivity break`). The final stage therefore reads the route stage's database, and the ECO stage is not in the chain.

Sign-off
--------

From `build/signoff/rpt_lane/report.json`::

  SIGNOFF FAIL rpt_lane (not signed off): 21 passed; failed: routing, ir, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r11 (pairs)
     - this run
   * - setup at SS
     - -176.9 ps, 55.4 ns in all
     - -114.8 ps, 751 endpoints, 27.9 ns in all
   * - hold, worst corner
     - -26.9 ps
     - -21.8 ps at FF, 61 endpoints, shift paths into `u_drain.ln_data` scan inputs
   * - routing markers
     - 747
     - 48
   * - LVS shorts
     - 67
     - 6
   * - DRC (kit deck)
     - 38 markers
     - pass
   * - clock pin slew at TT
     - 60.7 ps
     - 51.6 ps, pass
   * - port skew at SS
     -
     - 52.9 ps against 50 ps, 2 of 1,278 port registers
   * - slew over 320 ps at SS
     - 550 pins
     - 109 pins, worst 469 ps
   * - static IR drop, VDD
     - 1.23%
     - 0.513% against 0.5%, at a hold buffer at (151.0, 22.7) under bank 3
   * - cells placed / synthesized
     - 29,376 / 27,088
     - 30,594 / 26,861

Bench, coverage (100% of lines and branches), mutants, gate simulation, equivalence, crossings, constraints, power grid, macros and DRC pass. Power is 72.4 mW, 60.2 mW of it in the banks at their 2.0 mW each for IR plus switching.

The worst setup paths start at `u_alloc.hold` and fan out through four buffers to the fill state of every range and to the write data registers of the east banks, about 100 um away. The launch register's clock arrives 50 ps after the capture register's. At global route the same paths stood at -38.5 ps after repair, and the extracted wires read 76 ps worse.

Not done: an ECO round that works, and a fix of the routing column at x = 152.4 um. The ECO session's own extraction read +36.6 ps of setup before any repair, 150 ps better than the route stage's report and sign-off, and the cause was not found, so its repair would have started from wrong figures anyway.
