Lane clock: delay buffers ahead of early clock gates, and a mend stage that starts again in a new session (trial, not yet landed)
==================================================================================================================================

Record r48's lane passed the own clock slew check on its sign-off extraction but failed sign-off on port skew (54.5 ps at SS), routing (3 markers at bank 0's pin edge), LVS wells and 4 slew pins at FF. This record adds two changes on top of r48's branch and runs the lane again from the tree stage. The lane now passes every sign-off check that can run except `record` (its wire length differs from r41's record, as any new lane's does), and it passes the own clock slew check at every corner and mode (worst 47.8 ps at SS, r41: 70.1 ps). It is not landed, because the top must be rebuilt on its views first (the top's global placement reads them); that rebuild reached the top's taps stage in this session and was stopped (branch `both-close`).

Changes (branch `lane-split-balance`: r48's branch `lane-channel-clock` at 17797fc, then commits 601c6b9 and c91a544)
-------------------------------------------------------------------------------------------------------------------

- Tree stage (`flow/common/cts.tcl`, section GATED BRANCHES): a BUFx4 goes ahead of the clock pin of the earliest clock gate, one at a time and at most `LANE_CLOCK_GATE_MAX` (64), while it lowers the summed excess of the registers' arrivals outside `LANE_CLOCK_GATE_WINDOW` (30 ps) of the mean at SS. On r48 the gated splitter and entry registers had read -50.4 to +27.8 ps against the mean at SS on the tree stage's estimate, and the splitter registers are port registers. On this run 17 buffers went in and the registers read -33.6 to +27.1 ps.
- Mend stage: a net of more than `LANE_MEND_NET_PINS` (8) pins keeps its wires when a marker's neighbourhood is drawn again. On r48, net3889 (65 loads) was drawn again at 141 um and its far loads read 324 ps of slew at FF, over the 320 ps limit.
- Mend stage (commit c91a544): when the router stops with `DRT-1231` (a pin without an access point), the stage now starts again in a new OpenROAD session from the ECO's database, with that pin's net taken out too. Before, it ran the route again in the same session. On this lane the first try stopped at 30% of its first iteration, on the scan input of `u_drain.item_slot[63]`. In the same session the route that followed started from the 165 markers of the half-done route and ended its first iteration with 1,174 markers. It left 168 markers after three rounds (5,539 s), because the router keeps its own copy of the design from one call to the next. In a new session the same round (151 nets) ended with no marker (2,537 s in all).

Run
---

Build v31 (r48's build v22 to placement, copied), `make lane-abstract lane-gds LANE_ABSTRACT_FROM=final FLOW_THREADS=8` from the tree stage on. The mend stage and everything after it ran again after commit c91a544. Figures from each stage's own summary, beside r41's:

.. list-table::
   :header-rows: 1

   * - stage
     - r41 setup at SS (ps)
     - r51 setup at SS (ps)
     - r41 hold at FF (ps)
     - r51 hold at FF (ps)
     - r41 worst clock pin slew at SS (ps)
     - r51 worst clock pin slew at SS (ps)
     - router markers r41 / r51
   * - cts (estimate)
     - +6.5
     - +5.3
     - +9.1
     - +9.9
     - 102.7
     - 71.0
     - 
   * - groute
     - +13.5
     - +21.8
     - 0.0
     - +2.9
     - 91.0
     - 46.7
     - 
   * - route
     - -56.8
     - -19.3
     - -11.5
     - +3.3
     - 73.5
     - 50.3
     - 30 / 49
   * - eco
     - -1.6
     - -5.5
     - +5.6
     - +5.9
     - 71.6
     - 47.6
     - 1 / 2
   * - mend
     - -1.6
     - -1.0
     - +5.6
     - +5.9
     - 71.6
     - 47.8
     - 0 / 0
   * - trim
     - +7.8
     - +8.2
     - +6.5
     - +5.9
     - 70.1
     - 47.8
     - 

The ECO's two markers were an M4 spacing marker between bank 0 and its `read_data[29]` at (93.8, 27.5) um and an M2 short between `_09659_` and `_23697_` at (168.6, 5.4) um. The trim stage moved 9 cells to a faster flavour (8 for setup, 1 for slew). Utilization stays 58%.

Sign-off and own checks
-----------------------

`signoff run signoff/rpt_lane.toml -j 6` in the branch's work tree (outside the project, so `lock` was not applicable; 565 s; six jobs, not the pinned eight, since the top's ECO ran beside it):

::

  SIGNOFF FAIL rpt_lane (not signed off): 24 passed; failed: record; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

- slack passes: setup +8.2 ps at SS (r41: +7.8 ps), hold +5.9 ps at FF (r41: +4.0 ps).
- clocks pass: port skew 30.6 ps in func at SS (r41: 41.3 ps; r48: 54.5 ps), register clock pin slew 40.7 ps at TT (r41: 34.8 ps).
- routing, drc, lvs, electrical and the other checks pass.
- record fails on the wire length alone: 285,060 um against r41's recorded 277,390 um (within 5,550 um). A landing records the new lane with `--record`.
- power and ir: the command's refusal of the locked negative macro powers, as on main.

Own clock slew check (`make clock-slew-check CLOCK_SLEW_LEVELS=rpt_lane`, on this run's sign-off extraction): passes in both modes at SS, TT and FF. Worst 47.8 ps at SS at `u_drain.ln_data[474]`, no bank clock pin over 28.6 ps (r41: 10 pins over, worst 70.1 ps at bank 6's read clock pin).

Own lane layout check on the final database (`make lane-final-check`): 7 of 8 checks pass. Utilization is 58.1% against 54 +- 4%, the same miss as r41.

Not run on this lane: IR, scan shift, the netlist checks, flat timing and the views.

Decision
--------

Not landed in this session. The lane passes every check that r41 passes, plus the own clock slew check that r41 fails. Landing it needs the top rebuilt on its views, from global placement on, and that top's sign-off run. The rebuild ran on the branch `both-close`, which merges this branch with the top's branch `top-close` (record r50), by make at eight threads in build v32 (this lane, the top's stages to pins copied from build v30): it reran the lane's ECO for the changed ECO script, then the top from global placement through the taps stage, and was stopped in the top's ECO stage before landing. It has no sign-off run.

The rebuild was run to the end in the next session, twice; its results are in record r52, and neither top is landed.
