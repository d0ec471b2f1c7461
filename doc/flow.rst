Physical flow
=============

The lane `rpt_lane` is hardened on its own and handed to the top as an abstract. Synthesis runs through OpenROAD-flow-scripts, and every later stage is one of our Tcl scripts in `flow/common`, run as `openroad -exit -threads N`. Each stage reads the previous stage's database and writes its own under `build/rpt_lane/STAGE/`, with its log and a `runtime.txt`. Design-specific parts (outline, macros, grid, pins, settings and constraints) live in `flow/rpt_lane`, so the top reuses the common scripts with its own files.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
     - output
   * - synth
     - ORFS with `flow/rpt_lane/config.mk`
     - Yosys at the slow corner, then cell and flop counts
     - `synth/1_synth.v`, `synth/stat.txt`
   * - floorplan
     - `floorplan.tcl` with `flow/rpt_lane/floorplan.tcl`
     - outline, tracks, bank row, taps, one tie cell for each tied pin
     - `floorplan/rpt_lane.odb`
   * - swap
     - `scan_swap.tcl`
     - every DFFHQN rebuilt as the SDFH of the same drive, SE on `scan_en`
     - `swap/rpt_lane.odb`
   * - pdn
     - `pdn.tcl` with `flow/rpt_lane/grid.tcl`
     - supply nets, grid, supply pins, connectivity checks
     - `pdn/rpt_lane.odb`
   * - pins
     - `pins.tcl` with `flow/rpt_lane/pins.tcl`
     - signal pins, clear of the supply straps
     - `pins/rpt_lane.odb`
   * - gplace
     - `global_place.tcl`
     - timing- and routability-driven global placement
     - `gplace/rpt_lane.odb`
   * - scan
     - `scan_stitch.tcl`
     - chains stitched by location into `scan_in` and `scan_out`
     - `scan/rpt_lane.odb`, `scan/chains.txt`
   * - check
     - `checks.tcl`
     - constraints, macros and supplies of the stitched placement
     - `check/checks.txt`
   * - place
     - `place.tcl`
     - port buffers, design rules, setup and hold repair, legal placement
     - `place/rpt_lane.odb`, `place/summary.txt`, `place/timing.rpt`
   * - cts
     - `cts.tcl`
     - clock tree, bank clock branch, constraints read again with the tree, setup and hold repair
     - `cts/rpt_lane.odb`, `cts/summary.txt`, `cts/clock.rpt`, `cts/timing.rpt`
   * - groute
     - `global_route.tcl`
     - global route, timing on its wires, antenna repair
     - `groute/rpt_lane.odb`, `groute/summary.txt`, `groute/congestion.rpt`
   * - route
     - `detail_route.tcl`
     - detailed route up to M5, antenna check, open-net check, violation count, reports on extracted wires
     - `route/rpt_lane.odb`, `route/summary.txt`, `route/drc.rpt`
   * - eco
     - `eco.tcl`
     - repair of slew, capacitance, setup and hold on extracted wires, every wire taken out, a fresh global route and a detailed route again (`LANE_ECO_ROUTE`)
     - `eco/rpt_lane.odb`, `eco/summary.txt`, `eco/drc.rpt`
   * - mend
     - `mend.tcl`
     - the wires of every net that an ECO marker names taken out and the lane routed again, up to `LANE_MEND_ROUNDS` rounds; with no marker, the ECO's database passed on unchanged
     - `mend/rpt_lane.odb`, `mend/summary.txt`, `mend/drc.rpt`
   * - trim
     - `trim.tcl`
     - flavour swaps on the last setup, slew, clock pin slew and hold misses, placement and wires unchanged
     - `trim/rpt_lane.odb`, `trim/summary.txt`
   * - final
     - `finish.tcl`
     - fill cells, supply connections, final database and DEF
     - `final/rpt_lane.odb`, `final/rpt_lane.def`
   * - gds
     - KLayout with the flow's `def2stream.py`
     - the DEF streamed with the kit's cell layouts, banks as empty cells
     - `final/rpt_lane.gds`
   * - abstract
     - `abstract.tcl`, once for each view
     - LEF, and Liberty at SS, FF and TT, from the final database
     - `abstract/rpt_lane.lef`, `rpt_lane_ss.lib`, `rpt_lane_ff.lib`, `rpt_lane_tt.lib`

A stage runs again only when the content of its inputs changes. Beside each output, `inputs.sha256` holds the hashes of the input database, the scripts, the SDC and the settings passed to the stage, and make compares that record rather than file dates. Synthesis records only the clock period line of the SDC, since that is all it reads.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - `lane-synth`
     - netlist and counts
   * - `lane-floorplan`, `lane-pdn`, `lane-pins`, `lane-gplace`, `lane-scan`
     - the database of that stage (`lane-floorplan` includes the scan swap)
   * - `lane-place`
     - the placed and repaired lane
   * - `lane-layout-check`
     - `scripts/check_layout.py` on the placed lane
   * - `lane-cts`, `lane-groute`, `lane-route`, `lane-final`
     - the database of that stage
   * - `lane-gds`
     - `final/rpt_lane.gds`
   * - `lane-final-check`
     - `scripts/check_layout.py` on the final database, fill cells aside
   * - `lane-abstract`
     - the four views for the top, from the final database, or from the placed one with `LANE_ABSTRACT_FROM=place`
   * - `lane-check`
     - the CI checks and `check_layout.py` on the stitched global placement
   * - `lane-early`
     - `signoff run signoff/rpt_lane.toml --early` on the stitched global placement
   * - `layout-check-selftest`
     - `check_layout.py` on the cases in `tests/cases`
   * - `lane-ci`
     - `lane-check`, `lane-early` and `layout-check-selftest`
   * - `lane-env`
     - `build/rpt_lane/env.sh`, the stages' environment for a session by hand

`FLOW_THREADS` (default 8) sets the thread count of every OpenROAD session, of synthesis and of `signoff run` in `make signoff`. Results repeat exactly only at a fixed count, so every recorded stage and sign-off run uses the default.

Synthesis
---------

The lane is mapped at the slow corner (`CORNER = WC`), with `ASAP7_USE_VT = LVT RVT SLVT`, so flops and clock buffers are LVT. The stock adder map is left out (`ADDER_MAP_FILE` empty) and so is the coarse ABC pass (`SYNTH_ARGS = -noabc`), with the default ABC script (`ABC_AREA = 0`). At this size on ASAP7 these settings closed 800 ps after the clock tree for about 23% more area and 16% SLVT cells, while the other ABC script reached 36% SLVT, over the cap of 35%. The platform's don't-use list gets `DFFHQx4`, which has no scan twin. The platform overwrites that list, so it is given on make's command line. The banks (`fakeregfile_128x64`) come with their LEF and their only, typical, Liberty, and `GDS_ALLOW_EMPTY = fake.*` lets the GDS merge pass them.

With `NUM_RANGES` = 23 the netlist has:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (banks aside)
     - 26,975
   * - flops
     - 5,135
   * - clock gates (ICGx1)
     - 30
   * - cell area
     - 3,711.8 um2
   * - cell area with scan flops
     - 4,086.1 um2
   * - SLVT share
     - 16.1%

Earlier trial syntheses of the lane RTL gave 22,802 cells at `NUM_RANGES` = 16 and 36,587 at 32, about 860 cells for each range.

Floorplan
---------

The core is sized to 54% utilization by the cells with scan flops and the banks. The eight banks take 8 x 8.36 x 33.6 = 2,247.2 um2, so the core needs (4,086.1 + 2,247.2) / 0.54 = 11,728 um2. The width is set by the top: two lanes and a channel of at most 12 um fit across its 430 um, so the lane is 206.064 um wide (3,816 sites). The core height is then 11,728 / 206.064 = 56.9 um, or 211 rows. We take 212 rows (57.24 um, 53.7% at synthesis), because the bank row must stand on a multiple of 2.16 um and with 212 rows it ends 0.15 um below the core's top edge instead of 2.04 um. The die adds one row height (0.27 um) below and above the core, since a rail on the die edge loses its vias to M5. The lane is therefore 206.064 x 57.78 um. These figures follow the RTL, so they are derived again from the synthesis at RTL freeze, when the outline is fixed.

The banks stand in one row along the top edge. The row is built from the east edge westwards: bank 7 with its back to the east edge, then a channel of 6.48 um in front of its pin edge, then bank 6, and so on down to bank 0 and its channel. Every bank is R0, with its pins on the west edge. A bank and its channel take 14.84 um, so the row spans 118.8 um and its first channel starts at x = 87.26. The banks stand at y = 23.76 um, a multiple of 2.16 um, which is on the row grid and puts their M4 pins on M4 tracks. Their tops lie 0.15 um below the core's top edge, too little for a row.

The channels hold no rows. The banks block M1 to M4, so a cell in a channel whose net also reached another channel would be joined to it straight across a bank, where no layer can carry the wire. Rows therefore stop at x = 86.18 from a keep-out below the banks up to the core's top, and every bank's input registers, its write-mask ties and the drain registers for its entry stand in the band below it. Each channel then carries the 146 signals of one bank on its 315 vertical M3 and M5 tracks. The lane RTL keeps a copy of the read request registers for every bank, so that no register drives the pins of two banks. The 512 write-mask pins share one tie cell per group of eight (40 fF), since one tie per pin would put 64 more nets into each channel.

Every bank has a keep-out of 1.08 um (four rows) on all sides, where rows are cut. Tap cells, which also serve as end caps, stand at both ends of every row and 25 um apart along it, within the kit's 30 um. The logic band under the banks is 22.41 um (83 rows) tall.

Power grid
----------

The rails run on M1 and M2 under every row. M5 straps of 0.12 um, VDD and VSS 0.072 um apart, repeat every 5.4 um over the whole lane, and the rails reach them through via stacks. The banks' own M4 supply straps join the M5 straps that cross them. The M5 straps are the lane's supply pins, and the top joins them from its M6 straps. Nothing lies above M5.

M4 carries no straps of its own over the logic. In trials, M4 straps across the rows blocked the rails' via stacks to M5 around every strap (pdngen could not repair the channels it left), and M4 straps in the bank channels would short the banks' M4 signal pins.

The pdn stage runs `check_power_grid` on both nets and stops on any supply pin without a net. Before legalization it checks only the fixed cells (taps and banks). The place stage checks every cell again after `global_connect`.

Placement and timing repair
---------------------------

Global placement runs at a target density of 0.62, timing- and routability-driven, with congestion estimated on M2 to M5 only. Scan chains are stitched after it. The place stage then buffers the ports (outputs and inputs, not `clk`), repairs slew, capacitance and fanout, legalizes, repairs setup at both corners (the slow one binds), and legalizes again. Clocks are ideal until the clock tree is built. The lane repairs hold only after the tree (`FLOW_PLACE_HOLD_REPAIR=0`), because the banks are then clocked early and most of the 50 ps of hold that each bank input needs comes from the tree, not from buffers. The top keeps hold repair at placement.

The flow reads `flow/rpt_lane/func.sdc` with `FLOW_SCAN_EN_FREE` set. Sign-off holds `scan_en` low in func by case analysis, but the flow leaves it free so that shift paths get hold repair, and drops only its setup, which belongs to the 10 ns shift mode.

Results on the placed lane (ideal clocks, OCV and uncertainty in, estimated wires):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS at SS
     - +76.1 ps, 0
   * - hold WNS at FF, before any hold repair
     - -12.2 ps
   * - cells (banks and taps aside)
     - 27,422
   * - tap cells and end caps
     - 2,056
   * - utilization (cells, taps and banks over the core)
     - 55%
   * - SLVT share
     - 10.2%

The worst setup path is the slice FIFO's write from `sl_valid` (+76.1 ps). The worst hold endpoints are the banks' inputs, which the early bank clock of the tree stage covers.

Run times of the last build (seconds), with the thread count of each:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - seconds
   * - floorplan, swap, pdn, pins
     - 8
     - 13, 13, 14, 12
   * - gplace, scan, place
     - 8
     - 148, 11, 54
   * - cts
     - 8
     - 76
   * - groute
     - 4
     - 358
   * - route
     - 8
     - 5,445 (14 iterations)
   * - final, gds
     - 8
     - 55, about 10

Clock tree
----------

The tree is built by `clock_tree_synthesis` with buffers of the LVT flavour (BUFx4, BUFx8 and BUFx12, BUFx12 at the root), sink clusters of at most 16 registers within 10 um, and no wider routing rule. Clock wires are estimated with M5's resistance, and clock nets route on M4 and M5 only. The session sets a clock slew limit of 50 ps, below sign-off's 60 ps at typical, so the tree is built to it at the slow corner. A BUFx12 beside the `clk` pin drives the tree's roots, which the tree builder leaves tens of um from the pin. The builder joins its last sink clusters with one unbuffered net, so every net into the leaf buffers of registers (with any registers and dummy loads `clkload*` of the builder on it) is then cut into groups no wider than `LANE_CLOCK_LEAF_SPAN` (40 um), each with a buffer of its own. Until record r41 a leaf buffer that also drove a dummy load was taken for a load of another kind, which left its net whole: in record r37 the net into `reset_n` and 13 leaf buffers, 4.29 kohm, read 65.1 ps at `reset_n` at SS.

At the top, after the nets into leaf buffers and gates are cut into groups, every register leaf net wider than `TOP_CLOCK_REGISTER_SPAN` (40 um, half perimeter) has its loads halved along the longer side as far as needed. The leaf buffer keeps the first group, and a copy of it on the same input drives each other group, placed between its group's centre and the input net's driver where the longer of its two wires is shortest (records r49 and r50). On r44 a slicer entry's gated leaf of 16 registers in two clumps 50 um apart read 51.0 ps at SS.

The banks are taken off the clock net before the tree is built and get a branch of their own afterwards. A bank's clock pin loads 25 fF, as much as 20 register clock pins, and the tree builder would give the banks a macro tree of its own. The branch starts at the clock input buffer and is built from BUFx24 cells: a head buffer halfway to the bank row, a trunk buffer below each half of the row, one column buffer below each channel and one buffer for each clock pin. The channels hold no rows, so all of them stand in the band below the banks, and each pin buffer's net runs up its channel alone (34 um into 25 fF). The banks are clocked ahead of the registers, so their inputs, which need 50 ps of hold, meet it from the clock without hold buffers, and their read and write paths keep hundreds of ps of setup slack. Starting the branch at the clock input buffer rather than below the tree's first delay stages, and splitting its trunk, took 50 ps off the bank clock at FF on global-route wires (lane floorplan run record).

The stage then sets `::clock_tree_built`, propagates the clock, estimates the wires and reads the SDC again, so that the port budgets count from the register nearest the mean arrival (without wires that choice was 30 to 40 ps off at the top), repairs setup at SS and hold at FF to 10 ps beyond the 8 ps uncertainty, and legalizes. The margin also covers hold inside the lane reading a few ps worse in flat timing than alone.

Routing
-------

Signals route on M2 to M5 and the clock on M4 and M5. Global routing leaves 35% of the M2 tracks, 30% of M3, 15% of M4 and 10% of M5 free for detailed routing, since M2 and M3 carry the cells' pin access and M5 was 10% used with 15% on M2 and M3. The groute stage runs 30 iterations, records the overflow that remains (`routing_overflow` in `groute/summary.txt`, places in `groute/congestion.rpt`), repairs slew, capacitance, setup and hold on the routed wires, legalizes and routes the whole design again. An incremental route of only the changed nets drew some of them, clock nets among them, with long detours. The route stage runs `detailed_route` for at most `LANE_ROUTE_ITERATIONS` iterations, checks antennas (the kit's LEF has no antenna rules, so there is nothing to repair on ASAP7), stops if any net is unrouted, and counts the violations that remain (`router_violations`, places in `route/drc.rpt`). The database is written before the parasitics are extracted for the stage's reports.

Every stage that reports on extracted wires (route, eco, the abstract of a routed level, and the top's route) calls `read_extraction` from `flow/common/route_procs.tcl`: it extracts the wires with the platform's rules, writes them as SPEF and reads the file back at each corner. Annotated in the session, the extraction leaves out the coupling capacitance that its own SPEF carries, and the lane's first route read +47.1 ps of setup that way against -114.8 ps from the SPEF, which is also sign-off's figure. The same file holds the global route of every net (`global_route_all`), the detailed route with its marker count (`detailed_route_all`) and the open-net check (`check_routed_nets`), which the groute, route and eco stages share. The groute stage repairs slew and capacitance `LANE_ROUTE_SLEW_MARGIN` percent (20) below their limits, since sign-off read 109 pins over the slew limit after the first route, the write data nets that reach all eight banks among them.

The eco stage repairs the routed lane on extracted wires, since sign-off read it 76 ps worse in setup than the global route estimate, and 109 pins over the slew limit where the estimate had passed them. It removes any fill and reads the extraction back as every stage that extracts does (below). It then repairs slew and capacitance with a margin of `LANE_ECO_SLEW_MARGIN` percent, setup to `LANE_ECO_SETUP_MARGIN` ps and hold as the tree stage does, with the port nets left as they are, and legalizes. Every wire is then removed, and the lane is routed again from a fresh global route (`LANE_ECO_ROUTE = fresh`) with the groute stage's settings, for up to `LANE_ECO_ROUTE_ITERATIONS` detailed iterations. With `guides` the repair runs inside an incremental global route, which restores every net's guides, and the detailed router draws the design again from them. Where repair changed no cell (name, master and location of every instance compared before and after), the routed wires stand and nothing is routed again. The mend stage (`flow/common/mend.tcl`) takes any router marker that the ECO's route left after its last iteration: it reads the nets that each marker of `eco/drc.rpt` names, takes out their wires and runs the detailed router again over the whole lane, which draws those nets anew around the wires that stand, for up to `LANE_MEND_ROUNDS` (3) rounds, and stops on a marker that names no net. The lane with the tree stage's dummy-load fix kept one M2 short between two signal nets after the ECO's 40 iterations; one round of 405 s, with five router iterations, left none (record r41). With no marker in its input the stage copies the ECO's database, extraction and marker report unchanged, so the later stages see the same bytes. The trim stage (`flow/common/trim.tcl`) then mends the last misses on the mend stage's database without touching placement or wires, on the ECO's extraction, which reads as sign-off's. First the driver of every clock net with a pin over the tree's slew limit at SS moves to the SLVT cell of the same footprint, since that moves clock edges. Then every cell on a path short of `LANE_TRIM_SETUP_MARGIN` (3 ps) at SS and the driver of every net with a pin over its slew limit move up to SLVT. Last, an endpoint short of `LANE_TRIM_HOLD_MARGIN` (2 ps) of hold moves the cells of its data path, and then the register that launches it, to a slower flavour, and a move that breaks the setup margin is taken back. The tool times the whole design again after each move, since an incremental read after a register move gave a wrong setup slack (record r37). The final stage fills the trimmed database. The earlier versions are in the lane ECO run record: one took out only the changed nets' wires, and the router stopped on a port net (`ln_data[172]`); one cleared a keep-out column under bank 4 of cells, which moved its markers rather than removing them, so it was taken out again. The top runs the same stage with its own margins (`TOP_ECO_*`), and from a fresh global route too (`TOP_ECO_ROUTE = fresh`), since the repair inside an incremental global route stopped with GRT-0703 in the trial of record r40. For the same kind of fault the top's groute stage routes the whole top again after its repair: its incremental route stopped with GRT-0228 (an edge usage of 65535 against a limit of 3300) on the top placed anew at commit 604de21 (record r42). Between its route and ECO the top has a stage of its own, taps (`flow/enza_rpt/taps.tcl`), which sizes each lane's clock branch on the routed wires (integration notes, Clocking); the ECO's input is its database, and since it takes out the wires of the branches it changed, an ECO whose repair changed no cell would stop on its open-net check rather than keep them.

The router's own check can miss a marker that sign-off's routing check finds: on the tops of records r49 and r50 an M4 end-of-line and spacing marker between a VDD via stack and a data net lay on the edge between two of the router's cells (y 148.2 um), and the ECO's route and the mend stage reported none. The ECO stage therefore reads a list of such spots (`TOP_ROUTE_KEEPOUTS`, `flow/enza_rpt/route_keepouts.txt`, written by hand from sign-off's routing report) and runs its detailed route with an obstruction of `TOP_ROUTE_KEEPOUT` (0.1 um) about each spot on its layer, then removes the obstructions. The lane lists none. The mend stage was not used for this: a detailed route in a new session on the finished top found 153 markers across the design where sign-off found one, and ran about five minutes an iteration (record r50).

The banks block M1 to M4 over the top 33.6 um of the bank row, and only M5, a vertical layer, crosses them. Every horizontal wire of that part therefore runs in the 22.4 um band below the banks. With one channel per bank and no rows in the channels, no net has pins in two channels, so none has to cross a bank.

Finish and GDS
--------------

The finish stage fills every row with FILLER and FILLERxp5 cells of all three flavours, since the legalizer fills a gap only with its neighbours' flavour (no decap cells, which can break spacing to routed wires), runs `global_connect`, checks the supplies again, and writes `final/rpt_lane.odb` and `final/rpt_lane.def`. The GDS is streamed by KLayout with the flow's `def2stream.py` and a technology file generated beside the DEF, since KLayout finds its LEFs relative to the DEF's folder. The kit's cell GDS of all three flavours are merged in. The banks have no layout and stay empty cells, which `GDS_ALLOW_EMPTY = fake.*` lets through. The stream fails on any other cell without layout and on an orphan cell.

Scan
----

Every DFFHQN becomes an SDFH of the same drive and Vt, rebuilt in place under its own name, since the kit's scan flop has the same D, CLK and QN but an extra SE and SI that `swapMaster` refuses. A flop with an asynchronous reset (the lane has none) keeps its cell and gets an AO22 in front of D, selecting SI while `scan_en` is high. Instances that match `FLOW_SCAN_EXCLUDE` stay out of scan, which the top needs for its reset synchronizer.

After global placement the scan cells are cut into 20 strips of equal count from west to east, chain c being the c-th strip. Inside a strip the chain walks bands 2.16 um tall from the bottom edge up, alternately eastwards and westwards. 5,135 flops give chains of at most 257 (limit 350). The tie that drove each `scan_out` in the RTL is removed and the chain's last QN takes its place. SDFH has only QN, so the data inverts at every cell. `scan/chains.txt` lists each chain's cells from `scan_in[c]` to `scan_out[c]` for the shift simulation.

Abstract
--------

The LEF comes from `write_abstract_lef -bloat_occupied_layers`, so the top sees M1 to M5 blocked over the lane and routes above it. Each Liberty view is written by `write_timing_model` in a session with only its corner loaded, since with both loaded a view takes the slow corner's clock to output. The views are written from the flow's func SDC without drivers on any port (`FLOW_VIEW` is set), because `write_timing_model` counts a port's driver into every arc.

`make lane-abstract LANE_ABSTRACT_FROM=final` writes the views from the final database, with the tree built (`FLOW_CLOCK_TREE_BUILT=1`, so the clock is propagated and the port budgets count from the mean arrival) and the wires extracted with the platform's rules, written as SPEF and read back. Each view of the routed lane ends with a comment that gives the mean clock arrival of the lane's registers at its corner (`mean_register_clock_arrival_ps`), which the top's tree stage balances the lane taps to. Beside the views, `clock_means_ss.txt` and `clock_means_ff.txt` (`flow/rpt_lane/clock_means.tcl`, one session a corner, from the same database) give that mean with `scan_en` low and high and the count of registers in each, for the top's taps stage; from the placed database they say only `ideal`. Without the variable the views come from the placed database with ideal clocks and estimated wires. That is what the checks on every landing use, since they must not wait for routing, and such views are estimates. The views of either source replace each other at the same paths, and their records (`abstract/*.sha256`) hold the source database, so a change of source writes them again. The top records the lane's LEF as an input of its floorplan and the Liberty views as inputs of its placement and every later stage. A change of the lane's timing alone therefore runs the top again from placement. The LEF of the placed lane differs from the routed lane's only in the height of its layer obstructions (57.533 against 57.749 um, where routed wires pass the straps' ends), so a top placed on the placed lane's views is floorplanned again once the routed lane's are written.

Checks in CI
------------

`lane-ci` runs synthesis and the flow through global placement and scan stitching, 7.5 minutes from a clean build on 4 threads. It fails on any of these:

- a warning while a stage reads the SDC, such as a name that matches nothing (STA-0366)
- an unconstrained endpoint, an unclocked register, a loop or a clock fault (`check_setup`)
- a bank that is loose, off the row grid, outside the core or overlapping another bank
- a supply pin on no net, or a grid that `check_power_grid` finds broken
- any target of `check_layout.py`, which are the outline, utilization within 54 +- 4%, keep-outs, bank orientation and row, pin sides and zones, chain lengths and completeness, and the layers of the settings, pins and supply wires (none above M5)
- a verdict worse than SIGNOFF PARTIAL from `signoff run --early`

Each of the first four was shown to stop the check stage on a copy of the stitched database with one fault put in. `layout-check-selftest` runs `check_layout.py` on hand-made dumps in `tests/cases`: `layout_ok.json` must pass, each `layout_bad_*.json` must fail exactly the check that its `expect_fail` names, and a truncated dump must be refused.

Reuse by the top
----------------

`flow/flow.mk` provides `flow_stage` (design, stage, script, input, further inputs to hash, environment, and an output other than the stage's database), `flow_gds` (design and LEF files, streaming `final/DESIGN.def`), `flow_environment`, `asap7_libs`, `FLOW_CELL_LEFS` and `FLOW_DONT_USE`. The further inputs must include the level's SDC, since every stage reads it. The common scripts read these variables:

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - `FLOW_DESIGN`, `FLOW_INPUT`, `FLOW_OUTPUT`
     - top module, input netlist or database, output file (set by `flow_stage`)
   * - `FLOW_PLATFORM_DIR`, `FLOW_LEFS`, `FLOW_LIBS_SLOW`, `FLOW_LIBS_FAST`, `FLOW_DONT_USE`
     - kit, LEF files (technology first), Liberty per corner, don't-use list
   * - `FLOW_SDC`, `FLOW_SCAN_EN_FREE`
     - constraints, and the flag that leaves `scan_en` free
   * - `FLOW_CORNERS`
     - corners to load, `slow fast` unless a view is written
   * - `FLOW_MIN_LAYER`, `FLOW_MAX_LAYER`, `FLOW_SUPPLY_PIN_LAYERS`
     - routing layers, and the layers whose supply shapes stay pins
   * - `FLOW_FLOORPLAN_TCL`, `FLOW_GRID_TCL`, `FLOW_PINS_TCL`
     - the level's outline and macros (it sets `macro_halo`), grid and pins
   * - `FLOW_SITE`, `FLOW_TAP_CELL`, `FLOW_TIE_CELLS`
     - row site, tap and end cap, tie cells with their pins
   * - `FLOW_PLACE_DENSITY`, `FLOW_HOLD_MARGIN`
     - global placement density, hold margin in ps
   * - `FLOW_SCAN_CHAINS`, `FLOW_CHAIN_LIMIT`, `FLOW_SCAN_EXCLUDE`
     - chain count, longest chain, instances kept out of scan (a regular expression)
   * - `FLOW_VIEW`, `FLOW_CLOCK_TREE_BUILT`
     - `lef`, `ss`, `ff` or `tt` in the abstract stage, and whether its database has the tree and routing
   * - `FLOW_PLACE_HOLD_REPAIR`
     - 0 to leave hold repair from placement to the tree stage (default 1)
   * - `FLOW_CLOCK_SLEW`, `FLOW_CLOCK_BUFFERS`, `FLOW_CLOCK_CLUSTER_SIZE`, `FLOW_CLOCK_CLUSTER_DIAMETER`
     - clock slew target in ps, tree buffers (the last is the root), sink clusters
   * - `FLOW_MACRO_CLOCK_BUFFER`, `FLOW_MACRO_CLOCK_COLUMN`
     - buffer of the macro clock branch, and how far apart (um) macro clock pins may be and share a column buffer
   * - `FLOW_CLOCK_MIN_LAYER`, `FLOW_ROUTING_ADJUSTMENTS`
     - lowest clock routing layer, and pairs of layer range and global routing adjustment
   * - `FLOW_FILL_CELLS`
     - fill cells of the finish stage

Every stage from `cts` on sets `::clock_tree_built` before it reads the SDC. The stages `cts`, `groute`, `route`, `eco`, `mend`, `trim` and `final` take the settings above in `LANE_TREE_SETTINGS`, apart from the earlier stages' settings, so that adding one does not run the earlier stages again.

Open items
----------

- The global router routes some clock nets, those of the bank branch among them, on M2 and M3 although clock nets are limited to M4 and M5. A rule of twice the width and spacing on those nets kept them up but left 1,500 rectangle-only violations in the detailed route (ASAP7 does not let wide wires bend), so it is not in the flow.
- The common `cts.tcl` expects at least one macro clock pin. The top has a tree script of its own.
- The kit's FF Liberty of a few XOR, XNOR and half-adder cells describes their arcs differently from the SS one (STA-1111 while both load), so hold at FF in the flow may miss those arcs. Sign-off reads one corner at a time.
- Static IR drop inside the lane (limit 0.5%) has not been analysed in the flow.
