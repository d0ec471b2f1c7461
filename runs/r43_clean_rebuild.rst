Both levels rebuilt by make signoff from an empty build folder
=============================================================

`make signoff` had never run from an empty build folder: every landed figure came from make runs that restarted at some stage of a build folder copied from earlier ones. This record is that run, at commit 009e644 (the flow of be41543, that of records r37 and r38), on a fresh clone with `build` linked to an empty folder (build v17), at the pinned eight threads. It started at 10:03 on 2026-12-27 and ran beside the lane and top runs of records r41 and r42. The clone lies outside the project's parent folder, so `signoff lock` had nothing to compare there (N/A), where the project's own runs pass it.

Steps of `scripts/signoff.sh`
-----------------------------

Each step of the script with its verdict and time (`build/signoff_all/result`):

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - seconds
   * - lane-layout (`make lane-gds lane-abstract`)
     - PASS
     - 5,994
   * - lane-signoff
     - PASS (SIGNOFF OPEN)
     - 635
   * - top-layout (`make top-gds`)
     - PASS
     - 9,729
   * - top-signoff
     - FAIL (SIGNOFF FAIL on slack)
     - 1,603
   * - lane-layout-check
     - PASS
     - 4
   * - lane-final-check
     - FAIL (utilization 58.1% against 54 +- 4%, as in r37)
     - 9
   * - top-layout-check, slvt-check
     - PASS
     - 18
   * - sim-checks
     - PASS
     - 61
   * - netlist-checks
     - PASS
     - 539
   * - scan-check-final
     - PASS
     - 284
   * - flat-timing
     - PASS
     - 469
   * - clock-slew-check
     - FAIL
     - 139
   * - ir-own
     - PASS
     - 234
   * - views
     - PASS
     - 280
   * - views-selftest
     - PASS
     - 74
   * - lane-pins-check
     - PASS
     - 3
   * - lane-pins-selftest
     - PASS
     - 6

`make signoff` ended "signoff: 14 passed, 3 failed" and exit 1, after 20,082 s (5 h 35 min) in all.

Lane
----

Every lane stage from synthesis to the final database gave the same bytes as build v14 (records r37 and earlier): the synthesis netlist and the databases of the floorplan, swap, pdn, pins, gplace, scan, place, cts, groute, route, eco, trim and final stages and the four views (LEF, Liberty at SS, FF and TT) were compared with `cmp` and are equal. The GDS has the same length and differs in 1,376 bytes, all inside the date fields of its library and structure headers (BGNLIB and BGNSTR records, read with a short script). The lane's sign-off run gave the figures of r37 (setup +22.1 ps, hold +3.9 ps, cell area 4,572.4 um2), its `record` check passed against runs/signoff.csv, and it ended SIGNOFF OPEN with 25 passed, open on `power` and `ir`, `lock` not applicable.

Top
---

The top's synthesis netlist and its floorplan, swap, pdn and pins databases equal those of build v14. Its global placement does not: the stage is timing-driven and reads the lane's views, which were those of r37 here, while build v14 still held the global placement of record r33, made on the r32 lane's views, because the stage did not record the views as inputs (fixed in commit 604de21, see record r42). From there on the top is a placement of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - synth, floorplan, swap, pdn, pins
     - 49, 19, 18, 20, 13
     -
     -
     - equal to build v14
   * - gplace, scan, place
     - 682, 13, 153
     -
     -
     - 31,914 cells (r38: 31,929)
   * - cts
     - 2,234
     - -40.1
     - -1.1
     -
   * - groute
     - 666
     - -9.4
     - +0.9
     - no overflow
   * - route (extracted)
     - 2,739
     - +3.1
     - -7.3
     - no router marker
   * - eco
     - 2,821
     - +3.4
     - -0.6
     - no router marker
   * - trim
     - 73
     - +3.4
     - +2.1
     - 3 cells to a faster flavour, 2 to a slower one

`signoff run signoff/enza_rpt.toml -j 8` (1,603 s)::

  FAIL  slack        47 of 48 items passed, 498 s
          fail setup/func/SS: -0.001078 ns (at least 0), in_data[72] to u_ingress.a_data[72]$_DFF_P_/D; 1 of 17534 endpoints miss, by 0.001078 ns in all
  SIGNOFF FAIL enza_rpt (not signed off): 25 passed; failed: slack; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults

So the flow of r38, run from nothing, does not give r38's top: one input path misses setup at SS by 1.1 ps, where the trim stage, on the ECO's extraction, read +3.4 ps against its 3 ps margin. The other figures: hold +2.1 ps at FF, port skew 32.4 ps at SS, register clock pin slew 43.7 ps at TT, 42,231 cells, no router or DRC marker; its `record` check (17 items) passed against runs/signoff.csv of commit 009e644, that is r38's figures.

Own checks of the run's steps, on the rebuilt databases:

- `top-layout-check`: every check passes, the splitter SRAM's pin edge included (517 of its connected cells beyond its east pin edge, 711 beyond the west edge; r38: 480 and 806, a fail). SLVT 4.2% at the top (1,791 of 42,231), 10.0% in the lane.
- `flat-timing`: passes in every mode and corner, the 15 ps window included: func at SS setup +3.1 ps, hold +16.3 ps; at FF hold +2.1 ps; the link registers' average lies -14.6 to +5.8 ps from each lane's mean in func and -9.6 to +12.4 ps in shift.
- `clock-slew-check`: the lane as in r37 (18 pins over 50 ps at SS, worst 67.0 ps); the top has 1 pin over at SS, `u_merge.receive_valid[0]` at 50.7 ps (r38: 7 pins, 63.6 ps).
- `ir-own`: lane 0.288% VDD, 0.276% VSS; top 1.451% VDD, 1.356% VSS, as in r37 and r38; pass.
- `netlist-checks` (reset and latency on both final netlists), `scan-check-final` (20 lane chains, 112 top chains through the lanes) and `sim-checks` pass.

The rebuilt top differs from r38 in several own results, better in some (the splitter SRAM's pin edge, the flat window, the top's clock pin slew) and worse in sign-off setup. These follow from a new global placement, not from a change of scripts, so they show how much the result moves with the placement's input alone.
