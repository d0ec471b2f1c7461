# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer. Block order holds between each descriptor and the lines of its range, and among the lines of one lane and one range, while lines of different lanes leave in free order (Enza-RPT interface, Line port, order rules). The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts (record r50)](runs/enza_rpt_final.png)

![Routed lane (record r41)](runs/rpt_lane_final.png)

The design is **not signed off**: it is signed off only when both levels end `signoff run` with SIGNOFF PASS, and neither does. Every check that the sign-off command can run passes at both levels. The lane (record r41) ends SIGNOFF OPEN, open only on `power` and `ir`, which cannot run because the command refuses the negative macro powers that the locked limits give (see Status). The top (record r50), built on the r41 lane's views, ends SIGNOFF OPEN on `power`, `ir` and `levels`, the last because the lane's run is open. `make signoff` from an empty build folder at main's flow rebuilds both levels with every stage summary and printed sign-off figure of r41 and r50 (record r53): lane SIGNOFF OPEN with 26 checks passed, top with 27, `lock` and `record` passing. At a release (`signoff run --release`, record r56, on r53's databases) both levels end SIGNOFF FAIL on those same checks alone: 26 passed at the lane, 27 at the top. Flat timing across both levels passes, the 15 ps link window included, and the own IR check passes at both levels. Two own checks fail, both at the lane: its clock slew (10 pins over the flow's 50 ps at SS, worst 70.1 ps at a bank clock pin) and its final utilization (58.1% against 54 +- 4%). Every open sign-off item is listed in `signoff/pending` with its figure, and every open item under Status; the trials that did not land are in their run records (r47 to r52 for the lane's clock slew).

## Targets and results

Lane figures come from record r41 and top figures from record r50, with the RTL of commit `a0f309c`, each level built by make at eight threads and signed off by `signoff run signoff/NAME.toml`, whole (the top on the r41 lane's views). Record r53 read every figure again: `make signoff` from an empty build folder at commit `07f8453`, whose flow, RTL, constraints and scripts are this commit's (since then only the benches and the lane's sign-off configuration, which runs the lane bench, have changed: records r54, r55 and r57), gave every stage summary and every printed sign-off figure of r41 and r50. Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench, in the whole runs |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench; `make latency-check` on RTL, `latency-check-netlist` on the r41 lane netlist and the r50 top netlist |
| setup at 1.0 GHz, lane | no violation | +7.8 ps | r41 |
| hold, lane | no violation | +4.0 ps at FF | r41 |
| setup at 1.0 GHz, top | no violation | +4.0 ps | r50 |
| hold, top | no violation | +2.4 ps at FF | r50 |
| clock pin slew (sign-off, registers at TT) | at most 60 ps | lane 34.8 ps; top 37.8 ps | r41, r50 |
| port skew | at most 50 ps | lane 41.3 ps; top 43.7 ps | r41, r50 |
| slew, capacitance | within Liberty limits | lane passes; top passes | r41, r50 |
| routing, DRC | clean | lane no router marker, kit DRC clean; top no router marker, kit DRC clean | r41, r50 |
| LVS | clean | lane clean; top clean | r41, r50 |
| static IR drop (own check at the specification's macro power) | 0.5% lane, 2.0% top | lane 0.318% VDD, 0.282% VSS (r41); top 1.455% VDD, 1.360% VSS (r50, as r44); 1.773% for both levels against 2.5% | `make ir-own`; sign-off's `ir` cannot run (Status) |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 26,774 synthesized, 30,734 final | r41 |
| lane utilization | 54% at the start | 56% placed, 58% final | r41 |
| top size | 32,100 (1.5 x 21,400) | 27,122 synthesized, 41,555 final (25,409 without buffers and ties, as sign-off counts) | r50 |
| top die area (goal) | at most 89,709 um2 | 89,708 um2 | r50 |
| SLVT share | at most 35% per level | lane 9.8% (3,001 of 30,734), top 4.3% (1,787 of 41,555) | `make slvt-check`, r41, r50 |
| top floorplan (2:1, channels, pin sides, chains, layers) | as specified | every check passes on the routed top, the splitter SRAM's pin edge within its 25% margin (485 of its connected cells beyond the pin edge, 800 beyond the other) | `make top-layout-check OWN_STAGE=final`, r50 |
| scan chains | at most 350 flops | lane 20 chains, longest 260, shift passes on the r41 netlist; top 112 chains through the lanes, longest 260, all shift on the r50 netlist with the r41 lanes | `make scan-check`, `make scan-check-top` |
| flat timing across both levels | budgets met, top link registers within 15 ps of each lane's mean on average | budgets met in all four placements; func setup +4.0 ps at SS, hold +4.9 ps at SS and +2.4 ps at FF; every link window met, worst -13.7 ps (lane 0, func at FF) | `make flat-timing FLAT_SOURCE=signoff`, r41 and r50 |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (record r01). The top die is 423.792 x 211.680 um (89,708 um2, 2.002:1), the lane 206.064 x 57.78 um.

## Status

RTL freeze: the RTL was frozen at commit `6378972`. One change has been made since, for a reason from a report: the lane allocator's current command is registered a cycle ahead (commit `a0f309c`), since every worst path of the lane's sign-off (record r14, setup -89.1 ps) started at the retry flop's select. It was worked through in eight cases and 80 million cycles against the frozen RTL (design review, rows L1 to L8).

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The top-level bench passes on the RTL and on the final netlists (gatesim, record r57), and the lane has a bench of its own at its slice and line links (`tb/rpt_lane_tb.sv`, records r54 and r55), which the sign-off command runs as an extra bench of the lane. The mutant check passes at its bars at both levels (three survivors at the lane, under Open), and coverage is 100% of lines and branches in the lane and 99.7% and 99.3% at the top; both run in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement with a wire model fitted to the routed lane (record r30), scan stitching, clock trees, global and detailed routing, a taps stage, an ECO stage on extracted wires, a mend stage that routes again the nets of any marker the ECO's route leaves (record r41), a trim stage of flavour swaps (faster flavours for clock pin slew, setup and slew, slower ones for hold), fill, GDS and views.
- Lane (record r41, rebuilt in r53): every sign-off check that can run passes (26), including routing, kit DRC and LVS: setup +7.8 ps at SS, hold +4.0 ps at FF, port skew 41.3 ps, register clock pin slew 34.8 ps at TT. The tree stage cuts every register leaf net into groups of at most 40 um.
- Top (record r50, rebuilt in r53): every sign-off check that can run passes (27): setup +4.0 ps, hold +2.4 ps, port skew 43.7 ps, clock pin slew 37.8 ps, kit DRC, routing and LVS. The tree stage splits every register leaf wider than 40 um by copies of its buffer (record r49), and the own clock slew check passes at the top (worst 46.2 ps at SS). The ECO stage routes around a listed keep-out where the router's own check misses a marker on the edge between two of its cells (record r50).
- Lane taps on the routed top (record r44): the taps stage between route and ECO reads each lane's link-register offsets in both modes at SS and FF on the extracted routed top, as the flat run defines them, and sizes the lane's feed and tap buffers (LVT and RVT) to centre them. On r50's top, flat timing reads every one of the sixteen link-window averages within 15 ps (worst -13.7 ps, lane 0, func at FF).
- Own checks, each with a self-test: four-state reset and latency on RTL and netlists, reset from a random start state, scan shift through every chain of either level (the top's through the lane chains), floorplan and pin checks, SLVT share, flat timing, clock slew at every clock tree pin, static IR at the specification's macro power, and the hand-off views (`make views`).
- Own checks that pass, last run by `make signoff` in record r53 on its final databases: IR at both levels (1.773% in all), scan shift through the lane's 20 chains and through all 112 top chains with the lane chains in place, the reset and latency checks on both final netlists, the lane pin check in all four placements, the SLVT share, the hand-off views, the top floorplan check, flat timing with every lane budget and link window, and the top's clock slew check. The simulation checks' self-tests ran on the same databases on 2026-12-30 (Enza-RPT simulation checks, Results), and `make views-selftest` and `make lane-pins-selftest` in r53.
- Release: `signoff run --release` on the databases of r53 (record r56) ends SIGNOFF FAIL at both levels only on what the command cannot run (under the release bars a pending row does not hold an item open): the lane with 26 passed, failed power and ir; the top with 27 passed, failed power, ir and levels. `make signoff` from an empty build folder ends "signoff: 15 passed, 2 failed", the two being the lane's own checks open below (records r46 and r53).

CI (`.ci/run` on a clean clone with an empty HOME) passed 15 of 15 at commit `056f929` in 14 minutes, at `b7cec05` and `ba51cc0` in 12 minutes each, and at `87f143c` in 12 minutes on a second run, and at every earlier commit on which it was run since `9d99626` (the commits are named in the history of this file). At `362dc95` and `87f143c` it passed only on a second run: each first run failed once in the sign-off command's mutant step ("the bench did not start: ... Text file busy"; at `87f143c` in the lane's function check, while two other sign-off runs shared the machine), which reads as a fault inside the command (not traced) that the project does not work round.

Open (each sign-off item is in `signoff/pending` with its figure):
- Power and IR at both levels, a fault of the command: the locked limits give `macro_mw` of -3.38 mW for a bank and -1.19 mW for a 256x32 SRAM (the specification's IR figure less the view's own power), and `signoff run` refuses a macro power of zero or below, so `power` and `ir` end in an error (tried again with signoff 1.6d in every sign-off run since 2026-12-27, most recently on 2026-12-30 with `--only power,ir` on r53's lane and top and in the release runs of record r56: the same refusal). `make ir-own` stands in: it takes sign-off's workload power table, sets each macro to its specification figure and runs OpenROAD's static analysis fed as sign-off feeds it. It reproduced sign-off's own r14 and r24 figures within 0.03%.
- Top `levels`: open while the lane's run is not a pass, that is until `power` and `ir` can run.
- Own clock slew check at the flow's 50 ps at SS, lane (r41, r53): 10 pins over, worst 70.1 ps at bank 6's read clock pin: five bank clock pins, the drain's clock gate (59.3 ps) and four tree buffer inputs (worst 60.9 ps at `clkbuf_1_0_0_clk_regs/A`); no register clock pin is over. The view puts the bank clock pins at the top end of the pin edge, so each pin's buffer in the band below drives it over about 43 um of wire (bank 6's read clock: 1.34 kohm into 25 fF, record r47). Trials that did not land: a wide routing rule, which the platform's extraction gives no lower resistance, and mirrored banks, which routed with 666 markers (record r39); the bank pin buffers in new rows at the channel tops (records r47 and r48), where the lane passed the own check but failed routing, LVS wells, port skew and slew at sign-off; that lane with delay buffers ahead of the early clock gates (record r51), which passed every sign-off check that can run and the own check at every corner (worst 47.8 ps at SS); and a top rebuilt on r51's views (record r52), which failed routing and drc on one marker and three own checks that r50's top passes. Their branches are not in this repository. The top's global placement reads the lane's views, so landing a lane fix means rebuilding both levels, about five hours of runs before sign-off.
- Own lane layout check on the final database: utilization 58.1% against 54 +- 4% (56% placed); 58.2% on record r48's lane. On r41, 1,743 of the lane's 1,973 hold buffers (143.8 um2, 1.2% of the core) drive scan inputs; freeing the platform's HB delay cells for hold repair took 24.6 um2 (0.21%) off the tree stage's hold buffers in a trial judged at that stage only (record r48), and is not in the flow.
- Lane grid: the band's top rail has no via stacks under the banks, since it lies on the bank grid's halo edge. Halving the halo below the banks restored them, but the routability-driven placement then changed and routed with 333 markers (record r32, build v8), so the change was reverted.
- The lane's views are written from the placed lane unless `LANE_ABSTRACT_FROM=final` is given, and a make target that depends on the top's database (a final picture, for example) checks the views' records too, so it must be given that setting or it rewrites the hand-off views from the placed lane. `make signoff` exports it.
- The ECO and trim stages on main time the port budgets from one reference register for both corners, where sign-off takes the register nearest the mean at each corner. On r50's top that still met sign-off; on record r52's first top it hid 4 to 7 ps on the stream inputs. The fix (`FLOW_PORT_REFERENCES = corner`, record r52) was written on the branch `both-close` and is not on main, since make would then run r50's top ECO again with other references.
- The router's own check misses a marker that lies on the edge between two of its cells (record r50); record r52's second top had a marker of the same rules at a VDD via stack at (137.944, 150.369) um that the ECO's route did not report either; whether it lies on a cell edge was not checked. The ECO's keep-outs (`flow/enza_rpt/route_keepouts.txt`) are written by hand from sign-off's routing report of one build, so a top built another way may need its own list; a spot left over from an earlier build only puts a 0.2 um obstruction there.
- The taps stage (record r44) takes off a fixed offset between its readings and the flat run's (1.7 ps at SS, 0.8 ps at FF) that was measured on one top (r42), and its lane means rest on the views' mean plus a shift-mode difference from the lane's clock means files, whose own func mean stood 6.0 ps (SS) and 2.7 ps (FF) above the views' (not traced). It takes out the wires of the branches it sizes, so an ECO whose repair changed no cell would stop on its open-net check. It cannot add a delay stage where a lane would need one, only size or remove.
- Mutants: with the lane's own bench (record r55, 2026-12-30), the lane's mutant check catches 28 of 30 in the draw over all modules (the bar is 26) and 19 of 20 in control logic; by the top-level bench alone, which is what binds at a release, 26 and 19. At the top (CI at commit `a55ae13`) all 30 and 20 are caught, with one more set aside by the command (the splitter SRAM's enable stuck at 1). The lane bench catches mutant 16 (the odd key's row bit stuck at 1, which the top cannot show, since it always sends an even row with the even key) and mutant 1 (a range reads the wrong slot's waiting bit when the odd key starts its next line, which costs the lane a cycle), the second by comparing the lane's pace with the range's other slots waiting and free. Three lane mutants survive both benches and have no test that catches them: they were reasoned about only, not proved, to be unable to change an output; the verification note lists them.
- The trim stage tells a port from an instance pin by the '/' in its name, which holds for these flat netlists only.
- When the mend stage passes the ECO's database on unchanged, its copy keeps the ECO database's date, which is older than the mend stage's own record, so make runs the mend stage again (about 25 s at the top, same bytes) on every later call; nothing after it reruns, since the trim stage records the mend database's content (seen on build v18, 2026-12-27).
- The mend stage repeats the ECO stage's last 13 lines (supply checks, write, extraction, reports); folding them into one procedure waits for a change that runs the stages from the tree on again (record r41).

## Use

Tools the project needs, all on the `chip` machine: the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with `openroad` and `yosys`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`, which it installs when missing.

The test command is `make ci` (what `.ci/run` calls). It runs, in three groups side by side:
- `signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage` at both levels;
- the bench in case mode against the reference model, the model checker's self-test, and the reset and latency checks;
- the lane through global placement (`make lane-ci`: constraints, macros and supplies checked, `signoff run --early`, the layout target check and its self-test), the lane's placement and abstract, the lane's scan shift check and the own checks' self-test, and the top's synthesis with `signoff run --early` on its netlist.

Other targets: `make lane-place`, `make lane-gds`, `make top-place`, `make top-gds`, `make signoff` (both levels to GDS, the sign-off command and the own checks), `make views`, `make ir-own`, `make clock-slew-check`, `make scan-check-top`, `make lane-pins-check`, `make pictures`, `make final-pictures`, `make flat-timing FLAT_SOURCE=signoff`, `make sim-checks-netlist`, `make cases-check`, `make sim-checks`, `make model`. Each own check has a self-test target. Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; sizes in `rpt_pkg.sv` |
| `sim/` | the project's models of the three macros and of the clock gate |
| `tb/` | the top-level bench, the lane's bench, and own benches under `tb/checks/` |
| `model/` | reference model, case checker, Murphi ordering models |
| `flow/` | constraints, ORFS settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | CI, own checks and layout pictures |
| `doc/` | specification, plan, review table, flow, pins, verification |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | stimulus and check inputs that the project wrote |
