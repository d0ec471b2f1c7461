Lane static IR and the bank clock buffers
=========================================

Record r31 left the lane at 0.503% of static drop on VDD in the own IR check (`make ir-own`, every bank at the specification's 2.0 mW), against the lane's 0.5%. This record covers the two causes found in the drop map, the fix kept, the one dropped, and the make rebuild of the lane that followed (build v9, from the r31 synthesis at eight threads).

Cause
-----

The drop map of r31 in 4 by 8 um bins (0.1 mV units) was flat at 0.2 to 1.2 mV over the lane except along the band's top rows under the banks, at y = 20 to 24 um and x = 88 to 206 um, where it read 1.4 to 3.5 mV. Two things sat there:

- Each bank's column buffer and its two pin buffers, three BUFx24 that switch every cycle into about 50 fF, were stacked in three adjacent rows at the bank's west edge, between two strap pairs 5.4 um apart. The worst node was the bank 2 write clock buffer.
- The band's top rail (y = 22.68 um) had no via stacks under the banks. The rows end one placement halo below the banks, so that rail lies on the bank grid's halo edge, and the grid dropped its vias under each bank. It was fed only at the channels, one strap pair every 14.85 um.

Fixes
-----

The tree stage now centres each column's three buffers under the strap pair nearest the column, two rows apart, so that no two share a rail (commits 13a0006 and the first version in ee065e0, which gave each buffer a pair of its own and sent bank 7's pin buffers 120 um west, 538 ps of slew at the tree stage). Moving them so on the r31 database alone took the own figure from 0.503% to 0.478%.

The bank grid's halo below the banks was halved so that the top rail keeps its vias (ee065e0). The vias came out as intended, but the routability-driven global placement, which sees the grid, changed with it. In build v8 a 2 by 11 um strip at x = 168 to 170 um under bank 5 rose from 42 to 45% to 55 to 58% utilization. Global route after repair had 30 overflows there, and detailed route ended 14 passes with 333 markers (v7: 46), 291 of them in that strip. The ECO's fresh route followed the same course (1,645 markers at pass 4), so v8 was stopped and the grid change reverted (778467e). The top rail's missing vias are left as they are.

Build v9
--------

Build v9 has the placement of v7 (the floorplan to placement stages repeat exactly) and the new bank buffer positions.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - cts
     - +2.4 ps
     - +6.2 ps
     - 102.7 ps estimated at a bank read clock pin
   * - groute
     - +20.8 ps
     - +3.6 ps
     - no overflow
   * - route (extracted)
     - -32.5 ps
     - -1.3 ps
     - no router marker, 37 min
   * - eco
     - -14.4 ps
     - +1.6 ps
     - 152 hold buffers, fresh route to 0 markers, 29 min
   * - trim
     - +3.9 ps
     - +2.0 ps
     - 436 cells to SLVT of the same footprint, 411 of them clock buffers

`signoff run signoff/rpt_lane.toml -j 8 --record` on the final database ended::

  FAIL  clocks       8 of 10 items passed, 276 s
          fail slew/func/TT: 62.679 ps (at most 60), reset_n$_DFF_P_/CLK; 1 of 5192 pins over
  SIGNOFF FAIL rpt_lane (not signed off): 24 passed; failed: clocks; open: power, ir

.. list-table::
   :header-rows: 1

   * - check
     - r31
     - r32 (build v9)
   * - setup at SS
     - +11.8 ps
     - +3.9 ps
   * - hold, worst corner
     - +5.2 ps
     - +2.0 ps
   * - clock pin slew at TT
     - 59.0 ps
     - 62.7 ps at `reset_n`, fails
   * - routing markers, LVS, kit DRC
     - 0, pass, pass
     - 0, pass, pass
   * - own IR, VDD and VSS
     - 0.503%, 0.466%
     - 0.299%, 0.266%, pass
   * - own clock slew at SS, pins over 50 ps
     - 31 (bank read clocks up to 86.2 ps)
     - 27 (bank read clocks up to 64.8 ps, `reset_n` 68.6 ps)
   * - power, IR in sign-off
     - cannot run
     - cannot run (the command 1.6d refuses the limits' negative macro power)

The own IR check now reads 2.096 mV on VDD at `_24833_` on the top rail under bank 3 (145.233, 22.680) um and 1.863 mV on VSS.

The `reset_n` register is hung by the tree builder on a net with 13 leaf buffers and a dummy load, `clknet_4_0__leaf_clk_regs`, driven by a BUFx12 at (26.35, 24.30) um, while the register stands at (1.19, 0.54) um by its port. The tree stage cuts only nets whose loads are all register leaf buffers, so this net is left whole, and the trim stage can only move its driver to SLVT, which it already is. The fix belongs in the tree stage (cut nets whose loads are leaf buffers and registers) and changes the lane, so it waits for the next lane rebuild.

Own checks on build v9: scan shift of the final netlist passes (20 chains, longest 260), the lane layout check passes 7 of 8 (utilization 58% against 54 +- 4%), and the reset check on the lane netlist passes.
