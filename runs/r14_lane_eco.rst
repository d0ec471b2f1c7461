Lane ECO on extracted wires
===========================

The routed lane of record r13 missed setup by 114.8 ps and hold by 21.8 ps, with 109 pins over the slew limit. This record covers the ECO stage (`flow/common/eco.tcl`) that repairs it on extracted wires and routes it again. Every run read the filled database of record r13 (`build/v2/rpt_lane/final`), since the route stage's own database had been removed by a later, stopped run of that stage; the stage takes the fill out first.

Why the first ECO read setup 150 ps better than sign-off
--------------------------------------------------------

The ECO of record r13 extracted the wires in its session and read +36.6 ps of setup, where sign-off read -114.8 ps. On the same database, in one session (`build/v2/rpt_lane/final`, path through `_25081_/Y` from `u_alloc.hold`):

.. list-table::
   :header-rows: 1

   * - parasitics
     - load of `_25081_/Y`
     - slew
     - setup slack
   * - `extract_parasitics`, annotated in the session
     - 12.8 fF
     - 139.9 ps
     - +47.1 ps
   * - sign-off's `parasitics/SS.spef`, read with `read_spef`
     - 18.8 fF
     - 206.9 ps
     - -114.8 ps
   * - the session's extraction written with `write_spef` and read back
     - 18.8 fF
     - 206.9 ps
     - -114.8 ps
   * - as above, with the cut layers given the platform's via resistances first
     - 18.8 fF
     - 206.9 ps
     - -114.8 ps

Annotated in the session, the extraction leaves out the coupling capacitance that its own SPEF carries. The ECO stage and the abstract stage now write the extraction and read it back. The cut resistances, which the technology LEF leaves at zero and sign-off sets, made no difference here.

Three ways of routing again
---------------------------

All three repair the same way: slew and capacitance with a margin, setup at SS and hold at FF, with the port nets untouched.

.. list-table::
   :header-rows: 1

   * - run
     - routing after repair
     - repair
     - global route
     - detailed route
   * - record r13
     - incremental global route, only the changed nets' wires taken out
     - 1,832 nets changed
     - congestion (GRT-0116)
     - stopped: `checkConnectivity break, net ln_data[172]`, then a crash
   * - A (`build/v3`, 6 threads)
     - every wire taken out, a fresh global route; a keep-out box (x = 152.2 to 153.4 um, y = 0 to 24 um) cleared of 174 cells under the column of r13's markers; setup margin 10 ps
     - slew: 92 buffers in 83 nets, 5 cells resized; setup: 52 buffers, 79 cells resized (65 of them to a faster Vt), 7 pin swaps, estimate +11.4 ps; hold: 244 buffers
     - overflow 45 (M2 15, M3 1, M4 20, M5 9)
     - 20 iterations, 21,949 markers after the first, 98 at the end
   * - B (`build/v4`, 8 threads)
     - incremental global route around the repair, which restored every net's guides from the database, then every wire taken out; setup margin 25 ps
     - slew as in A; setup: 61 buffers, 120 cells resized; hold: 243 buffers
     - no overflow
     - 24,093 markers after the first iteration, 552 after the thirteenth, where A stood at 166; stopped

Run A is the lane from here on. Its markers moved rather than went: 74 of the 98 lie at x = 150 to 160 um and y = 0 to 10 um, around the bottom of the keep-out box and the line pins under bank 4, where the cells it cleared went. Eight are the M5 spacings between line pins and supply strap ends at the bottom edge, the same eight as in r13: each of those pins stands 0.06 um from a strap, and only a pin or strap change can clear them.

In the ECO's own report (its extraction read back from SPEF) setup was -89.1 ps and hold +0.2 ps at FF, and the clock pin slew at SS read 114.6 ps at `clkbuf_leaf_22_clk_regs/A`, since the clock nets were routed again too.

Sign-off of run A
-----------------

A first `signoff run --only slack,clocks,electrical,routing` on run A gave:

- slack: setup -89.1 ps at SS (634 of 11,054 endpoints, 21.56 ns in all), the same `u_alloc.hold` paths; hold passes in every mode and corner.
- clocks: passes, port skew included (it failed in r13 at 52.9 ps).
- electrical: 24 pins over the slew limit at SS (worst 443 ps), from 109.
- routing: 98 markers.

Whole sign-off run of run A
---------------------------

The final stage filled run A, its GDS was streamed, its four views were written from the final database, and `signoff run signoff/rpt_lane.toml -j 8 --record` was run whole (`build/v3`, flow of commit 9221b92 with the ECO stage's settings of that run). The first whole run failed only on the pending row for port skew, which now passes; with that row removed the second ended::

  SIGNOFF OPEN rpt_lane (not signed off): 22 passed; open: routing, ir, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - after the ECO (run A)
   * - setup at SS
     - -114.8 ps, 751 endpoints, 27.9 ns in all
     - -89.1 ps, 634 of 11,054 endpoints, 21.56 ns in all
   * - hold, worst corner
     - -21.8 ps at FF
     - +0.2 ps, pass
   * - port skew at SS
     - 52.9 ps
     - 48.2 ps, pass
   * - clock pin slew at TT
     - 51.6 ps
     - 41.7 ps, pass
   * - slew over 320 ps at SS
     - 109 pins, worst 469 ps
     - 24 pins, worst 443 ps
   * - routing markers
     - 48
     - 98
   * - LVS shorts
     - 6
     - 19
   * - static IR drop, VDD
     - 0.513%
     - 0.549% at `hold6602` (151.0, 22.7) um under bank 3
   * - power (TT, workload)
     - 72.4 mW
     - 72.5 mW, 60.2 mW of it macro power
   * - kit DRC
     - pass
     - pass

The LEF written from the final database is the same file as the one the top was built with. The registers' mean clock arrival in the views is 309.2 ps at SS and 187.5 ps at FF.

The bank power of the IR check is 7.5 mW a bank: the kit's bank model gives 5.5 mW on the workload (1.345 pJ per clock edge), and the limits' `macro_mw` of 2.0 is added to it, as sign-off's help states. The architecture sets 2.0 mW a bank for IR, so the limit states a basis 3.75 times the architecture's; the IR row in `signoff/pending` says so.

Open after this run: the `u_alloc.hold` paths (a fan-out through four buffers and fourteen levels of logic to the fill state of all 23 ranges), the routing markers of run A and the eight pin-to-strap spacings, which need the pin or grid stage, and a lane rebuild through the top.
