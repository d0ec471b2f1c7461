# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer and keeps each range's output in block order. The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts](runs/enza_rpt_final.png)

![Routed lane](runs/rpt_lane_final.png)

The design is **not signed off**. Both levels are routed, filled and streamed to GDS at full size and 1.0 GHz, and `signoff run` has run whole at both levels. The lane's whole run ends SIGNOFF OPEN: six checks fail, each listed in `signoff/pending` with its figure. The top's second whole run (with `--record`) failed only IR, which was not yet on the list, and a pending row for the record that it wrote; every other failure of the top is listed there too. The RTL is not frozen yet (see Status).

## Targets and results

Layout figures come from the lane built at commit `e8a2822` (record r13, `signoff run signoff/rpt_lane.toml`, whole) and the top built at commit `a0bc470` on that lane's views (record r23, `signoff run signoff/enza_rpt.toml`, whole). Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench, in both whole runs |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench; `make latency-check` on RTL and `latency-check-netlist` on both placed netlists |
| setup at 1.0 GHz, lane | no violation | -114.8 ps, 751 endpoints | r13 |
| hold, lane | no violation | -21.8 ps at FF, 61 endpoints | r13 |
| setup at 1.0 GHz, top | no violation | -0.7 ps (`in_data` to `u_ingress.a_data`), and -58.6 ps on the scan outputs' feed-through in func | r23 |
| hold, top | no violation | -46.1 ps at FF on `scan_in` feed-throughs into the lanes | r23 |
| clock pin slew | at most 60 ps | lane 51.6 ps, top passes | r13, r23 |
| port skew | at most 50 ps | lane 52.9 ps; top passes | r13, r23 |
| routing, DRC | clean | lane 48 router markers, kit DRC clean; top routing clean | r13, r23 |
| LVS | clean | lane 6 shorts; top clean | r13, r23 |
| static IR drop | 0.5% lane, 2.0% top | lane 0.513% (VDD); top 3.71% (VDD) and 3.50% (VSS) with each lane at its own run's 72.4 mW | r13, r23 |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 26,861 synthesized, 30,594 placed | r13 |
| lane utilization | 54% at the start | 55.4% placed, 58.0% routed | r12, r13 |
| SLVT share | at most 35% per level | lane 8.6%, top 4.9%, routed | `make top-layout-check slvt-check OWN_STAGE=final` |
| top floorplan (2:1, channels, pin sides, chains, layers) | as specified | 41 of 41 checks pass on the routed top; top chains 32, longest 258 | `make top-layout-check OWN_STAGE=final` |
| scan chains | at most 350 flops | lane 20 chains, longest 260; the lane's eight floorplan checks pass on the routed lane | r12, r13 |
| flat timing across both levels | budgets met, link registers within 15 ps of each lane's mean | budgets met in all four placements; link registers 121 to 146 ps early at SS; lane setup and hold as above | `make flat-timing FLAT_SOURCE=signoff` |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst). The top die is 423.792 x 211.680 um (89,708 um2, 2.0:1), the lane 206.064 x 57.78 um.

## Status

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The bench passes on the RTL and on the netlists at both levels, mutants are caught at both levels, and coverage is 100% of lines and branches in the lane (99.7% and 99.3% at the top) and runs in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement, scan stitching, clock trees (the lane's bank branch, the top's trunk with hand-balanced lane taps), global and detailed routing, fill and GDS, and the lane's views from its routed database.
- The lane floorplan with one channel per bank (record r12), after the facing pairs of the first plan did not route (record r11).
- Own checks: four-state reset simulation, latency at the lane pins, scan shift through every lane chain, floorplan and scan targets of the placed lane, flat timing across both levels, and the reset and latency checks on gate-level netlists.

Open (each failing sign-off item is in `signoff/pending` with its figure):
- Lane timing: setup -114.8 ps at SS on the paths from `u_alloc.hold` to the fill state and the east banks, hold -21.8 ps on scan paths, 109 pins over the slew limit. The ECO stage that would repair them on extracted wires stops in its detailed route (record r13).
- Lane routing: 48 markers in one column under channel 4, which give the 6 LVS shorts. Lane IR drop 0.513% against 0.5%.
- Top IR drop: 3.71% on VDD and 3.50% on VSS against 2.0%, worst inside the lane abstracts, once each lane counts with its own run's power (72.4 mW, of which sign-off reports 60.2 mW as macro power). A first top run that did not find the lane's report read 1.22%. Whether the lane's figure holds the banks at the specification's 2.0 mW each was not checked.
- Top timing and checks: the scan ports' feed-throughs into and out of the lanes miss setup and hold in func, 34 pins are over the slew limit at SS, and the lane LEF that the top was built with (from the lane's tree stage) differs from the final one in its obstructions. See record r23 for the full list.
- Flat timing: the top's link registers (the merge unit's receive registers and the slicer's) stand 121 to 146 ps ahead of each lane's mean clock arrival at SS and 78 to 90 ps at FF, far outside the plan's 15 ps. The taps were balanced to the lane's tree-stage views, and the top was not rebuilt on the final ones.
- The top's reset check on its gate-level netlist fails: the slicer's beat counter has no reset, and in simulation its netlist keeps an unknown value through the load. The RTL fix (a synchronous reset on nine flops) needs the top rebuilt, so the RTL is not frozen.
- Scan shift simulation of the top's own chains.

## Use

Tools the project needs, all on the `chip` machine: the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with `openroad` and `yosys`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`, which it installs when missing.

The test command is `make ci` (what `.ci/run` calls). It runs, in three groups side by side:
- `signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage` at both levels;
- the bench in case mode against the reference model, the model checker's self-test, and the reset and latency checks;
- the lane through global placement (`make lane-ci`: constraints, macros and supplies checked, `signoff run --early`, the layout target check and its self-test), the lane's placement and abstract, the lane's scan shift check and the own checks' self-test, and the top's synthesis with `signoff run --early` on its netlist.

Other targets: `make lane-place`, `make lane-gds`, `make top-place`, `make top-gds`, `make signoff` (both levels to GDS, the sign-off command and the own checks), `make pictures`, `make final-pictures`, `make flat-timing FLAT_SOURCE=signoff`, `make sim-checks-netlist`, `make cases-check`, `make sim-checks`, `make model`. Build results go to `build/`, which may be a link to a cache folder.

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
