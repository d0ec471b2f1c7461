# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer and keeps each range's output in block order. The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Routed top level with the four lanes as abstracts](runs/enza_rpt_final.png)

![Routed lane](runs/rpt_lane_final.png)

The design is **not signed off**. Both levels are routed, repaired by an ECO on extracted wires, filled and streamed to GDS at full size and 1.0 GHz, and `signoff run` has run whole at both levels. The lane's run ends SIGNOFF OPEN (22 checks passed; routing, LVS, IR, setup and slew open); the top's ends SIGNOFF OPEN (25 passed, setup and hold among them; port skew, DRC, IR and levels open). Every failing item is listed in `signoff/pending` with its figure. The RTL is frozen (see Status).

## Targets and results

Layout figures come from the lane of record r14 (flow of commit `e8a2822` to the route, then the ECO stage as commit `9221b92` sets it; `signoff run signoff/rpt_lane.toml`, whole) and the top of record r24 (RTL of commit `6378972`, flow of `c768251` to the route on the routed lane's views, ECO of `75e5fe2`; `signoff run signoff/enza_rpt.toml`, whole). Timing is sign-off's, on its own extraction, at SS for setup and at the worst corner for hold, with OCV and uncertainty.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench, in both whole runs |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench; `make latency-check` on RTL and `latency-check-netlist` on the final netlists of both levels |
| setup at 1.0 GHz, lane | no violation | -89.1 ps, 634 endpoints (paths from `u_alloc.hold`) | r14 |
| hold, lane | no violation | +0.2 ps at FF | r14 |
| setup at 1.0 GHz, top | no violation | +4.8 ps | r24 |
| hold, top | no violation | +3.5 ps at FF | r24 |
| clock pin slew | at most 60 ps | lane 41.7 ps, top 43.6 ps | r14, r24 |
| port skew | at most 50 ps | lane 48.2 ps; top 67.1 ps (29 `u_merge.desc_out` registers) | r14, r24 |
| slew, capacitance | within Liberty limits | lane 24 pins over 320 ps at SS (worst 443 ps); top passes | r14, r24 |
| routing, DRC | clean | lane 98 router markers, kit DRC clean; top no router marker, 4 kit DRC markers (M4 spacing) | r14, r24 |
| LVS | clean | lane 19 shorts; top clean | r14, r24 |
| static IR drop | 0.5% lane, 2.0% top | lane 0.549% (VDD); top 3.71% (VDD), 3.51% (VSS), with banks counted at 7.5 mW each (see Status) | r14, r24 |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 26,861 synthesized, 30,982 placed | r14 |
| lane utilization | 54% at the start | 55.4% placed, 58% after the ECO | r12, r14 |
| top size | 32,100 (1.5 x 21,400) | 27,122 synthesized, 38,745 placed; 123,057 placed at all levels | r24 |
| SLVT share | at most 35% per level | lane 8.7%, top 4.7%, routed | `make top-layout-check slvt-check OWN_STAGE=final` |
| top floorplan (2:1, channels, pin sides, chains, layers) | as specified | 41 of 41 checks pass on the routed top; top chains 32, longest 258 | `make top-layout-check OWN_STAGE=final` |
| scan chains | at most 350 flops | lane 20 chains, longest 260; the lane's eight floorplan checks pass | r12, r13 |
| flat timing across both levels | budgets met, link registers within 15 ps of each lane's mean | budgets met in all four placements; the top's link registers -6.8 to +4.3 ps from each lane's mean on average at SS (-14.0 to -6.3 at FF), 3 to 22 of 621 over 15 ps at SS; the lane's own port registers spread 48 ps | `make flat-timing FLAT_SOURCE=signoff`, r24 |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst). The top die is 423.792 x 211.680 um (89,708 um2, 2.002:1), the lane 206.064 x 57.78 um.

## Status

RTL freeze: the RTL is frozen at commit `6378972` (the slicer's beat count reset, which the four-state reset check on the top's netlist called for). From here an RTL change needs a reason from a report, a review or a failing test, written in its commit and run record. The top's outline at freeze is 423.792 x 211.680 um, 89,708 um2.

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels, frozen. The bench passes on the RTL and on the netlists at both levels, mutants are caught at both levels, and coverage is 100% of lines and branches in the lane (99.7% and 99.3% at the top) and runs in CI.
- Constraints by mode and level, and the flow of both levels from synthesis to GDS: floorplan, power grid, pins, placement, scan stitching, clock trees (the lane's bank branch, the top's trunk with lane taps balanced to the lane's mean register clock arrival from its views), global and detailed routing, an ECO stage on extracted wires, fill and GDS, and the lane's views from its routed database.
- Top timing: setup, hold, slew and capacitance pass at sign-off, routing and LVS are clean, and the top's macros match their views (record r24).
- Lane: hold, clock slew and port skew pass after the ECO (record r14).
- Own checks: four-state reset simulation and latency on RTL and on the final netlists of both levels, scan shift through every lane chain, floorplan and scan targets of the placed lane and of the routed top, SLVT share, and flat timing across both levels.

Open (each failing sign-off item is in `signoff/pending` with its figure):
- Lane setup: -89.1 ps at SS on paths from `u_alloc.hold` through four buffers and fourteen levels of logic to the fill state of all 23 ranges, with its launch clock later than the capture clocks. The ECO took it from -114.8 ps; closing it needs a change to those paths or their clocks.
- Lane routing and LVS: 98 router markers, 74 around the ECO's keep-out box under bank 4 and the line pins there, and 8 M5 spacings where line pins stand 0.06 um from supply strap ends; 19 LVS shorts at those markers. The pin spacings need the pin or grid stage, and so a lane rebuild through the top.
- Lane slew: 24 pins over 320 ps at SS.
- Top port skew: the `u_merge.desc_out` registers at the east edge arrive 67 ps after the port registers' mean at SS: their clock crosses two 85 um nets above the leaf level, which the tree stage does not bound.
- Top DRC: 4 M4 spacing markers in the deck's sampled windows.
- IR drop, lane 0.549% and top 3.71%: the limits' bank power for IR (`macro_mw` 2.0) is added by sign-off to the kit bank model's own 5.5 mW, so each bank counts 7.5 mW where the architecture sets 2.0 mW. The pending rows start with `limit:` for that reason. With 2.0 mW banks the top's drop would be about 1.7% if it scaled with the current; that is an estimate, not a run.
- Levels: the top's `levels` check stays open while the lane's run is open.
- Flat timing: the link register window of 15 ps fails on the lane's own port registers (48 ps spread, within the lane's 50 ps limit) and, at FF, on top registers left 6 to 14 ps early on average by the taps' split between the corners.
- Scan shift simulation of the top's own chains: the chain tracer does not follow the lane chains through the lane instances yet, so it refuses the top.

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
