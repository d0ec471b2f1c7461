Top clock: wide register leaves split by copies of their buffer, placed between group and driver (trial, not landed)
===================================================================================================================

On the r44 top the own clock slew check (the flow's 50 ps at SS) found 3 register clock pins over, up to 51.0 ps at `u_slicer.g_entry[3].stored_data[158]`, all on one leaf net under slicer entry 3's clock gate. On r44's final database that net, `clknet_leaf_4_u_slicer.g_entry[3].u_gate.gated_clk`, is a BUFx8 (SLVT after the trim stage) into 16 registers over a half perimeter of 63.9 um (78.2 um of wire), and 24 of the top's 566 register leaf nets span more than 40 um (up to 76.7 um), though the tree builder's clusters are set to 20 um. Record r40 split such leaves by copies of the leaf buffer on the same input, made before the cut into groups and placed at the groups' centres: its register pins came under the limit, but a net into six group buffers read 54.8 ps and sign-off failed hold by 3.7 ps on an input path. This trial splits them after the cut and places every buffer between its group and the input net's driver.

Change (branch `top-wide-leaves`, commit 1757d1c, on main's flow of ac59d91)
---------------------------------------------------------------------------

Tree stage (`flow/enza_rpt/cts.tcl`): after the nets into leaf buffers and gates are cut into groups and the gated trees' roots have moved, the loads of every leaf net wider than `TOP_CLOCK_REGISTER_SPAN` (40 um, half perimeter) are halved along the longer side as far as needed. The leaf buffer keeps the first group and a copy of it on the same input net drives each other group; each stands between its group's centre and the input net's driver, where the longer of its two wires is shortest (the rule of the group buffers). On r44's placement 24 nets took 49 copies.

Run
---

In a build folder of its own (v27: r44's stages to placement and the r41 lane, copied), by make at four threads from the tree stage, with the r41 lane's views (`make build/enza_rpt/trim/enza_rpt.odb LANE_ABSTRACT_FROM=final FLOW_THREADS=4`), then the final stage and GDS at eight threads. Four threads, where r44 ran at eight, so the figures are not those that make gives at the pinned count; a landing needs the run again at eight. Stage summaries on the flow's own extraction or estimate, beside r44's:

.. list-table::
   :header-rows: 1

   * - stage
     - r44 setup at SS (ps)
     - trial setup at SS (ps)
     - r44 hold at FF (ps)
     - trial hold at FF (ps)
     - r44 worst clock pin slew at SS (ps)
     - trial worst clock pin slew at SS (ps)
   * - cts (estimate)
     - -33.6
     - -33.2
     - +8.1
     - +8.1
     - 91.8 (`u_decide.entry_max[5]`)
     - 71.4 (`u_slicer.g_entry[1].stored_data[41]`)
   * - groute
     - -5.2
     - -5.8
     - +2.6
     - +4.1
     - 69.2 (a delay stage's input)
     - 70.5 (a delay stage's input)
   * - route
     - +6.0
     - +8.1
     - -7.4
     - -5.8
     - 56.1 (`u_slicer.g_entry[3].stored_data[158]`)
     - 50.8 (`clkbuf_group16239/A`)
   * - eco
     - +7.2
     - -2.9
     - -0.7
     - 0.0
     - 56.1
     - 46.6 (`u_slicer.g_entry[1].stored_data[41]`)
   * - trim
     - +7.2
     - +8.5
     - +2.5
     - +2.3
     - 51.0
     - 46.6

Both routes and ECOs ended with no router marker. The taps stage took the worst of the sixteen link-window offsets from 24.6 ps (lane 0, shift at SS) to 10.8 ps (lane 0, func at FF), with no delay stage removed (r44: 24.8 to 12.2 ps). The trim stage moved 20 cells to a faster flavour for setup (hold buffers, input buffers and three `u_ingress` registers on paths from -2.9 to +4.8 ps) and one inverter for slew, then 5 input buffers to a slower flavour for hold (the paths into `u_ingress.a_data[195]`, `a_data[83]`, `a_block[3]`, `a_data[72]` and `a_data[85]`, from 2.9 to 4.7 ps after the move).

Sign-off and own checks
-----------------------

`signoff run signoff/enza_rpt.toml -j 8` in the branch's work tree (outside the project, so `lock` was not applicable; 1,450 s):

::

  SIGNOFF FAIL enza_rpt (not signed off): 24 passed; failed: routing, drc; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

- slack passes: setup +6.4 ps at SS (r44: +9.9 ps), hold +2.5 ps at FF (r44: +2.0 ps); r40's hold miss on an input path does not recur.
- clocks pass: port skew 44.4 ps at SS (r44: 44.8 ps), register clock pin slew 38.1 ps at TT (r44: 41.2 ps).
- routing and drc fail on one spot: two M4 markers between VDD and `net13958` at (321.54, 148.21) um (`Lef58EolKeepOut` and `Metal_Spacing` in the router's check, M4.S.1 twice in the kit's deck). `net13958` runs about 80 um from `place13959` (x 250.3 um) to `u_merge.g_lane[0].data_received[125]`. The flow's own route reported no marker after the ECO, so the mend stage passed the database on; why its checker and sign-off's differ there was not traced.
- electrical, lvs, grid, macros, gatesim and the other checks pass; `record` passes against r44's figures.

Own clock slew check (`make clock-slew-check CLOCK_SLEW_LEVELS=enza_rpt`, on the trial's sign-off extraction): passes, 10,631 pins, worst 46.6 ps at SS at `u_slicer.g_entry[1].stored_data[41]` (r44: 3 register pins over, worst 51.0 ps), 38.6 ps at TT and 35.7 ps at FF, at `clkbuf_group16239/A`.

Flat timing (`make flat-timing FLAT_SOURCE=signoff`, with the r41 lane's sign-off outputs of record r46, the same lane byte for byte): passes in func and shift at SS and FF, every lane budget met; func setup +7.8 ps at SS, hold +5.3 ps at SS and +2.5 ps at FF; all sixteen link-window averages within 15 ps, from -12.6 to +9.6 ps (r44: worst -12.2 ps).

Not run on the trial: IR, scan shift, the netlist checks, the top layout check and the views.

Decision
--------

Not landed: sign-off fails on routing and drc, where r44 passes, and the trial ran at four threads, where the flow's recorded runs use eight. The change ends the top's own clock slew miss without r40's hold miss or group-net slew, so it is kept on the branch `top-wide-leaves` for the top's next rebuild, which the lane of records r47 and r48 also needs. Next: find why the flow's route reported no marker where sign-off's check found two (the trim stage's flavour moves and the final stage's fill come after the ECO's route), and run the top at eight threads.
