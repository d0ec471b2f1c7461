Lane rebuilt after the allocator change
=======================================

Record r14 left the lane at setup -89.1 ps at SS (634 endpoints), every worst path starting at the allocator's retry flop, with 98 router markers, 19 LVS shorts and 24 pins over the slew limit. This record covers the RTL change that removed the retry flop from the head of those paths, the flow changes made with it, and two make rebuilds of the lane from synthesis at eight threads.

Cause and RTL change
--------------------

In r14 the retry flop chose, through two fan-out buffers and a multiplexer on each of the 46 range selects, between the retry and the new command, about 280 ps before the range multiplexers and the fill logic of all 23 ranges::

  0.3959 v u_alloc.hold$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
  0.4304 v place3904/Y (BUFx6f_ASAP7_75t_L)
  0.4747 v place3888/Y (BUFx10_ASAP7_75t_L)
  0.5766 ^ _25108_/Y (OAI21x1_ASAP7_75t_SL)
  0.6734 ^ place2971/Y (BUFx2_ASAP7_75t_L)
  ...
  -0.0891   slack (VIOLATED)

A first change (build v5) gave each candidate its own range multiplexers and let the retry flop pick between the results. It doubled the wiring of the range multiplexers: total wire length at global route rose from 339,182 um to 426,136 um, overflow from 0 to 5,836 (horizontal, under and over banks 1 to 3), and setup before repair read -507 ps. It was dropped.

The change kept (commit a0f309c) registers the current command's op, range selects and same-range flag a cycle ahead: the register keeps its value when the command fails, takes the command held in the stalled classify stage when a retry finishes, and otherwise the classify stage's next command. The review cases and 80 million cycles against the frozen RTL are in the design review (rows L1 to L8). The bench (7.79 keys per cycle, block latency 7), mutants and coverage (100% lines and branches) pass at the lane.

Flow changes
------------

- Signal wires estimated from placement take 52 ohm and 0.217 fF a um (wire correlation record r30).
- Lane pins keep off the M5 straps by the table spacing of the strap's width (0.072 um).
- The ECO's keep-out box is gone. The groute stage repairs slew and capacitance 20% below their limits.
- Nets into the clock tree's leaf buffers are cut into groups of at most 40 um.
- Every stage that reports on extracted wires reads its SPEF back, as sign-off does.

Build v6 (commit bea03d7 less the last clock tree change)
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - other
   * - place (ideal clock)
     - +6.4 ps
     - -6.5 ps at FF
     - 28,026 cells, 56%
   * - cts
     - +5.1 ps
     - +8.7 ps at FF
     - clock slew 97.9 ps estimated at a bank's read clock pin
   * - groute, before repair
     - +25.2 ps
     - -3.2 ps at FF
     - no overflow
   * - route (extracted, read back)
     - -41.7 ps
     - -7.9 ps at SS
     - 3 router markers, 25 min
   * - eco
     - +5.0 ps
     - +2.4 ps at SS
     - 2 buffers and 12 cells resized for setup, about 490 hold buffers, fresh route to 3 markers, 34 min

`signoff run signoff/rpt_lane.toml -j 8` on the final database (output in `build/signoff_try`, not recorded) ended::

  SIGNOFF FAIL rpt_lane (not signed off): 23 passed; failed: routing, clocks, record; open: power, ir

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - v6
   * - setup at SS
     - -89.1 ps, 634 endpoints
     - +5.0 ps, pass
   * - hold, worst corner
     - +0.2 ps at FF
     - +2.4 ps at SS, pass
   * - slew and capacitance
     - 24 pins over at SS
     - pass
   * - routing markers
     - 98
     - 3: M3 spacing between VDD and `read_data[48]` of bank 0 at (93.238, 22.14) um, M4 spacing to the obstructions of banks 0 and 6 at (93.811, 29.052) and (182.929, 32.844) um
   * - LVS
     - 19 shorts
     - pass
   * - port skew at SS
     - 48.2 ps
     - 75.7 ps: two splitter registers of the slice port, on a gated branch whose nets into the clock gates were cut too, two stages more than the free registers
   * - clock pin slew at TT
     - 41.7 ps
     - 37.2 ps
   * - power and IR
     - 72.5 mW, 0.549%
     - cannot run: sign-off refuses the limits' negative macro power of the banks
   * - kit DRC
     - pass
     - pass
   * - mutants, bench, coverage, gate-level simulation
     - pass
     - pass

The own clock slew check on v6 at SS found 12 of 6,655 clock pins over the flow's 50 ps (111 in r14): the eight bank clock pins (worst 76.5 ps at a read clock pin, 34 um up its channel from its buffer) and four pins of the upper tree (worst 65.3 ps).


Build v7 (flow of commit 46469de)
---------------------------------

The v6 lane's two late port registers sat on a splitter's gated branch, where the tree stage had cut the nets into the clock gates as well as those into the leaf buffers, two stages more than the free registers. Build v7 cuts only the nets whose loads are all leaf buffers of registers. It was made from synthesis by make at eight threads in `build/v7`. Its floorplan to global placement stages ran a second time when an own check was started with another build folder, and global placement came out the same, so nothing after it ran again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - other
   * - route (extracted, read back)
     - 
     - 
     - 46 router markers after 14 iterations, 31 min
   * - eco
     - -1.5 ps, 2 endpoints
     - +5.9 ps at FF
     - 19 buffers for slew, 7 buffers and 32 cells resized for setup, 115 hold buffers, fresh route to 0 markers, 35 min
   * - trim
     - +11.8 ps
     - +5.2 ps at FF
     - 425 cells to SLVT of the same footprint: 13 on setup paths, 1 slew driver, 411 clock buffers whose register clock pins read over 50 ps at SS

The first whole run of v7 without the trim stage ended::

  SIGNOFF FAIL rpt_lane (not signed off): 22 passed; failed: slack, clocks, electrical; open: power, ir

with setup -1.5 ps on 2 endpoints, the clock pin slew 60.28 ps at TT against 60 at the register `reset_n` (a sink that the tree builder left on a net of leaf buffers, 68.4 ps at SS), two pins at 322.1 and 321.7 ps against 320, port skew 45.8 ps, and routing, LVS and kit DRC passing. The trim stage was written for these. A first version extracted the wires in its own session, which dropped the router's patches from the database it wrote, and sign-off then found 8,118 M2 minimum-area markers. It now reads the ECO's SPEF.

Sign-off of build v7
--------------------

With the trim stage in the chain, `signoff run signoff/rpt_lane.toml -j 8 --record` was run whole on the filled lane and ended::

  SIGNOFF OPEN rpt_lane (not signed off): 25 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - r31 (v7 with trim)
   * - setup at SS
     - -89.1 ps, 634 endpoints
     - +11.8 ps
   * - hold, worst corner
     - +0.2 ps
     - +5.2 ps
   * - port skew
     - 48.2 ps
     - 45.0 ps
   * - clock pin slew at TT
     - 41.7 ps
     - 59.0 ps
   * - slew and capacitance
     - 24 pins over
     - pass
   * - routing markers
     - 98
     - 0
   * - LVS
     - 19 shorts
     - pass
   * - kit DRC
     - pass
     - pass
   * - power, IR
     - 72.5 mW, 0.549% with 7.5 mW banks
     - cannot run: the command refuses the limits' negative macro power
   * - cells placed
     - 30,982
     - 30,837 (26,774 synthesized), 11.1% SLVT, 58.2% utilization

`power` and `ir` end in an error because the locked limits give the banks `macro_mw` = -3.38 and the command refuses a macro power of zero or below. They are open with reasons that start with "tool:". `make ir-own` took the run's own workload table with every bank at the specification's 2.0 mW (28.5 mW in all) and read 3.520 mV, 0.503%, on VDD at the bank 2 write clock buffer in the top row of the band (123.930, 22.140) um, and 0.466% on VSS. That is over the lane's 0.5%.

Own checks on the r31 lane:

- `make scan-check OWN_STAGE=final`: 20 chains, longest 260, `SCAN PASS`.
- `make sim-checks-netlist NETLIST_RUNS=lanes` on the final netlist: reset check and latency (largest 7 edges) pass.
- `scripts/check_layout.py` on the final database: 7 of 8 pass, utilization 58.2% against 54 +- 4% fails (56% placed).
- `make lane-pins-check`: 17 of 17, after the pin note took the new positions of the slice and scan zones.
- Clock slew at the flow's 50 ps at SS: 31 of 6,569 pins over. The four bank read clock pins reach 86.2 ps, 34 um up their channels from their buffers; 25 tree pins (worst 62.5 ps at a leaf buffer input) and the register `reset_n` (64.9 ps) sit on nets that the tree builder shares between leaf buffers and a register, which the leaf cutting leaves alone.

Not done: the top on this lane. Its rebuild was started on the r31 views and had not reached sign-off at the commit that records this run.
