Lane rebuilt with the register leaf nets cut whole
==================================================

Record r32 left the lane's `clocks` check failing on one pin: `reset_n$_DFF_P_/CLK` read 62.7 ps at TT against 60 ps (68.6 ps at SS). The tree builder hung that register, by its port in the south-west corner, on `clknet_4_0__leaf_clk_regs`, a BUFx12 at (26.35, 24.30) um into 13 leaf buffers. The tree stage cuts every net into register leaf buffers into groups no wider than the leaf span, but it took a net only if all its loads were leaf buffers, and this one also held the register and the builder's dummy loads, so it stayed whole.

Change
------

The tree stage (flow/common/cts.tcl) now takes a net whose loads are register leaf buffers, register clock pins and the builder's `clkload` dummies, and cuts it like the others. In this lane 11 nets were cut into 18 groups. The trim stage with the hold step of commit 2baf42e ran too; it found no hold miss here.

Run
---

Build v11, from the placed lane of v9 (the stages up to placement repeat exactly), by make at eight threads: `make lane-gds lane-abstract LANE_ABSTRACT_FROM=final`.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - cts
     - 94
     - +3.9
     - +6.2
     - 102.7 ps estimated at a bank read clock pin (as in v9)
   * - groute
     - 302
     - +7.9
     - -5.0
     - no overflow (v9: +20.8, +3.6)
   * - route (extracted)
     - 1,826
     - -26.5
     - -4.1
     - no router marker (v9: -32.5, -1.3)
   * - eco
     - 2,416
     - -12.2
     - +5.6
     - 24 buffers for slew, 7 hold buffers, fresh route; one router marker left
   * - trim
     - 53
     - +12.7
     - +6.2
     - 463 cells to SLVT of the same footprint, none to a slower flavour

Sign-off
--------

`signoff run signoff/rpt_lane.toml -j 6 --record`, whole, with the pending row of the clock pin taken out and one for the router marker put in::

  OPEN  routing      5 of 6 items passed, 375 s
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VSS and net4902 at 152.400 9.435 um
  OPEN  power        0 of 1 items passed, 425 s
  OPEN  ir           0 of 1 items passed, 425 s
  SIGNOFF OPEN rpt_lane (not signed off): 23 passed; open: routing, power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

`clocks` passes: the worst register clock pin is still `reset_n$_DFF_P_/CLK`, now 59.7 ps at TT (at most 60).

.. list-table::
   :header-rows: 1

   * - check
     - r32
     - r35
   * - setup at SS
     - +3.9 ps
     - +12.7 ps
   * - hold at FF
     - +2.0 ps
     - +6.2 ps
   * - register clock pin slew at TT
     - 62.7 ps, fails
     - 59.7 ps, passes
   * - port skew at SS
     - 31.2 ps
     - 36.5 ps
   * - router markers
     - 0
     - 1 (M4 spacing, net4902 and VSS)
   * - kit DRC, LVS
     - pass
     - pass
   * - cells, SLVT
     - 30,726, 11.1%
     - 30,635, 11.2% (3,436)
   * - own IR, VDD and VSS
     - 0.299%, 0.266%
     - 0.289%, 0.278%, pass
   * - own clock slew at 50 ps, SS
     - 27 pins over, worst 68.6 ps (`reset_n`)
     - 18 pins over, worst 67.0 ps (bank 6 write clock pin); `reset_n` 65.7 ps, 9 tree pins up to 63.4 ps, 7 bank clock pins

The router marker
-----------------

The ECO stage's fresh route ended with one marker: M4 spacing between `net4902` and VSS at (152.40, 9.435) um. The net's M4 wire runs from x = 147.14 to 157.65 um on the track at y = 9.420 um, past the VSS via stack (VIA23 to VIA45) that joins the band's rail at y = 9.45 um to the M5 strap at x = 152.34 to 152.46 um. Three scripted attempts on the ECO database were run and none is kept in the flow:

- the net's wire taken out and routed again inside an incremental global route, every other wire kept: the router kept the same track, one marker through 15 iterations;
- the same with the marker's box, grown by 0.1 um and then 0.02 um, blocked on M4 during that route: 22 to 16 markers at 0.1 um, and 2 at 0.02 um after 20 iterations (an M2 short between `net4897` and `_10968_` beside the block, and the same spacing for `net3595` at the via stack one rail lower);
- a non-default rule of wider spacing (0.048 um on M4) on the net: 270 markers at the third iteration.

The marker stays in `signoff/pending`. The kit deck's DRC passes in its 36 sampled windows.

Own checks on the final database (run from build v11):

- `make ir-own-rpt_lane`: 0.289% VDD, 0.278% VSS, pass.
- `make scan-check OWN_STAGE=final`: 20 chains of 5,192 flops, longest 260, pass.
- `make sim-checks-netlist NETLIST_RUNS=lanes LANE_DB=build/rpt_lane/final/rpt_lane.odb`: reset check and latency (7) pass.
- `make lane-final-check`: 7 of 8; utilization 58.1% against 54 +- 4% fails.
- `make clock-slew-check CLOCK_SLEW_LEVELS=rpt_lane`: fails at every corner and mode (18 pins over 50 ps at SS).

The layout picture runs/rpt_lane_final.png was drawn from this database.
