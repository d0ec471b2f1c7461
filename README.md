# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer. Block order holds between each descriptor and the lines of its range, and among the lines of one lane and one range, while lines of different lanes leave in free order (Enza-RPT interface, Line port, order rules). The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts (record r50)](runs/enza_rpt_final.png)

![Routed lane (record r41)](runs/rpt_lane_final.png)

The design is **not signed off**: it is signed off only when both levels end `signoff run` with SIGNOFF PASS, and neither does. Every check that the sign-off command can run passes at both levels. The lane (record r41) ends SIGNOFF OPEN, open only on `power` and `ir`, which cannot run because the command refuses the negative macro powers that the locked limits give (see Status). The top (record r50), built on the r41 lane's views, ends SIGNOFF OPEN on `power`, `ir` and `levels`, the last because the lane's run is open. `make signoff` from an empty build folder at main's flow rebuilds both levels with every stage summary and printed sign-off figure of r41 and r50 (record r53): lane SIGNOFF OPEN with 26 checks passed, top with 27, `lock` and `record` passing. At a release (`signoff run --release`, record r56, on r53's databases) both levels end SIGNOFF FAIL on those same checks alone: 26 passed at the lane, 27 at the top. Flat timing across both levels passes, the 15 ps link window included, and the own IR check passes at both levels. Two own checks fail, both at the lane: its clock slew (10 pins over the flow's 50 ps at SS, worst 70.1 ps at a bank clock pin) and its final utilization (58.1% against 54 +- 4%). Every open sign-off item is listed in `signoff/pending` with its figure, and every open item under Status; the trials that did not land are in their run records (r47 to r52 for the lane's clock slew).

## Targets and results

Lane figures come from record r41: RTL of commit `a0f309c`, the flow of commit `6237d8c` (that of `be41543` with the tree stage's dummy-load fix and the new mend stage) run by make at eight threads (build v15, from the tree stage on, the earlier stages those of r37 with the same records), and `signoff run signoff/rpt_lane.toml -j 4 --record`, whole; the lane's stages and views are the same at this commit, which adds only its clock means files beside the views. Top figures come from record r50: the same RTL with the flow of commit `bc6e2f2` (branch `top-close`, merged here), run by make at eight threads (build v30, from the tree stage on, the earlier stages r44's with the same records; the ECO stage and those after it ran again after the ECO's keep-out) on the r41 lane's views, and `signoff run signoff/enza_rpt.toml -j 8 --record`, whole. Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty. Record r46, the release run, rebuilt both levels from an empty build folder at commit `bc637a7` by `make signoff` and wrote every stage's database of r41 and r44 again byte for byte, so its lane figures are those of this table; its top was r44, not r50. Record r53 rebuilt both levels from an empty build folder at the flow of r50 and read every figure of this table again. Record r43 had rebuilt both levels from an empty build folder at commit `009e644`, an older flow: it gave the r37 lane's databases byte for byte, but not r38's top, whose global placement had come from an older run, and its top failed setup at sign-off by 1.1 ps on one input path.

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

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst). The top die is 423.792 x 211.680 um (89,708 um2, 2.002:1), the lane 206.064 x 57.78 um.

## Status

RTL freeze: the RTL was frozen at commit `6378972`. One change has been made since, for a reason from a report: the lane allocator's current command is registered a cycle ahead (commit `a0f309c`), since every worst path of the lane's sign-off (record r14, setup -89.1 ps) started at the retry flop's select. It was worked through in eight cases and 80 million cycles against the frozen RTL (design review, rows L1 to L8).

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The top-level bench passes on the RTL and on the netlists, and the lane has a bench of its own at its slice and line links (`tb/rpt_lane_tb.sv`, records r54 and r55), which the sign-off command runs as an extra bench of the lane. The mutant check passes at its bars (with three survivors at the lane, listed under Open), and coverage is 100% of lines and branches in the lane (99.7% and 99.3% at the top) and runs in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement with a wire model fitted to the routed lane (record r30), scan stitching, clock trees, global and detailed routing, an ECO stage on extracted wires, a mend stage that routes again the nets of any marker the ECO's route leaves (record r41), a trim stage of flavour swaps (faster flavours for clock pin slew, setup and slew, slower ones for hold), fill, GDS and views.
- Lane (record r41): every sign-off check that can run passes (25), including routing, kit DRC and LVS. The tree stage now cuts every register leaf net, the net into `reset_n` among them (register clock pin slew at TT 34.8 ps, against r37's 59.1 ps at `reset_n`). The ECO's route left one M2 short after its 40 iterations; the new mend stage routed the two nets again and left no marker.
- Top (record r50): every sign-off check that can run passes (25, with `record` written by the run): setup +4.0 ps, hold +2.4 ps, port skew 43.7 ps, clock pin slew 37.8 ps, kit DRC, routing and LVS. The tree stage splits every register leaf wider than 40 um by copies of its buffer, each between its group and the input's driver (record r49). The own clock slew check now passes at the top (worst 46.2 ps at SS, r44: 3 pins over, 51.0 ps). The one sign-off marker of r49 lay on the edge between two of the router's cells, where the router's own check does not see it. The ECO stage now routes around a listed keep-out there (written by hand from sign-off's routing report), and sign-off finds no marker.
- Lane taps on the routed top (record r44, the same stage on r50): a new taps stage between route and ECO reads each lane's link-register offsets in both modes at SS and FF on the extracted routed top, as the flat run defines them, and sizes the lane's feed and tap buffers (LVT and RVT) to centre them. On r44 it took the worst from +24.8 ps (lane 0, shift at SS) to 12.2 ps, and flat timing of the finished top read every one of the sixteen averages within 15 ps (worst -12.2 ps), against four misses on r42.
- Own checks, each with a self-test: four-state reset and latency on RTL and netlists, reset from a random start state, scan shift through every chain of either level (the top's through the lane chains), floorplan and pin checks, SLVT share, flat timing, clock slew at every clock tree pin, static IR at the specification's macro power, and the hand-off views (`make views`).
- Own checks that pass: IR at both levels (1.773% in all), scan shift through all 112 top chains with the lane chains in place and through the lane's 20, the reset and latency checks on both final netlists, the lane pin check in all four placements, the SLVT share, the hand-off views, the top floorplan check, flat timing with every lane budget and link window, and the top's clock slew check (record r50). On r50's top all of these ran again; the hand-off views (`make -j2 views`, every read-back passed) and the lane pin check (17 checks) on 2026-12-29, with the r41 lane, in a work tree at commit `ae7f6ac` on build v30 with the lane's ECO database kept by `make -o` (see below). `make views-selftest` and `make lane-pins-selftest` passed on the same databases.
- Release runs: `signoff run --release` ended SIGNOFF FAIL at both levels on records r37 and r38, failed only on what the command cannot run (under the release bars a pending row does not hold an item open): the lane with 26 passed, failed power and ir; the top with 27 passed, failed power, ir and levels. On the r41 lane (2026-12-27, 749 s) it ended the same way: SIGNOFF FAIL, 26 passed, failed power and ir. The top's on r44 (1,502 s) also: SIGNOFF FAIL, 27 passed, failed power, ir and levels (record r44). The release procedure of record r46 (2026-12-27 and 28, at commit `bc637a7`, from an empty build folder) ended the same way at both levels: lane SIGNOFF FAIL with 26 passed, failed power and ir; top SIGNOFF FAIL with 27 passed, failed power, ir and levels. Its `make signoff` (4 h 57 min) ended "signoff: 15 passed, 2 failed", the two being the own checks open below (the lane's final utilization and the clock slew check), as on r41 and r44; an earlier such run (record r43, commit `009e644`, an older flow) had placed the top anew and failed setup at sign-off by 1.1 ps. On the databases of record r53, at the flow of r41 and r50 (record r56, 2026-12-30), the release runs ended the same way: the lane SIGNOFF FAIL with 26 passed, failed power and ir; the top SIGNOFF FAIL with 27 passed, failed power, ir and levels.

CI (`.ci/run` on a clean clone with an empty HOME) passed 15 of 15 at commit `9d99626` in 10 minutes, and at `abe4166`, `34ac198`, `35145dc`, `362dc95`, `009e644`, `c4f1488`, `ace995e`, `8bf8840`, `bb4746f` (the first with the taps stage), `a535868`, `310f64a`, `9b1e6a6`, `8ca99b4` (the release run's records) `d3dd3ac` (records r48 and r49, in 8 minutes), `a92c160` (the top of record r50 and its ECO keep-out, in 11 minutes), `ae7f6ac` (record r52), `84ed7b4` (the views and lane pin check on r50), `6b05d97`, `8cf97e5`, `a55ae13` (the documents of the interface and notes), `851def4` (record r53; both beside the rebuild of record r53, in about 17 minutes), `322f105` (documents), `6887651` (the lane bench, in about 15 minutes beside the top's ECO stage of record r53), and `056f929` (the lane bench's slot rounds, in 14 minutes beside the top's release run of record r56); between `8ca99b4` and the merge of record r50 the commits change only records and this file. Commits `8bda386` and `1792035` change only comments of the taps stage; make at `1792035` ran the taps stage again on build v18 and wrote the same database, and nothing after it changed. At `362dc95` it passed on a second run: the first failed once in the sign-off command's mutant step ("the bench did not start: ... Text file busy"), which reads as a fault inside the command (not traced) that the project does not work round.

Open (each sign-off item is in `signoff/pending` with its figure):
- Power and IR at both levels, a fault of the command: the locked limits give `macro_mw` of -3.38 mW for a bank and -1.19 mW for a 256x32 SRAM (the specification's IR figure less the view's own power), and `signoff run` refuses a macro power of zero or below, so `power` and `ir` end in an error (tried again with signoff 1.6d on 2026-12-27, on the r37 lane and in the r41 lane's whole run, and on 2026-12-28 in record r46's sign-off and release runs at both levels, and twice more that day with `--only power` on the r41 lane, and in the whole runs of records r50 and r51, and in the four whole runs of record r52, and on 2026-12-29 in both whole runs of record r53, and on 2026-12-30 with `--only power,ir` on r53's lane and top: the same refusal). `make ir-own` stands in: it takes sign-off's workload power table, sets each macro to its specification figure and runs OpenROAD's static analysis fed as sign-off feeds it. It reproduced sign-off's own r14 and r24 figures within 0.03%.
- Top `levels`: open while the lane's run is not a pass, that is until `power` and `ir` can run.
- Own clock slew check at the flow's 50 ps at SS, lane (r41): 10 pins over (r37: 18), worst 70.1 ps at bank 6's read clock pin: five bank clock pins, the drain's clock gate (59.3 ps) and four tree buffer inputs (worst 60.9 ps at `clkbuf_1_0_0_clk_regs/A`); no register clock pin is over. The view puts the bank clock pins at the top end of the pin edge, so each pin's buffer in the band below drives it over about 43 um of wire (bank 6's read clock: 1.34 kohm into 25 fF, record r47). A wide routing rule and mirrored banks were tried for the bank pins (record r39) and neither is landed. Record r47 (a trial on the branch `lane-channel-clock`, not landed) puts each bank clock pin's buffer in new rows at the top of its channel, beside the pin, builds the tree to a clock wire model fitted to r41's extraction and splits the long nets above the leaves: on its ECO's extraction no clock pin of the lane is over 50 ps at SS (worst 49.4 ps), but the ECO's route ended with 31 markers at the foot of channel 0, which the mend stage cannot take since 14 of them name a supply net. Record r48 (same branch) traces those markers to the banks' lead over the registers, which r47's tree had raised by 39 ps at FF (flow extraction), and adds a delay stage ahead of the bank branch that balances the banks' read-path hold at SS against their write-path hold at FF; on its sign-off extraction the own check passes (worst 49.3 ps at SS, no bank clock pin over 28.6 ps), but that lane fails sign-off on routing (3 markers at bank 0's pin edge), LVS wells (the channel-top rows, since mended on the branch), port skew (54.5 ps at SS) and 4 slew pins at FF. Record r51 (branch `lane-split-balance`, r48's branch with delay buffers ahead of the early clock gates, a pin bound on the mend stage's neighbourhood and a mend stage that starts again in a new session after a pin-access stop) passes every sign-off check that can run except `record` (the new lane's wire length), with port skew 30.6 ps at SS, and the own clock slew check at every corner (worst 47.8 ps at SS). It is not landed: the top's global placement reads the lane's views, so the top must be rebuilt on them and pass sign-off first. That rebuild (record r52, branch `both-close`, build v32) ran to the end twice and is not landed: with the port budgets timed by corner in the ECO and trim stages, its second top passes sign-off's slack and clocks but fails routing and drc on one M4 marker and three own checks that r50's top passes (clock slew, the splitter SRAM's facing, three link windows). A third run, with the register tap's delay stages moved in front of its buffer, was stopped in its route stage when the session ended. The branches of records r47 to r52 did not land and are not in this repository; their records describe their changes. The top's part of this item closed with record r50: on r44, 3 register clock pins were over at SS, worst 51.0 ps at `u_slicer.g_entry[3].stored_data[158]`, on a slicer entry's gated leaf of 16 registers in two clumps 50 um apart; upsizing the clock buffers in the taps stage (record r45) and splitting wide leaves at the groups' centres (record r40) each failed hold at sign-off.
- Own lane layout check on the final database: utilization 58.1% against 54 +- 4% (56% placed); 58.2% on record r48's lane. On r41, 1,743 of the lane's 1,973 hold buffers (143.8 um2, 1.2% of the core) drive scan inputs; freeing the platform's HB delay cells for hold repair took 24.6 um2 (0.21%) off the tree stage's hold buffers in a trial judged at that stage only (record r48), and is not in the flow.
- Lane grid: the band's top rail has no via stacks under the banks, since it lies on the bank grid's halo edge. Halving the halo below the banks restored them, but the routability-driven placement then changed and routed with 333 markers (record r32, build v8), so the change was reverted.
- The lane's views are written from the placed lane unless `LANE_ABSTRACT_FROM=final` is given, and a make target that depends on the top's database (a final picture, for example) checks the views' records too, so it must be given that setting or it rewrites the hand-off views from the placed lane. `make signoff` exports it.
- The top of r50 was built by make in build v30 from the tree stage to GDS at commit `5a43e05`, then from the ECO stage on at `87bef37` (a keep-out made after the global route's pin access, which the router did not see) and at `bc6e2f2`. Its stages before the tree are r44's, whose records are unchanged at this flow. The ECO stage's script is shared with the lane: at `87bef37` make ran the r41 lane's ECO and mend again and both wrote r41's databases byte for byte; the run at `bc6e2f2` kept the lane's ECO database with `make -o`, so make runs the lane's ECO once more (about an hour) before anything that depends on it. Record r53 rebuilt from an empty folder at this flow (commit `07f8453`, 2026-12-29): every stage figure of the lane and its whole sign-off run equal r41's (`record` passes), and the top's tree, global route, route and taps stages gave the figures of r49, whose stages to the ECO r50 shares; the top was stopped in its ECO stage before landing, so its sign-off and the own checks on it did not run.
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
