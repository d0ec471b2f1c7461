# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer and keeps each range's output in block order. The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts (record r38)](runs/enza_rpt_final.png)

![Routed lane (record r37)](runs/rpt_lane_final.png)

The design is **not signed off**: it is signed off only when both levels end `signoff run` with SIGNOFF PASS, and neither does. Every check that the sign-off command can run passes at both levels. The lane (record r37, build v14) ends SIGNOFF OPEN with 25 checks passed, open only on `power` and `ir`, which cannot run because the command refuses the negative macro powers that the locked limits give (see Status). The top (record r38, build v14), rebuilt by make on the r37 lane's views, ends SIGNOFF OPEN with 26 checks passed, open on `power`, `ir` and `levels`, the last because the lane's run is open. The own IR check passes at both levels. Every open item is listed in `signoff/pending` with its figure.

## Targets and results

Lane figures come from record r37: RTL of commit `a0f309c`, the flow of commit `be41543` run by make at eight threads (build v14, from the ECO stage on, the earlier stages matching their records), and `signoff run signoff/rpt_lane.toml -j 6 --record`, whole. Top figures come from record r38: the same RTL and flow, run by make at eight threads (`make top-final top-gds LANE_ABSTRACT_FROM=final`, build v14, from placement on, the earlier stages matching their records) on the r37 lane's views, and `signoff run signoff/enza_rpt.toml -j 8 --record`, whole. Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench, in the whole runs |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench; `make latency-check` on RTL, `latency-check-netlist` on the r37 lane netlist and the r38 top netlist |
| setup at 1.0 GHz, lane | no violation | +22.1 ps | r37 |
| hold, lane | no violation | +3.9 ps at FF | r37 |
| setup at 1.0 GHz, top | no violation | +12.1 ps | r38 |
| hold, top | no violation | +4.1 ps at FF | r38 |
| clock pin slew (sign-off, registers at TT) | at most 60 ps | lane 59.1 ps at `reset_n`; top 55.1 ps | r37, r38 |
| port skew | at most 50 ps | lane 38.8 ps; top 41.1 ps | r37, r38 |
| slew, capacitance | within Liberty limits | lane passes; top passes | r37, r38 |
| routing, DRC | clean | lane no router marker, kit DRC clean; top no router marker, kit DRC clean | r37, r38 |
| LVS | clean | lane clean; top clean | r37, r38 |
| static IR drop (own check at the specification's macro power) | 0.5% lane, 2.0% top | lane 0.288% VDD, 0.276% VSS (r37); top 1.451% VDD, 1.356% VSS (r38); 1.739% for both levels against 2.5% | `make ir-own`; sign-off's `ir` cannot run (Status) |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 26,774 synthesized, 30,635 final | r37 |
| lane utilization | 54% at the start | 56% placed, 58% final | r37 |
| top size | 32,100 (1.5 x 21,400) | 27,122 synthesized, 42,425 final | r38 |
| top die area (goal) | at most 89,709 um2 | 89,708 um2 | r38 |
| SLVT share | at most 35% per level | lane 10.0% (3,054 of 30,635), top 4.2% (1,781 of 42,425) | `make slvt-check`, r37, r38 |
| top floorplan (2:1, channels, pin sides, chains, layers) | as specified | every check passes on the routed top but one: the splitter SRAM's pin edge (east, MY) faces 480 of its connected cells and 806 lie beyond its west edge | `make top-layout-check OWN_STAGE=final`, r38 |
| scan chains | at most 350 flops | lane 20 chains, longest 260, shift passes on the r37 netlist; top 112 chains through the lanes, longest 260, all shift on the r38 netlist with the r37 lanes | `make scan-check`, `make scan-check-top` |
| flat timing across both levels | budgets met, top link registers within 15 ps of each lane's mean on average | budgets met in all four placements; func setup +15.6 ps at SS, hold +3.9 ps at FF; the window holds in func (-15.0 to +0.8 ps) and in shift at SS, and misses in shift at FF for lane 1 (-17.9 ps) | `make flat-timing FLAT_SOURCE=signoff`, r37 and r38 |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst). The top die is 423.792 x 211.680 um (89,708 um2, 2.002:1), the lane 206.064 x 57.78 um.

## Status

RTL freeze: the RTL was frozen at commit `6378972`. One change has been made since, for a reason from a report: the lane allocator's current command is registered a cycle ahead (commit `a0f309c`), since every worst path of the lane's sign-off (record r14, setup -89.1 ps) started at the retry flop's select. It was worked through in eight cases and 80 million cycles against the frozen RTL (design review, rows L1 to L8).

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The bench passes on the RTL and on the netlists, mutants are caught, and coverage is 100% of lines and branches in the lane (99.7% and 99.3% at the top) and runs in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement with a wire model fitted to the routed lane (record r30), scan stitching, clock trees, global and detailed routing, an ECO stage on extracted wires, a trim stage of flavour swaps (faster flavours for clock pin slew, setup and slew, slower ones for hold), fill, GDS and views.
- Lane (record r37): every sign-off check that can run passes (25), including routing, kit DRC and LVS. The ECO's route now runs to 40 iterations at most, and it ended with no marker at the 27th (r35 had stopped at 20 with one).
- Top (record r38): every sign-off check that can run passes (26): setup +12.1 ps, hold +4.1 ps, port skew 41.1 ps, clock pin slew 55.1 ps, kit DRC, routing and LVS. The r36 hold miss on a scan path with no cell between its registers is mended by the trim stage, which now tries the launching register: it moved `u_slicer.sl_data[174]` to RVT and then read +12.8 ps on that endpoint.
- Own checks, each with a self-test: four-state reset and latency on RTL and netlists, reset from a random start state, scan shift through every chain of either level (the top's through the lane chains), floorplan and pin checks, SLVT share, flat timing, clock slew at every clock tree pin, static IR at the specification's macro power, and the hand-off views (`make views`).
- Own checks that pass: IR at both levels (1.739% in all), scan shift through all 112 top chains with the lane chains in place and through the lane's 20, the reset and latency checks on both final netlists, the lane pin check in all four placements, the SLVT share, the hand-off views, and every lane budget in flat timing.
- Release runs: `signoff run --release` ends SIGNOFF FAIL at both levels, failed only on what the command cannot run (under the release bars a pending row does not hold an item open): the lane (r37) with 26 passed, failed power and ir; the top (r38) with 27 passed, failed power, ir and levels.

CI (`.ci/run` on a clean clone with an empty HOME) passed 15 of 15 at commit `9d99626` in 10 minutes, and at `abe4166`, `34ac198`, `35145dc` and `362dc95`. At `362dc95` it passed on a second run: the first failed once in the sign-off command's mutant step ("the bench did not start: ... Text file busy"), a fault inside the command that the project does not work round. The commits since `35145dc` add only the trial records r39 and r40, their rows in the run table and this file's account of them.

Open (each sign-off item is in `signoff/pending` with its figure):
- Power and IR at both levels, a fault of the command: the locked limits give `macro_mw` of -3.38 mW for a bank and -1.19 mW for a 256x32 SRAM (the specification's IR figure less the view's own power), and `signoff run` refuses a macro power of zero or below, so `power` and `ir` end in an error (tried again this session with signoff 1.6d: the same refusal). `make ir-own` stands in: it takes sign-off's workload power table, sets each macro to its specification figure and runs OpenROAD's static analysis fed as sign-off feeds it. It reproduced sign-off's own r14 and r24 figures within 0.03%.
- Top `levels`: open while the lane's run is not a pass, that is until `power` and `ir` can run.
- Flat timing (r38 top, r37 lanes): the link window misses in shift at FF for lane 1 (-17.9 ps against 15 ps; r36 -15.1 ps). Budgets, setup and hold pass.
- Own clock slew check at the flow's 50 ps at SS. Top (r38): 7 register clock pins over, all on the leaf of `u_slicer.g_entry[1]`'s gated clock (63.6 ps at SS, 55.1 ps at TT), whose 16 registers lie in two clumps 50 um apart; no tree pin is over. Lane (r37): 18 pins over, worst 67.0 ps at bank 6's write clock pin. The view puts the bank clock pins at the top end of the pin edge, so each pin's buffer in the band below drives it over about 47 um of wire (1.12 kohm into 25 fF). Eight leaf buffer inputs and `reset_n` (65.1 ps) share one uncut net, because the tree stage counts a leaf buffer that also drives the builder's dummy loads as another kind of load. Trials in build folders of their own, none landed: a wide routing rule, mirrored banks and the dummy-load fix in the lane (record r39; the fix clears the leaf and `reset_n` misses, but its ECO left one router marker), and split wide leaves at the top (record r40; no register pin over, 4 group buffer inputs still over at 54.8 ps, and sign-off's hold failed at FF by 3.7 ps).
- Own top floorplan check: the splitter SRAM's pin edge faces fewer of its connected cells than its other edge (480 against 806).
- Own lane layout check on the final database: utilization 58.1% against 54 +- 4% (56% placed).
- Lane grid: the band's top rail has no via stacks under the banks, since it lies on the bank grid's halo edge. Halving the halo below the banks restored them, but the routability-driven placement then changed and routed with 333 markers (record r32, build v8), so the change was reverted.
- The lane's views are written from the placed lane unless `LANE_ABSTRACT_FROM=final` is given, and a make target that depends on the top's database (a final picture, for example) checks the views' records too, so it must be given that setting or it rewrites the hand-off views from the placed lane. `make signoff` exports it.
- The trim stage tells a port from an instance pin by the '/' in its name, which holds for these flat netlists only.
- Not run at this commit: a `make signoff` from an empty build folder (a full rebuild of both levels, about five hours in sequence).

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
| `tb/` | the top-level bench, and own benches under `tb/checks/` |
| `model/` | reference model, case checker, Murphi ordering models |
| `flow/` | constraints, ORFS settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | CI, own checks and layout pictures |
| `doc/` | specification, plan, review table, flow, pins, verification |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | stimulus and check inputs that the project wrote |
