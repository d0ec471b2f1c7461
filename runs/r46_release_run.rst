Release run: make signoff from an empty build folder, the views and signoff run --release at both levels
=======================================================================================================

This record is the release procedure, run once at commit bc637a7 (the flow of records r41 and r44): a fresh clone beside the project, `build` linked to an empty folder (build v21), `make signoff` (the script `scripts/signoff.sh`: both levels to GDS, the sign-off command at both levels, the own checks and `make views`), then `signoff run signoff/NAME.toml --release -j 8` at both levels, each with an output folder of its own. It started at 21:17 on 2026-12-27 and ran beside the lane build of record r47 (eight threads each). The lane's release run was started as soon as the script's lane steps had ended, beside the top's build; it reads the same final database as the script's lane step.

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
     - 6,622
   * - lane-signoff
     - PASS (SIGNOFF OPEN)
     - 404
   * - top-layout (`make top-gds`)
     - PASS
     - 7,573
   * - top-signoff
     - PASS (SIGNOFF OPEN)
     - 1,393
   * - lane-layout-check
     - PASS
     - 3
   * - lane-final-check
     - FAIL (utilization 58.1% against 54 +- 4%, as in r41)
     - 10
   * - top-layout-check, slvt-check
     - PASS
     - 18
   * - sim-checks
     - PASS
     - 53
   * - netlist-checks
     - PASS
     - 438
   * - scan-check-final
     - PASS
     - 190
   * - flat-timing
     - PASS
     - 463
   * - clock-slew-check
     - FAIL (lane 10 pins, top 3 pins over 50 ps at SS, as in r41 and r44)
     - 130
   * - ir-own
     - PASS
     - 205
   * - views
     - PASS
     - 251
   * - views-selftest
     - PASS
     - 45
   * - lane-pins-check
     - PASS
     - 1
   * - lane-pins-selftest
     - PASS
     - 3

`make signoff` ended "signoff: 15 passed, 2 failed" and exit 1, after 17,802 s (4 h 57 min) in all, the hand-off views included (`make views`, 251 s; their manifest names commit bc637a7, clean tree).

Databases
---------

Every stage of both levels gave the databases of the landed records byte for byte, compared with `cmp`: the lane's synthesis netlist, the databases of its floorplan, swap, pdn, pins, gplace, scan, place, cts, groute, route, eco, mend, trim and final stages and its views (LEF, Liberty at SS, TT and FF, the clock means files at SS and FF) equal those of r41 (build v15); the top's synthesis netlist, the databases of all 15 of its stages and its final DEF equal those of r44 (build v18). The GDS files of both levels have the same records as r41's and r44's but for the data of their BGNLIB and BGNSTR records, the dates (read with a short script).

Sign-off
--------

`signoff run signoff/rpt_lane.toml -j 8` (the script's lane step, 404 s)::

  SIGNOFF OPEN rpt_lane (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +7.8 ps at SS and hold +4.0 ps at FF, and its `record` check (16 items) passed against runs/signoff.csv, that is r41's figures. `lock` passed, since the clone lies beside the project.

`signoff run signoff/enza_rpt.toml -j 8` (the script's top step, 1,393 s)::

  SIGNOFF OPEN enza_rpt (not signed off): 27 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

with setup +9.9 ps at SS and hold +2.0 ps at FF; its `record` check (17 items) passed against r44's figures.

Release runs
------------

`signoff run signoff/rpt_lane.toml --release -j 8 --out ...` (414 s, started beside the top build)::

  SIGNOFF FAIL rpt_lane (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

`signoff run signoff/enza_rpt.toml --release -j 8 --out ...` (1,382 s, beside the script's own checks)::

  SIGNOFF FAIL enza_rpt (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

Under the release bars a pending row does not hold an item open, so `power` and `ir`, which cannot run (the command refuses the locked negative `macro_mw`, with signoff 1.6d again on this run: "power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero"), fail, and at the top so does `levels`, which waits for a lane that passes. Every other check passes at both levels.

What this run leaves open
-------------------------

- Release 1.0 is not signed off: neither level ends SIGNOFF PASS, since `power` and `ir` cannot run.
- The own checks that failed in the run fail as they did on r41 and r44: the lane's final layout check (utilization 58.1% against 54 +- 4%) and the clock slew check at 50 ps at SS (lane: 10 pins, worst 70.1 ps at bank 6's read clock pin; top: 3 register clock pins, worst 51.0 ps). Its summary equals that of r44's run line for line. Every other own check passed: flat timing in both modes at SS and FF with every link window met (worst average -12.2 ps, lane 0, as in r44), IR 0.318% (lane) and 1.455% (top), scan shift, the reset and latency checks on both final netlists, the views and the lane pin check.
- The 9-cycle bound held on the RTL (`sim-checks`) and on both final netlists (`netlist-checks`: the top's RTL with the lane netlist in all four places, and the top's netlist with the lane netlists), largest 7 cycles over 17 judged blocks each time, and the bench's sustained workload read 7.79 keys per cycle in both sign-off runs.
- The run took 4 h 57 min beside a second eight-thread build; the release runs add 7 and 23 minutes.
