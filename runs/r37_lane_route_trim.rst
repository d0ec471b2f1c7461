Lane with the ECO route run to its end and the trim stage's units mended
=======================================================================

Record r35 left the lane open on one router marker, M4 spacing between `net4902` and the VSS via stack under the M5 strap at (152.40, 9.435) um. The ECO stage's fresh detailed route had stopped at its iteration limit of 20, and its count of markers had gone from 2 to 1 only at the nineteenth iteration. Reading the trim stage's output after record r36 also showed that its margins and its clock pin limit were scaled to seconds while the tool gives times in ps, so both margins acted as 0 ps and its clock pin step moved the driver of every register clock pin to SLVT (411 of its 463 moves in r35).

Changes
-------

- `LANE_ECO_ROUTE_ITERATIONS` is 40 (flow/rpt_lane/settings.mk, commit 9fe8fb4). The router stops as soon as no marker is left.
- The trim stage (flow/common/trim.tcl, commits 9fe8fb4 and be41543) takes its margins and the clock pin limit in ps. Its clock step runs first, reads every input pin on the tree's CLOCK nets (the tool's `is_clock` holds only for register and macro clock pins) and finds all drivers before it moves one. The hold step tries the launching register after the cells of the data path. After every move the tool times the design again at the next query, since an incremental read after a register move gave a setup slack of -810.2 ps where a full update gave -9.5 ps (the unexplained -1,461.3 ps of the trial in record r36).

Run
---

Build v14, a copy of build v11 whose stages up to the route repeat their records, by make at eight threads: `make lane-eco`, then `make lane-final lane-gds lane-abstract LANE_ABSTRACT_FROM=final`. The ECO's route is that of r35 up to its twentieth iteration.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - eco
     - 2,416
     - -12.2
     - +5.6
     - markers 1 from the 19th to the 26th iteration, 0 at the 27th
   * - trim
     - 62
     - +12.8
     - +3.9
     - 81 cells to SLVT (14 clock drivers, 11 of the 16 bank clock pin buffers among them), none to a slower flavour

Sign-off
--------

`signoff run signoff/rpt_lane.toml -j 6 --record`, whole. The first run failed `routing` only because the pending row of the router marker was still in place ("nothing fails under the pending row rpt_lane:routing: remove the row"). With the row removed::

  OPEN  power        0 of 1 items passed, 454 s
  OPEN  ir           0 of 1 items passed, 454 s
  SIGNOFF OPEN rpt_lane (not signed off): 25 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run took 642 s. Every check that the command can run passes. `power` and `ir` stay open because the command refuses the locked negative macro power of the banks (tried again with signoff 1.6d).

`signoff run signoff/rpt_lane.toml --release -j 4` (its own output folder) on the same database ended SIGNOFF FAIL with 26 passed; failed: power, ir. Under the release bars a pending row does not hold an item open.

.. list-table::
   :header-rows: 1

   * - check
     - r35
     - r37
   * - setup at SS
     - +12.7 ps
     - +22.1 ps
   * - hold at FF
     - +6.2 ps
     - +3.9 ps (`u_drain.ln_mask[0]` into `u_drain.ln_valid/SI`)
   * - register clock pin slew at TT
     - 59.7 ps
     - 59.1 ps (`reset_n`)
   * - port skew at SS
     - 36.5 ps
     - 38.8 ps
   * - router markers
     - 1
     - 0
   * - kit DRC, LVS
     - pass
     - pass
   * - cells
     - 30,635
     - 30,635

Own checks on the final database (run from build v14):

- `make ir-own-rpt_lane`: 0.288% VDD, 0.276% VSS, pass.
- `make scan-check OWN_STAGE=final`: 20 chains, longest 260, pass.
- `make sim-checks-netlist NETLIST_RUNS=lanes LANE_DB=build/rpt_lane/final/rpt_lane.odb`: reset check and latency (7) pass.
- `make lane-final-check`: 7 of 8; utilization 58.1% against 54 +- 4% fails.
- `make clock-slew-check CLOCK_SLEW_LEVELS=rpt_lane`: fails at every corner and mode, 18 pins over 50 ps at SS (worst 67.0 ps at bank 6's write clock pin, 62.7 ps at FF), as in r35. Bank 6's write clock buffer is one of the 11 bank clock buffers now at SLVT, and the slew hardly changes from corner to corner, so the wire and the macro's pin load set it, not the buffer's flavour. Read from the final DEF, the net of bank 6's write clock leaves its buffer at (184.44, 20.84) um in the band below the banks, jogs 4 um west on M4, runs 37.5 um up M5 and 3.9 um east on M4 into the pin at (182.86, 55.45) um, about 47 um in all.

The first run of the clock slew check failed to read its inputs because the second sign-off run was emptying `build/signoff/rpt_lane` at the time; it was run again afterwards.

The layout picture runs/rpt_lane_final.png was drawn from this database.
