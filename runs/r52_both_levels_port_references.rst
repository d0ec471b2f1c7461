Both levels: the r51 lane with a top rebuilt on its views, and port budgets timed by corner (trial, not landed)
===============================================================================================================

Record r51's lane passed every sign-off check that can run and the own clock slew check, but could land only with a top rebuilt on its views. This record runs that top twice, finds that the flow's ECO and trim stages timed the stream inputs from another reference register than sign-off at FF, changes them to time the port budgets by corner, and reads the second top's sign-off and own checks. The second top passes sign-off's slack and clock checks but fails routing and drc on one M4 marker that the router's own check does not see, and three own checks that r50's top passes. Nothing of it is landed on main; the code is on the branch `both-close`.

Branch and build
----------------

Branch `both-close`: main at fcf73cc merged with the branches `lane-split-balance` (record r51) and `top-close` (record r50), then commits d6038ab (the ECO keep-out parser uses `um_to_dbu` of `flow/common/floorplan_procs.tcl` in place of its own rounding), 960bf31 (flow document), b49313a (port budgets by corner, below) and 1f5ae0f (flow document). Build v32, by make at the pinned eight threads for the top and seven for the lane, `LANE_ABSTRACT_FROM=final`.

Lane
----

The ECO stage's script changed twice on the branch (d6038ab and b49313a), so make ran the lane's ECO again both times (3,479 s and 3,645 s at seven threads). Both wrote r51's ECO database byte for byte (sha256 0c05b0b2...), and the trim stage, run again after b49313a, wrote r51's trim database byte for byte. The mend and final stages kept r51's databases, since their inputs' records were unchanged.

`signoff run signoff/rpt_lane.toml -j 8 --record` in a work tree beside the project (so `lock` was judged), 2026-12-28:

::

  SIGNOFF OPEN rpt_lane (not signed off): 25 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

- setup +8.2 ps at SS, hold +5.9 ps at FF; port skew 30.6 ps at SS; register clock pin slew 40.7 ps at TT; lock, routing, drc and lvs pass.
- power and ir: the command refuses the locked negative macro powers, as on every earlier try (signoff 1.6d).
- Own checks on this lane, all run in this record: `make clock-slew-check CLOCK_SLEW_LEVELS=rpt_lane` passes at SS, TT and FF in both modes (worst 47.8 ps at SS, at `u_drain.ln_data[474]`); `make scan-check OWN_STAGE=final` passes (20 chains, longest 260); `make lane-final-check` passes 7 of 8, utilization 58.1% against 54 +- 4% failing as on r41.

Top, run 1: the port budgets as the SDC reads them
---------------------------------------------------

The top was built from its floorplan on the lane's final views. Its tree stage's database came out byte for byte as in the rebuild of record r51, so make kept that rebuild's groute, route and taps stages. The ECO ran in 2,448 s. The stage summaries on the flow's extraction, beside r50's:

.. list-table::
   :header-rows: 1

   * - stage
     - r50 setup at SS (ps)
     - run 1 setup at SS (ps)
     - r50 hold at FF (ps)
     - run 1 hold at FF (ps)
     - r50 worst clock pin slew at SS (ps)
     - run 1 worst clock pin slew at SS (ps)
   * - cts (estimate)
     - -33.2
     - -45.6
     - +8.1
     - +5.5
     - 71.4
     - 127.2
   * - groute
     - -5.8
     - -25.3
     - +4.1
     - +0.4
     - 70.5
     - 141.0
   * - route
     - +8.1
     - -2.2
     - -5.8
     - -11.1
     - 50.8
     - 77.9
   * - eco
     - -1.8
     - -9.0
     - -0.2
     - -14.8
     - 46.2
     - 78.0
   * - trim
     - +6.3
     - +6.3
     - +2.0
     - -10.8
     - 46.2
     - 67.9

The lane's views give 371.0 ps of insertion at SS and 222.9 ps at FF (r41's: 310.4 and 193.2 ps), so the tree stage delays the top's registers by about 60 ps more at SS (their mean 675.6 ps against 609.7 ps on r50's tree).

`signoff run signoff/enza_rpt.toml -j 8 --record`:

::

  FAIL  slack        45 of 48 items passed
        fail setup/func/SS: -0.006076 ns (at least 0), in_data[48] to u_ingress.a_data[48]$_DFF_P_/D; 21 of 17534 endpoints miss, by 0.04811 ns in all
        fail hold/func/FF: -0.003924 ns (at least 0), in_data[83] to u_ingress.a_data[83]$_DFF_P_/D; 3 of 17534 endpoints miss, by 0.007141 ns in all
        fail hold/shift/FF: -0.003924 ns (at least 0), in_data[83] to u_ingress.a_data[83]$_DFF_P_/D; 3 of 17534 endpoints miss, by 0.007141 ns in all

::

  SIGNOFF FAIL enza_rpt (not signed off): 25 passed; failed: slack; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Routing, drc, lvs and clocks passed on this top.

Cause
-----

The SDC counts every port budget from the register that `at_mean_arrival` (the sign-off command's SDC helper) picks: the register whose clock arrival lies nearest the mean. Sign-off times one corner a session, so its SS run counted the stream inputs from `u_slicer.g_entry[0].stored_data[30]` and its FF run from `u_merge.g_lane[3].data_held[241]` (its `effective.sdc` of each corner). The flow's ECO and trim sessions hold both corners and get one register for both, the one whose worse offset is least. In the trim stage's hold path of `in_data[83]` at FF that register's clock stood at 330.8 ps (early), against 337.7 ps for sign-off's FF register, and the trim stage read -10.8 ps of hold at FF and +6.3 ps of setup at SS where sign-off read -3.9 and -6.1 ps. The stream inputs carried up to five hold buffers from the tree stage's and the ECO's hold repair, and they cost the setup that sign-off then found at SS. The comment on the top's trim margins had named this possibility as not traced (records r42 and r43).

The stream inputs have a narrow window at this tree depth. On `in_data[48]` the launch reference stands at 644.0 ps (late) and `u_ingress.a_data[48]` captures at 569.6 ps (early) at SS, so the 650 ps input budget leaves about 230 ps for the path. At FF the capture stands 63.7 ps after the reference, so the path needs about 74 ps there.

Change (commit b49313a)
-----------------------

`flow/common/port_references.tcl`: with `FLOW_PORT_REFERENCES = corner`, the ECO and trim stages read the SDC again once the extraction is in, from a copy in which every `{*}$outside -max` delay counts from the register nearest the mean at SS and every `{*}$outside -min` delay from the one nearest the mean at FF. Any other use of `$outside` stops the stage. The top sets `TOP_PORT_REFERENCES = corner`. The lane does not, and its stages are unchanged (above). The top's tree, groute, route and taps stages still time the port budgets from the SDC's one register, so their hold repair can still act on a window that sign-off does not see.

Read on run 1's mend database in a scratch session, the change gave -5.5 ps of setup at SS on `in_data[48]` and -8.0 ps of hold at FF on `in_data[83]`, against sign-off's -6.1 and -3.9 ps on the trimmed database (the trim stage had moved 44 cells to a slower flavour for hold in between).

Top, run 2: port budgets by corner
----------------------------------

The same build, from the ECO stage on (2,552 s; mend passed the ECO's database on with no marker; trim 98 s; final 155 s). The ECO's last hold repair inserted 23 buffers, and its route ended with no router marker. The trim stage moved 9 cells to a slower flavour for hold and 197 to SLVT, for setup and for clock slew.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - worst clock pin slew at SS (ps)
   * - eco, before repair
     - -1.5
     - -12.0
     - 
   * - eco
     - -5.9
     - -1.4
     - 78.1
   * - trim
     - +6.2
     - +2.1
     - 68.0

`signoff run signoff/enza_rpt.toml -j 8 --record` (its last check, drc, ended at 1,433 s):

::

  SIGNOFF FAIL enza_rpt (not signed off): 24 passed; failed: routing, drc; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
  fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and net10931 at 137.944 150.369 um
  fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and net10931 at 137.944 150.369 um
  fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (137.94, 150.36) in enza_rpt, (137.94, 150.38) in enza_rpt; stock blocks have none

- slack passes: setup +6.2 ps at SS (`in_data[163]` to `u_ingress.a_data[163]`), hold +1.2 ps at FF (`in_data[74]` to `u_ingress.a_data[74]`).
- clocks pass: port skew 45.6 ps at SS (r50: 43.7 ps), register clock pin slew 55.7 ps at TT against 60 ps (r50: 37.8 ps).
- routing and drc fail on one M4 spot, VDD against `net10931`: the same rules and the same kind of spot (a VDD via stack) as r49's and r50's, which the ECO's route did not report. Run 1's route, from the same taps database, had passed both.
- lock, lvs, electrical, grid, macros, gatesim and the other checks pass. power and ir: the command's refusal, as before. levels: open while the lane's run is open.

Own checks on run 2, in the same work tree:

- `make clock-slew-check CLOCK_SLEW_LEVELS=enza_rpt` fails: 13 pins over 50 ps at SS in both modes, worst 68.0 ps, and 8 at TT (worst 55.7 ps). Five are on one net: the last of three BUFx2 delay stages that the tree stage put in front of the register tap's loads, placed at the first load, drives them over 70 um (`pad16437` to `pad16366`, `pad16365`, `pad16367` and `clkbuf_0_clknet_registers`). The other eight are register leaves of `u_slicer` and `u_zone` below that net (55.8 to 60.3 ps). r50's top passed this check (worst 46.2 ps).
- `make top-layout-check OWN_STAGE=final` fails on one item: the splitter SRAM has 479 of its connected cells beyond its pin edge and 800 beyond the other, 1.25 cells over the 25% margin (r50: 485 and 800, within it). Every other item passes.
- `make flat-timing FLAT_SOURCE=signoff`: setup and hold pass in both modes at SS and FF (func setup +1.9 ps at SS, hold +5.6 ps at FF), every lane budget is met, but three link-window averages miss 15 ps in func: lane 2 at SS (-18.5 ps), lanes 0 and 2 at FF (-16.4 and -16.2 ps). The shift mode passes.
- Pass: `make slvt-check OWN_STAGE=final` (top 4.7%, lane 9.7%), `make sim-checks-netlist` on both final netlists (reset and latency checks), `make scan-check-top OWN_STAGE=final` (112 chains, longest 260) and `make sim-checks`.
- Not run: `make ir-own`, `make views`, `make lane-pins-check`.

Decision
--------

Not landed. Against main (the r41 lane with the r50 top) this pair closes the lane's own clock slew check and lowers the lane's port skew from 41.3 to 30.6 ps, but its top fails sign-off's routing and drc and three own checks that r50's top passes (clock slew, the splitter SRAM's facing, the link windows). The port budgets by corner are kept on the branch: main's make would otherwise run r50's top ECO again with other references, and the landed figures would no longer come from what make builds.

Run 3 (stopped in its route stage when the session ended, after its tree stage, 1,738 s, and global route, 579 s): commit b12fdfa on the branch puts the register tap's delay stages in front of the tap buffer's input, so that the tap buffer keeps driving its own net, and adds run 2's M4 spot to the top's keep-out list. make runs the top from its tree stage on in build v32.

Next
----

- Run 3 again from its route stage (its tree and global route databases are in build v32 if the build is kept; route, taps, ECO and the rest take about 2.5 hours at eight threads), then its sign-off and own checks. Its tree stage (1,738 s) read setup -40.2 ps at SS on the estimate (run 2: -45.6 ps) and a worst clock pin slew of 90.4 ps (run 2: 127.2 ps at `pad16366/A`), now at `u_slicer.sl_data[86]`: the copy `clkbuf_leaf_49_clknet_registers_regs_part2` (BUFx8) that the wide-leaf split made stands at x 98.5 um, beside its input's driver, 32 to 42 um west of its 8 registers (read from the tree stage's database). Run 2's own check had that register at 60.3 ps at SS.
- The splitter SRAM's facing margin rests on placement; read it on run 3's placement, which is the same as run 2's (the change is in the tree stage).
- The taps stage's link windows (a tuning aid) on run 3.
