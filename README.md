# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer and keeps each range's output in block order. The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts (record r24)](runs/enza_rpt_final.png)

![Routed lane (record r32)](runs/rpt_lane_final.png)

The design is **not signed off**. The lane was rebuilt from synthesis after an RTL change to its allocator (commit `a0f309c`) and now ends `signoff run` SIGNOFF OPEN with 25 checks passed: only `power` and `ir` are open, because the sign-off command refuses the negative macro powers that the locked limits give (see Status), and the own IR check reads 0.503% against 0.5%. The top's last whole sign-off run is still record r24, on the lane of record r14. A rebuild of the top on the new lane's views, with the port skew fix in its tree stage, passed global route (setup +1.5 ps, hold +2.5 ps at FF, no overflow) and was stopped in detailed routing at this landing, so it has not reached sign-off. Every open item is listed in `signoff/pending` with its figure.

## Targets and results

Lane figures come from record r32: RTL of commit `a0f309c`, the flow of commit `778467e` run by make at eight threads (build v9, on the synthesis of record r31, whose record it matched), and `signoff run signoff/rpt_lane.toml -j 8 --record`, whole. Top figures are those of record r24 (RTL of commit `6378972`, built on the r14 lane's views), which the top rebuild will replace. Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench, in the whole runs |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench; `make latency-check` on RTL, `latency-check-netlist` on the r32 lane netlist |
| setup at 1.0 GHz, lane | no violation | +3.9 ps | r32 |
| hold, lane | no violation | +2.0 ps at FF | r32 |
| setup at 1.0 GHz, top | no violation | +4.8 ps | r24 |
| hold, top | no violation | +3.5 ps at FF | r24 |
| clock pin slew (sign-off, registers at TT) | at most 60 ps | lane 62.7 ps at `reset_n` (fails, one pin); top 43.6 ps | r32, r24 |
| port skew | at most 50 ps | lane 31.2 ps; top 67.1 ps (29 `u_merge.desc_out` registers) | r32, r24 |
| slew, capacitance | within Liberty limits | lane passes; top passes | r32, r24 |
| routing, DRC | clean | lane no router marker, kit DRC clean; top no router marker, 4 kit DRC markers inside the r14 lane's GDS | r32, r24 |
| LVS | clean | lane clean; top clean | r32, r24 |
| static IR drop (own check at the specification's macro power) | 0.5% lane, 2.0% top | lane 0.299% VDD, 0.266% VSS (28.5 mW, r32); top 1.456% VDD, 1.360% VSS on the r24 top with r14 lanes | `make ir-own`; sign-off's `ir` cannot run (Status) |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 26,774 synthesized, 30,726 placed | r32 |
| lane utilization | 54% at the start | 56% placed, 58% final | r32 |
| top size | 32,100 (1.5 x 21,400) | 27,122 synthesized, 38,745 placed | r24 |
| SLVT share | at most 35% per level | lane 11.1% (after the trim stage), top 4.7% | r31, r24 |
| top floorplan (2:1, channels, pin sides, chains, layers) | as specified | 41 of 41 checks pass on the routed top | `make top-layout-check OWN_STAGE=final`, r24 |
| scan chains | at most 350 flops | lane 20 chains, longest 260, shift passes on the r32 netlist; top 112 chains through the lanes, longest 260, 110 shift and 2 fail on the r24 netlist (reset synchronizer on a chain, fixed in the flow) | `make scan-check`, `make scan-check-top` |
| flat timing across both levels | budgets met, top link registers within 15 ps of each lane's mean on average | r24 top with r14 lanes: budgets met in all four placements, window met in all four sessions, func SS fails on the lane's setup of r14 | `make flat-timing FLAT_SOURCE=signoff` |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst). The top die is 423.792 x 211.680 um (89,708 um2, 2.002:1), the lane 206.064 x 57.78 um.

## Status

RTL freeze: the RTL was frozen at commit `6378972`. One change has been made since, for a reason from a report: the lane allocator's current command is registered a cycle ahead (commit `a0f309c`), since every worst path of the lane's sign-off (record r14, setup -89.1 ps) started at the retry flop's select. It was worked through in eight cases and 80 million cycles against the frozen RTL (design review, rows L1 to L8).

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The bench passes on the RTL and on the netlists, mutants are caught, and coverage is 100% of lines and branches in the lane (99.7% and 99.3% at the top) and runs in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement with a wire model fitted to the routed lane (record r30), scan stitching, clock trees, global and detailed routing, an ECO stage on extracted wires, a trim stage of flavour swaps, fill, GDS and views.
- Lane (record r32): every sign-off check passes except `clocks` (one register clock pin, below) and `power` and `ir`, which the command cannot run. The own IR check passes at 0.299%.
- Own checks: four-state reset and latency on RTL and netlists, scan shift through every chain of either level (the top's through the lane chains), floorplan and pin checks, SLVT share, flat timing, clock slew at every clock tree pin, static IR at the specification's macro power, and the hand-off views (`make views`), each with a self-test.

Open (each sign-off item is in `signoff/pending` with its figure):
- Power and IR at both levels, a fault of the command: the locked limits give `macro_mw` of -3.38 mW for a bank and -1.19 mW for a 256x32 SRAM (the specification's IR figure less the view's own power), and `signoff run` refuses a macro power of zero or below, so `power` and `ir` end in an error. `make ir-own` stands in: it takes sign-off's workload power table, sets each macro to its specification figure and runs OpenROAD's static analysis fed as sign-off feeds it. It reproduced sign-off's own r14 and r24 figures within 0.03%. The lane reads 0.299% on VDD and 0.266% on VSS against 0.5% (record r32), after the bank clock buffers moved under strap pairs (0.503% in r31).
- Top: the r24 figures stand until a rebuild on the r31 lane reaches sign-off; the one started here was stopped in detailed routing. Its open items there were port skew 67.1 ps (the tree stage now feeds far groups of leaves from the register tap and pads them to the mean; 31.7 ps estimated at the tree stage on the r24 placement), 4 kit DRC markers (inside the r14 lane's GDS, at its old routing column), IR (see above) and levels.
- Lane clock pin slew: `reset_n$_DFF_P_/CLK` reads 62.7 ps at TT against 60 (68.6 ps at SS). The tree builder hangs that register, by its port in the south-west corner, on a net of 13 leaf buffers 35 um away, and the tree stage's leaf cutting leaves a net whole unless all its loads are leaf buffers. The fix (cut nets that also hold registers and the builder's dummy loads) changes the lane and waits for its next rebuild.
- Own clock slew check at the flow's 50 ps at SS: the lane has 27 pins over (`reset_n` 68.6 ps, 18 tree pins up to 65.2 ps, 7 bank read clock pins up to 64.8 ps, one gate).
- Own lane layout check on the final database: utilization 58% against 54 +- 4% (56% placed), after 152 hold buffers and the tree's group buffers.
- Lane grid: the band's top rail has no via stacks under the banks, since it lies on the bank grid's halo edge. Halving the halo below the banks restored them, but the routability-driven placement then changed and routed with 333 markers (record r32, build v8), so the change was reverted.
- The trim stage moves 411 lane clock buffers to SLVT to bring register clock pins under 50 ps at SS, where the tree stage should build to that limit.
- Flat timing and the top's scan shift, clock slew and IR on the rebuilt levels: not run at this commit, since the top is not rebuilt yet.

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
