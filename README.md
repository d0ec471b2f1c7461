# Enza-RPT

Enza-RPT is the range repartitioner of an analytics accelerator's scan pipeline. It takes a 256-bit valid/ready stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and reads each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit descriptor on the bypass port. The keys of every other block are sliced across four identical hardened lanes, which classify them against the active job's splitters and pack (key, row ID) entries into 512-bit lines. A merge unit sends one line per cycle to the DMA writer and keeps each range's output in block order. The design is ASAP7 at 1.0 GHz: a top `enza_rpt` with three SRAMs and four lanes `rpt_lane` with eight register-file banks each, 35 macros in all.

![Placed top level with the four lanes as abstracts](runs/enza_rpt_place.png)

The design is **not signed off**. It is placed at both levels at full size and 1.0 GHz, and both levels have a clock tree. The lane's global route still overflows, so routing, GDS and the whole sign-off run are not done yet.

## Targets and results

Figures come from commit `98559e9` (RTL and flow as they stand there), from the runs named in the last column. Placed timing uses ideal clocks and estimated wires, at SS for setup and FF for hold, with OCV, uncertainty, scan flops and clock gates in.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained throughput (`keys_per_cycle`) | at least 7.0 | 7.79 | bench `+test=workload`, `signoff run --only bench` at both levels |
| block latency (`block_latency_cycles`) | at most 9 | 7 | bench, and `make latency-check` at the lane pins |
| clock | 1.0 GHz at SS with OCV | lane +76.1 ps, top +42.2 ps worst setup slack, placed | r02, r03 |
| hold at FF | no violation | lane +8.1 ps, top +9.9 ps, placed | r02, r03 |
| lane size (estimate 27,000 cells) | 54,000 (1.5 x 36,000) | 27,088 synthesized, 29,013 placed | r01, r02 |
| top's own size (estimate 16,000 cells) | 32,100 (1.5 x 21,400) | 27,397 synthesized (25,742 without buffers and ties), 30,489 placed | r03 |
| lane utilization | 54% | 56% placed | r02 |
| scan chains | at most 350 flops | lane 20 chains, longest 257; top 32 chains | r02, r03 |
| SLVT share | at most 35% per level | lane 9.6%, top 6.6%, placed | r02, r03 |
| static IR drop | 0.5% lane, 2.0% top | not run | |
| DRC, LVS, routing, antennas | clean | not run | |

`NUM_RANGES` is 23, chosen by trial synthesis to bring the lane nearest its estimate (runs/r01_lane_sizing.rst).

## Status

Closed:
- Interface specification, plan and review table (`doc/`), reference model and ordering models.
- Full RTL of both levels. The bench passes on the RTL at both levels, with mutants caught at both levels, and its outputs in case mode agree with the reference model.
- Constraints by mode and level; synthesis, floorplan, power grid, pins, placement with timing repair and scan stitching at both levels; the lane's abstract.
- Own checks: four-state reset simulation, latency at the lane pins, scan shift through every lane chain, floorplan and scan targets of the placed lane.

In progress (scripts and records are in; the runs have not converged):
- Lane clock tree (runs/r10_lane_cts.rst): the banks have a clock branch of their own, clocked about 100 ps early so that their inputs meet hold from the clock. Setup +19.8 ps at SS, hold +9.1 ps at FF, clock slew 52 ps, estimated wires.
- Lane global route (run r11 in the run table): 1,389 overflows, most on M2 and M4, and setup at -104 ps before repair. The cause is not diagnosed yet.
- Top clock tree (runs/r20_top_clock.rst): a trunk along the spine with one tap buffer per lane, padded so that each lane's clock meets its link registers' mean. Setup -15.6 ps at SS and hold -5.5 ps at FF on the input register, clock slew 144 ps at one leaf buffer against 60 ps. The lane taps lie within 5 ps of the link registers on the mean of SS and FF, but 13 to 19 ps off at FF alone, beyond the plan's 15 ps for two lanes, because the lane's insertion and the top's tree scale differently between corners.

Open (each also in `signoff/pending` once the whole sign-off runs):
- Routing, fill and GDS at both levels, and the lane's abstract from its routed database.
- The whole `signoff run` at each level, flat timing across both levels, static IR drop, DRC and LVS.
- Scan shift simulation of the top's own chains, and the reset and latency checks on netlists.
- RTL freeze. Coverage already runs in CI: 99.7% of lines and 99.3% of branches at the top, 100% of both in the lane (signoff run --only coverage at commit ccff584).

## Use

Tools the project needs, all on the `chip` machine: the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with `openroad` and `yosys`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`, which it installs when missing.

The test command is `make ci` (what `.ci/run` calls). It runs, in three groups side by side:
- `signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage` at both levels;
- the bench in case mode against the reference model, the model checker's self-test, and the reset and latency checks;
- the lane through global placement (`make lane-ci`: constraints, macros and supplies checked, `signoff run --early`, the layout target check and its self-test), the lane's placement and abstract, the lane's scan shift check and the own checks' self-test, and the top's synthesis with `signoff run --early` on its netlist.

Other targets: `make lane-place`, `make top-place`, `make pictures`, `make cases-check`, `make sim-checks`, `make model`. Build results go to `build/`, which may be a link to a cache folder.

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
