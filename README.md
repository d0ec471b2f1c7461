# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer and keeps each range's output in block order. The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts (record r33)](runs/enza_rpt_final.png)

![Routed lane (record r32)](runs/rpt_lane_final.png)

The design is **not signed off**: it is signed off only when both levels end `signoff run` with SIGNOFF PASS, and neither does. The lane (record r32, build v9) ends SIGNOFF OPEN with 24 checks passed: `clocks` fails on one register clock pin (62.7 ps against 60 ps at TT), and `power` and `ir` cannot run because the sign-off command refuses the negative macro powers that the locked limits give (see Status). The top was rebuilt by make from synthesis on that lane's views (record r33) and its whole run ends SIGNOFF FAIL with 23 checks passed: `slack` fails on one hold endpoint at FF (-3.3 ps), and `clocks` and `drc` fail only because their pending rows (port skew, DRC markers) found nothing left to fail, and those rows have been removed since; `levels` stays open on the lane, and `power` and `ir` on the command. The own IR check passes at both levels. Every open item is listed in `signoff/pending` with its figure.

## Targets and results

Lane figures come from record r32: RTL of commit `a0f309c`, the flow of commit `778467e` run by make at eight threads (build v9, on the synthesis of record r31, whose record it matched), and `signoff run signoff/rpt_lane.toml -j 8 --record`, whole. Top figures come from record r33: the same RTL, the flow of commit `778467e` run by make from synthesis at eight threads (`make top-gds LANE_ABSTRACT_FROM=final`, build v8) on the r32 lane's views, and `signoff run signoff/enza_rpt.toml -j 8 --record`, whole. Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench, in the whole runs |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench; `make latency-check` on RTL, `latency-check-netlist` on the r32 lane netlist |
| setup at 1.0 GHz, lane | no violation | +3.9 ps | r32 |
| hold, lane | no violation | +2.0 ps at FF | r32 |
| setup at 1.0 GHz, top | no violation | +11.7 ps | r33 |
| hold, top | no violation | -3.3 ps at FF, one endpoint (`in_cfg` to `u_ingress.hold`), fails | r33 |
| clock pin slew (sign-off, registers at TT) | at most 60 ps | lane 62.7 ps at `reset_n` (fails, one pin); top 38.6 ps | r32, r33 |
| port skew | at most 50 ps | lane 31.2 ps; top 40.1 ps (passes; 67.1 ps in r24) | r32, r33 |
| slew, capacitance | within Liberty limits | lane passes; top passes | r32, r33 |
| routing, DRC | clean | lane no router marker, kit DRC clean; top no router marker, kit DRC clean in the deck's 190 of 946 windows | r32, r33 |
| LVS | clean | lane clean; top clean | r32, r33 |
| static IR drop (own check at the specification's macro power) | 0.5% lane, 2.0% top | lane 0.299% VDD, 0.266% VSS (28.5 mW, r32); top 1.466% VDD, 1.370% VSS (144.9 mW with four lanes, r33); 1.765% for both levels against 2.5% | `make ir-own`; sign-off's `ir` cannot run (Status) |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 26,774 synthesized, 30,726 placed | r32 |
| lane utilization | 54% at the start | 56% placed, 58% final | r32 |
| top size | 32,100 (1.5 x 21,400) | 27,122 synthesized, 41,789 final | r33 |
| SLVT share | at most 35% per level | lane 11.1% (3,409 of 30,726, after the trim stage), top 5.6% (2,348 of 41,789) | r32, r33 |
| top floorplan (2:1, channels, pin sides, chains, layers) | as specified | 36 of 38 pass on the routed top; the splitter SRAM's pin edge (east, MY) faces 480 of its connected cells and 806 lie beyond its west edge, which fails | `make top-layout-check OWN_STAGE=final`, r33 |
| scan chains | at most 350 flops | lane 20 chains, longest 260, shift passes on the r32 netlist; top 112 chains through the lanes, longest 260, all shift on the r33 netlist | `make scan-check`, `make scan-check-top` |
| flat timing across both levels | budgets met, top link registers within 15 ps of each lane's mean on average | r33 top with r32 lanes: budgets met in all four placements; func setup +3.5 ps at SS, hold +2.0 ps at FF; the window fails in func for lanes 0, 1 and 3 (-15.5 to -17.7 ps on average at SS and FF) and in shift for lane 1 (-20.9 and -22.1 ps) | `make flat-timing FLAT_SOURCE=signoff`, r32 and r33 |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst). The top die is 423.792 x 211.680 um (89,708 um2, 2.002:1), the lane 206.064 x 57.78 um.

## Status

RTL freeze: the RTL was frozen at commit `6378972`. One change has been made since, for a reason from a report: the lane allocator's current command is registered a cycle ahead (commit `a0f309c`), since every worst path of the lane's sign-off (record r14, setup -89.1 ps) started at the retry flop's select. It was worked through in eight cases and 80 million cycles against the frozen RTL (design review, rows L1 to L8).

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The bench passes on the RTL and on the netlists, mutants are caught, and coverage is 100% of lines and branches in the lane (99.7% and 99.3% at the top) and runs in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement with a wire model fitted to the routed lane (record r30), scan stitching, clock trees, global and detailed routing, an ECO stage on extracted wires, a trim stage of flavour swaps, fill, GDS and views.
- Lane (record r32): every sign-off check passes except `clocks` (one register clock pin, below) and `power` and `ir`, which the command cannot run. The own IR check passes at 0.299%.
- Top (record r33): setup, port skew, clock slew, routing, LVS and kit DRC pass in sign-off, and the own checks of clock slew at 50 ps (worst 49.4 ps at SS), IR (1.466%), scan shift through all 112 chains with the lane chains in place, the reset and latency checks on the final netlist, the lane pin check in all four placements and the hand-off views pass.
- Own checks: four-state reset and latency on RTL and netlists, reset from a random start state, scan shift through every chain of either level (the top's through the lane chains), floorplan and pin checks, SLVT share, flat timing, clock slew at every clock tree pin, static IR at the specification's macro power, and the hand-off views (`make views`), each with a self-test.

CI (`.ci/run` on a clean clone with an empty HOME) passed 15 of 15 at commit `4edc7a1` in 9 minutes, and at `d26829b`; the commit after `4edc7a1` changes only this file.

Open (each sign-off item is in `signoff/pending` with its figure):
- Power and IR at both levels, a fault of the command: the locked limits give `macro_mw` of -3.38 mW for a bank and -1.19 mW for a 256x32 SRAM (the specification's IR figure less the view's own power), and `signoff run` refuses a macro power of zero or below, so `power` and `ir` end in an error. `make ir-own` stands in: it takes sign-off's workload power table, sets each macro to its specification figure and runs OpenROAD's static analysis fed as sign-off feeds it. It reproduced sign-off's own r14 and r24 figures within 0.03%. The lane reads 0.299% on VDD and 0.266% on VSS against 0.5% (record r32), after the bank clock buffers moved under strap pairs (0.503% in r31).
- Top hold (record r33): one endpoint misses by 3.3 ps at FF, `in_cfg` into `u_ingress.hold`. The input's budget counts from the registers' mean arrival and that register's clock arrives 64 ps after it. The ECO stage's hold repair met it, and its fresh route then moved it to -7.7 ps (stage estimate); the trim stage only moves cells to faster flavours. A hold round on the routed database that keeps the routing is the missing step.
- Top `levels`: open while the lane's run is not a pass.
- Own top floorplan check: the splitter SRAM's pin edge faces fewer of its connected cells than its other edge (480 against 806), after placement changed with the new lane views.
- Flat timing: the 15 ps window on the top link registers' average misses in func for lanes 0, 1 and 3 by 0.5 to 2.7 ps at SS and FF, and in shift for lane 1 by 5.9 to 7.1 ps; every lane budget is met.
- Lane clock pin slew: `reset_n$_DFF_P_/CLK` reads 62.7 ps at TT against 60 (68.6 ps at SS). The tree builder hangs that register, by its port in the south-west corner, on a net of 13 leaf buffers 35 um away, and the tree stage's leaf cutting leaves a net whole unless all its loads are leaf buffers. The fix (cut nets that also hold registers and the builder's dummy loads) changes the lane and waits for its next rebuild.
- Own clock slew check at the flow's 50 ps at SS: the lane has 27 pins over (`reset_n` 68.6 ps, 18 tree pins up to 65.2 ps, 7 bank read clock pins up to 64.8 ps, one gate).
- Own lane layout check on the final database: utilization 58% against 54 +- 4% (56% placed), after 152 hold buffers and the tree's group buffers.
- Lane grid: the band's top rail has no via stacks under the banks, since it lies on the bank grid's halo edge. Halving the halo below the banks restored them, but the routability-driven placement then changed and routed with 333 markers (record r32, build v8), so the change was reverted.
- The trim stage moves clock buffers to SLVT to bring register clock pins under 50 ps at SS (411 in the lane, 583 in the top), where the tree stage should build to that limit.
- The lane's views are written from the placed lane unless `LANE_ABSTRACT_FROM=final` is given, and a make target that depends on the top's database (a final picture, for example) checks the views' records too, so it must be given that setting or it rewrites the hand-off views from the placed lane.
- Not run at this commit: the release (`signoff run --release` at both levels) and a `make signoff` from an empty build folder; the integration notes still give the figures of records r14 and r24.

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
