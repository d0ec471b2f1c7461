Top route, GDS and first whole sign-off run
===========================================

The whole top was built again from its floorplan with the flow of commit a0bc470 (`build/topv2`), on the views of the re-floorplanned lane written from its clock tree database, since the lane's pins had moved. The lanes' GDS is the routed lane of record r13. Stages ran on four to eight threads beside other runs, so their times are long.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - clock slew (ps)
     - overflow or markers
   * - cts
     - 1,140
     - +3.1 / 0
     - +2.5
     - 48.6
     -
   * - groute, after repair
     - 765
     - -4.9 / -26.3
     - -0.4
     - 53.8
     - 0
   * - route
     - 2,792
     - +49.0 / 0
     - -47.1
     - 31.6
     - 0

The detailed router went from 13,081 markers after its first iteration to none after its fifth::

  [INFO DRT-0199]   Number of violations = 13081.
  [INFO DRT-0199]   Number of violations = 1361.
  [INFO DRT-0199]   Number of violations = 777.
  [INFO DRT-0199]   Number of violations = 23.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

`signoff run signoff/enza_rpt.toml` was run whole with the lane's views written from its final database. Routing, LVS, clocks, crossings, equivalence, bench, gate simulation, coverage and mutants pass. It failed these:

- structure: bits 63 to 29 of `out_desc_data` are constant. They are zero by the interface specification, and the configuration now lists them under `[[allow]]` with that reason. That run predates the entry.
- slack: the scan feed-throughs between the top's scan ports and the lanes miss in func, where their budgets are 300 ps each way: setup -58.6 ps from `u_lane3/scan_out[0]` to `scan_out[92]` (3 endpoints), and hold -46.1 ps at FF from `scan_in[49]` to `u_lane0/scan_in[17]` (46 endpoints). Setup misses by 0.7 ps once, from `in_data[7]` to `u_ingress.a_data[7]`.
- electrical: 34 pins over the 320 ps slew limit at SS (worst `_22221_/Y`, 476 ps), 2 at TT and 17 at FF on output buffers.
- ir: in that run the lane's own report was being rewritten by a concurrent lane run, so the lanes counted only with their Liberty power, and the drop read 1.22% (pass). A second whole run with `--record`, after the lane's run had ended, counted each lane at its own run's 72.4 mW and read 3.71% on VDD (26 mV in `u_lane0`) and 3.50% on VSS, against 2.0%. Sign-off reports 60.2 mW of the lane's power as macro power; whether that holds the banks at the specification's 2.0 mW each was not checked.
- macros: the lane LEF that the top was built with differs from the final one in the obstructions of the threshold-voltage and other layers (11 differences). Its pins are the same.

Flat timing (`make flat-timing FLAT_SOURCE=signoff`, both netlists with sign-off's SPEF of each level, four sessions of about two minutes) meets every lane budget in all four placements, the tightest being 437.5 of 450 ps into `u_lane2/sl_valid` at SS. It fails the link registers' window: the merge unit's receive registers stand 121 to 146 ps ahead of each lane's mean arrival at SS and 78 to 90 ps at FF, against the plan's 15 ps. The taps were balanced to the lane's tree-stage views. The likely cause is that the routed lane's insertion came out later than those views give (sign-off reads the lane's mean arrival as 319 ps at SS), but the views were not compared.

After the lane's pending rows were written, its whole run ended SIGNOFF OPEN, and `signoff run signoff/enza_rpt.toml --only levels,structure` then passed structure (the 35 bits listed) and left levels open on the lane's open run.

The second whole run ended `SIGNOFF FAIL enza_rpt (not signed off): 23 passed; failed: ir, record; open: macros, drc, slack, electrical, levels`. The record check failed only on the pending row for the record itself, which that run made void, and the row was removed. IR is listed now.

Not done: the top was not rebuilt on the final lane views, the taps were not balanced again, and no ECO was run at the top.
