Top clock: record r49's wide leaves at eight threads, and an ECO keep-out for a marker the router cannot see
=============================================================================================================

Record r49 split the top's wide register leaves. On its sign-off extraction the top's own clock slew check passed, but sign-off found two M4 markers at (321.54, 148.21) um that the flow's route had not reported, and the trial ran at four threads. This record runs the same change at the pinned eight threads, finds why the marker is missed, and adds a keep-out to the ECO stage's detailed route.

Run 1: the change at eight threads
----------------------------------

Branch `top-close`: main at d7a64fe with r49's commit 1757d1c (as 5a43e05). Build v30 holds r44's stages to placement and the r41 lane, copied. `make top-eco LANE_ABSTRACT_FROM=final FLOW_THREADS=8` ran from the tree stage, then `make top-gds` (mend, trim, final, GDS). Every stage's database from the tree stage to the ECO was byte for byte that of r49 at four threads (cts, groute, route, taps and eco compared by SHA-256), so r49's stage table holds for this run too. `signoff run signoff/enza_rpt.toml -j 8` in the branch's work tree (outside the project, so `lock` was not applicable; 1,547 s) gave r49's verdict and figures:

::

  SIGNOFF FAIL enza_rpt (not signed off): 24 passed; failed: routing, drc; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults
  fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and net13958 at 321.543 148.209 um
  fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and net13958 at 321.543 148.209 um

Cause
-----

On the final database, `net13958` runs on M4 at y 148.092 um up to x 321.633 um, climbs to M3 and comes back to M4 at y 148.188 um on its way east. That M4 end lies 0.045 um from the M4 pad of a VDD via stack (VIA45 at x 321.432 to 321.552, y 148.207 to 148.253 um, from the pdn stage), which is under the spacing limit. The router's cells are 0.57 um square, and y 148.200 um is the edge between two rows of them (260 x 0.57 um). The marker lies on that edge, and neither cell's check reported it: the ECO's route ended with no marker, and so the mend stage passed the database on. `drt::check_drc` found the marker when its box was centred on the spot (record r49's session, and again here with a box of 3 um about it).

Two ways to draw the net again were tried here:

- The mend stage, with the marker listed by hand (a branch commit that was dropped). One net was taken out, and the detailed route started in a new session on the finished top. Its first iteration found 153 markers across the whole design, where sign-off finds one, and each iteration ran about five minutes. The run was stopped after four iterations (125 markers).
- The ECO stage, with an obstruction of 0.1 um about the spot on M4 during its detailed route (commit 87bef37). The route came out the same near the spot, with `net13958` over the obstruction. `drt::check_drc` on that ECO database with the obstruction in place reported `net13958` and six other nets against it. The cause: the ECO's fresh global route first runs `pin_access`, which loads the design into the detailed router, and the router keeps that copy for the rest of the session. An obstruction made after that is never seen. Commit bc6e2f2 makes the keep-outs before the global route.

Change (branch `top-close`, commits 87bef37 and bc6e2f2)
--------------------------------------------------------

ECO stage (`flow/common/eco.tcl`, both levels): `FLOW_ROUTE_KEEPOUTS` names a file of spots (layer, x, y in um) where sign-off's routing check found a marker on a finished database of this flow and the router's own check found none. Before the fresh global route, the stage makes an obstruction of `FLOW_ROUTE_KEEPOUT` um about each spot on its layer. It removes them after the detailed route. The top lists the one spot of r49 and r50 (`flow/enza_rpt/route_keepouts.txt`, written by hand from sign-off's routing report, with `TOP_ROUTE_KEEPOUT` = 0.1 um). The lane lists none, and its ECO runs as before: with commit 87bef37, make ran the r41 lane's ECO and mend stages again on build v30, and both wrote r41's databases byte for byte. After commit bc6e2f2, which only moves the keep-out call ahead of the global route, the lane's ECO was not run again; make will run it once more.

Run 2: the ECO with the keep-out
--------------------------------

Same build, `make -o build/rpt_lane/eco/rpt_lane.odb top-gds LANE_ABSTRACT_FROM=final FLOW_THREADS=8`: the ECO stage and the stages after it, with the lane's ECO kept as it was (the `-o`; see above).

The ECO's detailed route started from 13,890 markers (13,664 without the keep-out) and ended its seventh iteration with none. `net13958` now passes the spot on M2, under the VDD via stack (M4 at y 148.140 um on either side, M2 from x 321.345 to 321.741 um). The stage summaries on the flow's own extraction (run 1's are r49's):

.. list-table::
   :header-rows: 1

   * - stage
     - run 1 setup at SS (ps)
     - run 2 setup at SS (ps)
     - run 1 hold at FF (ps)
     - run 2 hold at FF (ps)
     - run 1 worst clock pin slew at SS (ps)
     - run 2 worst clock pin slew at SS (ps)
   * - eco
     - -2.9
     - -1.8
     - 0.0
     - -0.2
     - 46.6
     - 46.2
   * - trim
     - +8.5
     - +6.3
     - +2.3
     - +2.0
     - 46.6
     - 46.2

The trim stage moved 5 input buffers to a slower flavour for hold, as in run 1.

`signoff run signoff/enza_rpt.toml -j 8 --record` in the branch's work tree (1,390 s; `lock` not applicable outside the project, `record` not compared since the run wrote the figures):

::

  SIGNOFF OPEN enza_rpt (not signed off): 25 passed; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

- routing passes (6 of 6) and drc passes (3 of 3): no marker at the spot, and none elsewhere.
- slack passes: setup +4.0 ps at SS (`out_desc_ready` to `u_merge.g_lane[2].u_gate_entry`'s clock gate enable; r44: +9.9 ps), hold +2.4 ps at FF (`u_ingress.b_data[16]` to the zone SRAM's `wd_in[16]`; r44: +2.0 ps).
- clocks pass: port skew 43.7 ps at SS (r44: 44.8 ps), register clock pin slew 37.8 ps at TT (r44: 41.2 ps).
- electrical, lvs, grid, macros, gatesim and the other checks pass.
- power and ir: the command refuses the locked negative macro powers, as before. levels: open while the lane's run is open.

Own checks on this top, in the branch's work tree with `make -o build/rpt_lane/eco/rpt_lane.odb LANE_ABSTRACT_FROM=final`:

- `make clock-slew-check CLOCK_SLEW_LEVELS=enza_rpt` on this run's sign-off extraction: passes in both modes at SS, TT and FF, 10,631 pins. Worst 46.2 ps at SS at `u_slicer.g_entry[1].stored_data[41]` (r44: 3 register pins over, worst 51.0 ps).
- `make flat-timing FLAT_SOURCE=signoff`, with the r41 lane's sign-off outputs of record r46 (the same lane byte for byte): passes in func and shift at SS and FF, every lane budget met. Func setup +4.0 ps at SS, hold +4.9 ps at SS and +2.4 ps at FF. All sixteen link-window averages lie within 15 ps, from -13.7 ps (lane 0, func at FF) to +8.5 ps (lane 0, shift at SS); r44: worst -12.2 ps.
- `make top-layout-check slvt-check OWN_STAGE=final`: every check passes. 41,555 cells, 1,787 of them SLVT (4.3%).
- `make scan-check-top OWN_STAGE=final`: 112 chains through the lanes, longest 260, all shift.
- `make sim-checks-netlist` on the final top and lane databases: the reset and latency checks pass (largest latency 7).
- `make ir-own`: top 1.455% VDD and 1.360% VSS, lane 0.318% and 0.282%, as on r44.

Not run on this top: the hand-off views (`make views`), the lane pin check and the release run.

Decision
--------

Landed. The top's own clock slew miss is closed with no new sign-off miss. Setup at SS reads 5.9 ps less than r44's and still passes. The r41 lane stays main's lane. The keep-out list is one spot, written by hand from one build's sign-off report, so it is listed as a weakness in the README. A top rebuilt on the r51 lane (record r51) will need its own sign-off run.
