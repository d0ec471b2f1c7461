Lane with every register leaf cut and a mend stage for the router's last markers
================================================================================

Record r39 traced 9 of the 18 lane pins over the flow's clock slew limit (50 ps at SS) in record r37 to one uncut leaf net: the tree stage cuts every net into register leaf buffers into groups of at most 40 um, but took a leaf buffer that also drives one of the tree builder's dummy loads (`clkload*`) for a load of another kind, and so left the net into `reset_n` and 13 leaf buffers whole (4.29 kohm, 65.1 ps at `reset_n`). The fix (trial 7 of r39) cleared those pins, but the ECO's route ended its 40 iterations with one router marker. This record lands the fix with a new stage that routes the marked nets again (flow commit 6237d8c).

Changes
-------

- `flow/common/cts.tcl`: a leaf buffer that drives register clock pins and dummy loads only counts as a register leaf. 20 nets are cut into 37 groups (r37: 11 into 18).
- `flow/common/mend.tcl`, a stage between `eco` and `trim` at both levels (`lane-mend`, `top-mend`): it reads the nets that each marker of the ECO's `drc.rpt` names, takes out their wires and runs the detailed router again over the whole level, for up to `LANE_MEND_ROUNDS` or `TOP_MEND_ROUNDS` (3) rounds, with the ECO's iteration limit. It stops on a marker report that it cannot read whole, on a marker that names no net, and on a supply net. With no marker in its input it copies the ECO's database, extraction and marker report, so the trim stage's inputs keep their bytes. As every extracting stage does, it writes its database before it extracts.

Run
---

Build v15, whose stages up to placement are those of r37 (same records), by make at eight threads: `make lane-gds lane-abstract LANE_ABSTRACT_FROM=final` from the tree stage on (the stages up to the ECO ran for record r39, the mend stage and the later ones for this record). Figures from each stage's own summary, on its extraction (ECO, mend, trim) or on global route wires (groute).

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup at SS (ps)
     - hold at FF (ps)
     - router markers
     - worst clock pin slew at SS (ps)
   * - cts
     - 93
     - +6.5
     - +9.1
     -
     - 102.7 (estimate from placement)
   * - groute
     - 321
     - +13.5
     - 0.0
     - overflow 0
     - 91.0
   * - route
     - 2,601
     - -56.8
     - -11.5
     - 30
     - 73.5
   * - eco
     - 4,917
     - -1.6
     - +5.6
     - 1 after 40 iterations: a short on M2 between `_10967_` and `_10973_` at (152.46, 8.68) um
     - 71.6
   * - mend
     - 405
     - -1.6
     - +5.6
     - 0: one round, the two nets' wires taken out, markers 18, 6, 1, 1 and 0 in the router's five iterations (0th to 4th)
     - 71.6
   * - trim
     - 55
     - +7.8
     - +6.5
     - 0
     - 70.1 (25 cells to SLVT, none to a slower flavour)

Sign-off
--------

`signoff run signoff/rpt_lane.toml -j 4 --record`, whole (build v15 through the main checkout's build folder)::

  OPEN  power        0 of 1 items passed, 576 s
  OPEN  ir           0 of 1 items passed, 576 s
  SIGNOFF OPEN rpt_lane (not signed off): 25 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

`power` and `ir` still end in the command's refusal of the locked negative macro power ("fakeregfile_128x64 must be a macro of the layout, with a power above zero"), tried again on 2026-12-27 on the r37 lane as well (`--only power,ir`, its own output folder).

.. list-table::
   :header-rows: 1

   * - check
     - r37
     - r41
   * - setup at SS
     - +22.1 ps
     - +7.8 ps (`u_alloc.current_select_odd[12]` to `u_alloc.slot[42]`)
   * - hold at FF
     - +3.9 ps
     - +4.0 ps in shift (`scan_en` to `u_ingress.command_data[54]/SE`), +6.5 ps in func
   * - register clock pin slew at TT
     - 59.1 ps (`reset_n`)
     - 34.8 ps (`u_drain.ln_data[253]`)
   * - port skew at SS
     - 38.8 ps
     - 41.3 ps
   * - router markers, kit DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells (sign-off's count, buffers and ties aside)
     - 24,266
     - 24,266
   * - cell area
     - 4,572.4 um2
     - 4,583.0 um2

Own checks
----------

Run from the main checkout on this build with `LANE_ABSTRACT_FROM=final`:

- `make ir-own-rpt_lane`: 0.318% VDD, 0.282% VSS against 0.5%, pass (r37: 0.288%, 0.276%).
- `make scan-check OWN_STAGE=final`: 20 chains, longest 260, pass.
- `make lane-final-check`: 7 of 8; utilization 58.1% against 54 +- 4% fails, as in r37.
- `make clock-slew-check CLOCK_SLEW_LEVELS=rpt_lane`: fails at every corner and mode, 10 pins over 50 ps at SS (worst 70.1 ps), 7 at TT, 6 at FF; listed below.
- `make sim-checks-netlist NETLIST_RUNS=lanes LANE_DB=build/rpt_lane/final/rpt_lane.odb`: reset check (no unknown control output after a reset of 4 edges) and latency (7) pass.
- `make lane-pins-check`: 17 checks pass; the lane's LEF is byte for byte that of r37.

Clock pins over 50 ps at SS in func after this change (`make clock-slew-check`), against r37's 18:

.. list-table::
   :header-rows: 1

   * - pin
     - group
     - slew at SS (ps)
   * - `u_banks.g_bank[6].u_bank.u_macro/rclk`
     - bank
     - 70.1
   * - `u_banks.g_bank[0].u_bank.u_macro/rclk`
     - bank
     - 64.8
   * - `u_banks.g_bank[3].u_bank.u_macro/rclk`
     - bank
     - 64.2
   * - `u_banks.g_bank[6].u_bank.u_macro/wclk`
     - bank
     - 62.7
   * - `clkbuf_1_0_0_clk_regs/A`
     - tree
     - 60.9
   * - `u_drain.u_line_gate.u_icg/CLK`
     - gate
     - 59.3
   * - `u_banks.g_bank[7].u_bank.u_macro/rclk`
     - bank
     - 56.2
   * - `clkbuf_1_1_0_clk_regs/A`
     - tree
     - 54.5
   * - `clkbuf_macro_trunk_east/A`
     - tree
     - 51.1
   * - `clkbuf_0_clk/A`
     - tree
     - 50.5

No register clock pin is over (worst 45.1 ps), where r37 had `reset_n` at 65.1 ps and eight leaf buffer inputs over. The bank pins keep the cause given in record r39 (each pin 47 um of wire from its buffer in the band), and bank 6's read clock reads 3 ps worse than r37's worst pin. The two `clk_regs` trunk buffer inputs and the input buffer's net are new on the list: the tree above the cut leaves changed with the leaves.

The top is rebuilt on these views in record r42.

Known weakness: the mend stage's last 13 lines (supply checks, database write, extraction and reports) repeat the ECO stage's. Folding them into a shared procedure changes `reports.tcl` or `eco.tcl`, whose hashes are inputs of every stage from the tree on, so it waits for the next change that runs those stages again.
