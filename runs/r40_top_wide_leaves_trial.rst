Top clock leaves split where they spread (trial, not landed)
============================================================

The own clock slew check on the r38 top (limit 50 ps at SS) found 7 register clock pins over, all on one leaf of `u_slicer.g_entry[1]`'s gated clock: 63.6 ps at SS, with the leaf buffer already SLVT. Sign-off's SS extraction gives the leaf net `clknet_leaf_4_u_slicer.g_entry[1].u_gate.gated_clk` 2.66 kohm and 18.1 fF of wire to 16 registers in two clumps about 50 um apart (11 at x 30 to 35 um, 5 at x 82 to 88 um, half perimeter 65 um), though the tree builder's clusters are set to 20 um. Nine leaves of registers in r38 spread over more than 40 um.

Change tried
------------

In a build folder of its own (v16, a copy of v14 with the r37 lane), by make at eight threads from the tree stage, on the r37 lane's views:

- Tree stage (`flow/enza_rpt/cts.tcl`): a leaf net of registers (and the builder's dummy loads) wider than `TOP_CLOCK_LEAF_SPAN` (40 um, half perimeter) is split into groups no wider than that, and each group but the one nearest the leaf buffer gets a copy of that buffer at the group's centre, fed from the leaf buffer's own input net, so its registers keep their depth. 52 copies were made; the nets into leaf buffers and gates were then cut into 205 groups (r38: 195).
- The groute stage's repair inside an incremental global route then stopped with `GRT-0228` (a horizontal edge usage of 65534 against a limit of 3300) after 981 hold buffers, so the stage was changed to route the whole top again after repair, as the lane's does.
- The ECO's repair inside an incremental global route (`TOP_ECO_ROUTE = guides`) then stopped with `GRT-0703` (no segment at a pin position), so it was set to `fresh`, as the lane's is. The ECO's detailed route redraws every wire in either mode.

Results
-------

Stage summaries (the flow's own timing and extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - r38 setup at SS (ps)
     - trial setup at SS (ps)
     - r38 hold at FF (ps)
     - trial hold at FF (ps)
     - r38 worst clock pin slew (ps)
     - trial worst clock pin slew (ps)
   * - cts
     - -32.6
     - -38.9
     - +6.0
     - +7.6
     - 86.6
     - 69.1
   * - groute
     - -0.8
     - -6.0
     - +2.4
     - +2.6
     - 78.9
     - 76.3
   * - route
     - +12.0
     - +12.2
     - -3.6
     - -11.6
     - 68.0 (a `g_entry[1]` register)
     - 53.8 (the splitter SRAM's clock pin)
   * - eco
     - 
     - +1.3
     - 
     - +1.8
     - 
     - 57.9 (`clkbuf_group16152/A`)
   * - trim
     - 
     - +7.5
     - 
     - +2.9
     - 
     - 54.8 (`clkbuf_group16152/A`)

On the global route estimate no register clock pin was over 45 ps (r38: the `g_entry[1]` leaf up to 58.7 ps), but the net into six group buffers, `clknet_3_4_1_clknet_registers_regs`, read up to 62.2 ps and the splitter SRAM's clock pin 61.5 ps (r38: 55.1 ps); the trim stage moved that net's driver to SLVT.

`signoff run signoff/enza_rpt.toml -j 8 --record`, whole, on the trial in its own build folder and work tree (1,820 s)::

  SIGNOFF FAIL enza_rpt (not signed off): 24 passed; failed: slack; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

In that work tree `lock` and `record` were not applicable; in the project's checkout r38 passed `lock`. The run failed `slack` on hold at FF in func and shift: -3.7 ps from `in_data[82]` to `u_ingress.a_data[82]`, 4 of 17,534 endpoints. The trim stage's worst hold at FF, on its own extraction, was +2.9 ps, so no endpoint fell inside its 2 ps margin and it moved nothing on this path. The path already holds three RVT hold buffers and the LVT input buffer; the input delay counts from the top's register nearest the mean arrival, which the new tree moved.

The own checks on the trial's sign-off outputs, run in the same work tree:

- Clock slew (`make clock-slew-check CLOCK_SLEW_LEVELS=enza_rpt`): 4 pins over 50 ps at SS, all inputs of group buffers on `clknet_3_4_1_clknet_registers_regs` (worst 54.8 ps at `clkbuf_group16152/A`, 51.0 at TT, 50.3 at FF); no register clock pin and no macro pin over (r38: 7 register pins, worst 63.6 ps).
- Flat timing (`make flat-timing FLAT_SOURCE=signoff`): budgets met; hold -3.3 ps in func at SS and +1.1 ps at FF; the link window missed in shift, for lane 0 at SS (16.4 ps) and lane 1 at FF (-16.7 ps), and held in func.
- IR (`make ir-own-enza_rpt`): passes, as in r38.

Decision
--------

Not landed: the trial ends with a sign-off failure where r38 has none, and the 4 group buffer inputs that it leaves over 50 ps replace the register pins rather than ending the miss. The flow files of main stay those of r38. Next steps: feed the copies from a buffer of their own where the input net grows long, and raise the trim stage's hold margin above the gap between its reading and sign-off's (at least 6.6 ps here, from +2.9 ps at its worst endpoint to -3.7 ps).
