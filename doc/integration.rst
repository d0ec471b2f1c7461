Enza-RPT integration notes
==========================

Enza-RPT is delivered as one hard macro, `enza_rpt`, of 423.792 x 211.680 um in ASAP7, closed for a single clock at 1.0 GHz. The accelerator carries eight of them, one for each scan pipeline. Each holds four hardened copies of the lane `rpt_lane` (`u_lane0` to `u_lane3`), three SRAMs of its own and 32 register-file banks inside the lanes. The chip sees only the top: its ports, its clock pin, its M9 supply straps and its views. These notes give what the chip needs around it. The functional rules at the ports are in the Enza-RPT interface document, the floorplan and budgets behind them in the implementation plan.

The design is not signed off (see the README). Figures below name the run record that made them. Lane figures come from the lane of record r41. The top's final database is record r50's (split wide clock leaves and an ECO keep-out), built on that lane's views; its sign-off, flat timing, views, clock arrivals and lane pin check are given here, and figures that name record r44 (the top before it) were not measured again on r50. Neither level is signed off, so these are not release figures.

Hand-off views
--------------

`make views` writes the views of both levels from their final databases (`build/LEVEL/final/LEVEL.odb`) into `build/views/LEVEL/`. It never starts the flow, and it fails when a database or the lane's abstract is missing, when the lane's LEF and Liberty were not written from the lane's final database, or when the top was placed with another lane LEF.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - `LEVEL.gds`
     - the final GDS. The top streams the lanes from the lane's GDS. The SRAMs and banks are empty cells, since the kit ships no layout for them.
     - KLayout: one top cell, its box on the outline, no empty cell but the kit's memories
   * - `LEVEL.lef`
     - abstract from `write_abstract_lef -bloat_occupied_layers`, which blocks every layer that the level uses
     - OpenROAD `read_lef`
   * - `LEVEL_ss.lib`, `_tt.lib`, `_ff.lib`
     - timing model from `write_timing_model`, one corner per session, on the level's extracted wires with its clock propagated
     - OpenROAD `read_liberty`, with the LEF's signal pins as its pins
   * - `LEVEL.v`
     - final netlist without fill and tap cells
     - Icarus with the kit's cell models and our macro models in `sim/`, and sta (`link_design`)
   * - `LEVEL_physical.v`
     - final netlist with every fill and tap cell (the flow places no decap cells), without supply connections
     - Icarus, as above
   * - `LEVEL_ss.spef`, `_tt.spef`, `_ff.spef`
     - one extraction of the final database with the kit's only rules (`rcx_patterns.rules`), written once for each corner, so the three files are the same
     - sta with the netlist at the corner: every driver that has a load must be annotated
   * - `LEVEL_func.sdc`, `LEVEL_shift.sdc`
     - the constraints of each mode as the flow and sign-off read them (`flow/LEVEL/`)
     - sta with the netlist and the SPEF: no warning while reading
   * - `manifest.tsv`
     - every file with its size and sha256, the time of the make run, the commit with any uncommitted change, the source database's hash and the read-back reports
     -

A read-back fails on any warning of the tool while it reads the view. `make views-selftest` feeds each reader a broken copy of one of the lane's views (a truncated LEF, Liberty and GDS, a SPEF of other net names, a SPEF without one net, an SDC naming a port that does not exist, and a netlist with a cell that no model defines) and requires each to be refused for that reason.

A few properties of the views matter to their users:

- The lane's LEF and Liberty are its abstract stage's (`make lane-abstract LANE_ABSTRACT_FROM=final`). The top's are written by `make views` the same way, with the lanes' Liberty read as macros.
- Both timing models are written without a driver on any input, since `write_timing_model` counts a port's driver into every arc, and with `scan_en` free, so that the scan arcs stay in the model. The chip times its own drivers.
- Each Liberty file ends with a comment `/* mean_register_clock_arrival_ps X */`, the mean clock arrival of the level's registers at that corner. It is the reference of every port budget (see Clocking).
- `write_timing_model` lists `VDD` and `VSS` as plain inputs without arcs. They must be left unconnected in a netlist.
- The SDC files source `/opt/signoff/sdc.tcl`, the sign-off command's helper, for `at_mean_arrival`, which picks the register nearest the mean clock arrival as the reference pin of every input and output delay. A chip flow without it must replace `{*}$outside` with `-clock clk` and take the mean arrival from the Liberty comment into the budgets. The lane's SDC also reads the variables `FLOW_SCAN_EN_FREE` and `FLOW_VIEW` of our flow. Read without them, as sign-off and the read-back do, they give the sign-off constraints.
- The clock tree's dummy loads (`clkload*`) drive no net, so the SPEF has nothing for them. These are the only unannotated drivers (134 in the lane, 158 in the top).

The last run of `make -j2 views` ran on the final databases of records r41 and r50 (2026-12-29, 247 s). Every read-back passed, and its report stands in the manifest. `make lane-pins-check` passed on the same databases (17 checks). `make views-selftest` and `make lane-pins-selftest` passed on the same views.

Instantiation and ports
-----------------------

The top has no parameters, and every port is synchronous to the rising edge of `clk`::

  enza_rpt u_rpt (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),       .in_ready       (in_ready),
    .in_data        (in_data),        .in_first       (in_first),
    .in_last        (in_last),        .in_cfg         (in_cfg),
    .in_block       (in_block),
    .out_line_valid (out_line_valid), .out_line_ready (out_line_ready),
    .out_line_data  (out_line_data),  .out_line_mask  (out_line_mask),
    .out_line_range (out_line_range), .out_line_job   (out_line_job),
    .out_desc_valid (out_desc_valid), .out_desc_ready (out_desc_ready),
    .out_desc_data  (out_desc_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),        .scan_out       (scan_out)
  );

Every signal pin is on M4. The input stream, `clk`, `rst_n` and the scan ports are on the west edge, the line and descriptor ports on the east edge, all within the spine (y = 60.9 to 150.8 um). The input stream stands within 35 um of `clk` (y = 105.85 um).

The budgets are the specification's. In the functional mode each port gets an outside delay, the maximum below and a minimum of 0 ps, counted from the clock edge at the top's mean register clock arrival. The inside share is the rest of the 1,000 ps period. Sign-off times the inputs driven by a BUFx2 and the outputs loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - dir
     - width
     - outside (ps)
     - inside (ps)
   * - input stream
     - `in_valid`, `in_first`, `in_last`, `in_cfg`, `in_block`, `in_data`
     - in
     - 1, 1, 1, 1, 11, 256
     - 650
     - 350
   * - input stream
     - `in_ready`, from a flop
     - out
     - 1
     - 650
     - 350
   * - line port
     - `out_line_valid`, `out_line_data`, `out_line_mask`, `out_line_range`, `out_line_job`, from the output registers
     - out
     - 1, 512, 8, 5, 3
     - 400
     - 600
   * - line port
     - `out_line_ready`, straight to the output registers' enables
     - in
     - 1
     - 400
     - 600
   * - bypass port
     - `out_desc_valid`, `out_desc_data`, from the output register
     - out
     - 1, 64
     - 500
     - 500
   * - bypass port
     - `out_desc_ready`
     - in
     - 1
     - 500
     - 500
   * - scan
     - `scan_in`, `scan_out`
     - in, out
     - 112, 112
     - 300
     - 700
   * - scan
     - `scan_en`
     - in
     - 1
     - held low by case analysis
     -
   * - reset
     - `rst_n`
     - in
     - 1
     - at most 500 ps from the pin to the synchronizer, no hold check
     -

`out_desc_data` bits 63 to 29 are zero by the interface. In the shift mode every output and every clocked input has 2,000 ps outside in the 10,000 ps period.

Sign-off of record r50 met every top port budget at SS, TT and FF (setup +4.0 ps at SS, hold +2.4 ps at FF), and its port skew is 43.7 ps at SS against the limit of 50 ps (r44: +9.9 ps, +2.0 ps and 44.8 ps).

Clocking
--------

`clk` enters on the west edge at the spine's centre line. A trunk of BUFx12f cells runs along the spine to the die's centre, where it feeds the tree of the top's own registers and clock gates and one branch on each side. Each branch ends in a tap buffer beside a lane's `clk` pin, which sits in the middle of the lane's spine edge (x = 103.068 um in the lane). The SRAM clock pins hang on the tree with a buffer each. Inside the lane, the banks get a branch of their own from the clock input buffer and are clocked ahead of the registers.

Every port budget counts from the mean clock arrival of the level's registers, so the chip should balance its own registers at the ports to that arrival. The figures below were measured by `make views` on the final databases of records r41 and r50, with their extracted wires, OCV derates and no driver on `clk`. A register's arrival is the midpoint of its early and late arrival, and macros are left out of the mean. The clock tree path is that of the level's Liberty view, from `clk` to the earliest and latest clock pin of any kind (banks, SRAMs and lane pins included).

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - clock tree path (ps)
     - registers, earliest to latest (ps)
     - mean register arrival (ps)
   * - lane
     - SS
     - 170.0 to 336.7
     -
     - 310.43
   * - lane
     - TT
     - 135.1 to 255.8
     -
     - 235.56
   * - lane
     - FF
     - 116.2 to 211.0
     -
     - 193.16
   * - top
     - SS
     - 228.2 to 584.5
     - 498.1 to 577.4
     - 549.18
   * - top
     - TT
     - 174.9 to 187.8
     - 374.4 to 432.9
     - 412.29
   * - top
     - FF
     - 144.2 to 155.1
     - 304.2 to 352.4
     - 334.51

In record r42 the top's view gave a latest clock tree path at TT and FF of only 183.1 and 153.1 ps, about the lane taps' arrival, below its registers' latest arrival; in r44 the latest path (446.1 and 362.9 ps) lay a few ps past the latest register (440.7 and 358.7 ps), as at SS, and in r50 it is again only 187.8 and 155.1 ps at TT and FF, while at SS (584.5 ps) it lies past the latest register (577.4 ps). The cause was not traced; a chip flow should take the insertion of the top's registers from the mean arrival in the view's comment.

The top's tree stage pads each lane tap until the lane's registers, at the tap's arrival plus the lane's own mean, stand 15 ps before the mean of the top registers that link to that lane on the stage's wire estimate (`TOP_LINK_TAP_LEAD`): on the routed top of record r33, balanced with no such lead, flat timing put the link registers 15.5 ps before each lane's mean on average. The taps stage then sizes each lane's branch on the routed wires (below). The result in place on the routed top of record r50, against the mean of all top registers; a lane's registers stand at the tap's arrival plus the lane view's mean:

.. list-table::
   :header-rows: 1

   * - corner
     - tap arrival at `clk` of u_lane0, u_lane1, u_lane2, u_lane3 (ps)
     - lane registers in place (ps)
     - top registers' mean (ps)
   * - SS
     - 235.6, 240.9, 237.8, 232.2
     - 542.6 to 551.3
     - 549.2
   * - TT
     - 181.1, 185.1, 182.1, 177.9
     - 413.5 to 420.7
     - 412.3
   * - FF
     - 149.6, 152.9, 150.4, 146.6
     - 339.8 to 346.1
     - 334.5

The lane's insertion and the top's tree do not scale alike from SS to FF, so the tree stage splits the offset between the two corners. On the r41 and r42 layouts, with the tree stage alone, flat timing put four of the sixteen averages (four lanes, two modes, SS and FF) outside the 15 ps window, worst lane 1 in shift at FF (-23.6 ps): lanes 0 and 3 lay within the tree stage's 5 ps tolerance on its estimate (`TOP_TAP_TOLERANCE`) and got no delay stage, while lanes 1 and 2 got one each (record r42). On the r44 layout, with the taps stage, all sixteen lie within the window: -12.2 to +2.1 ps in func and -10.2 to +11.1 ps in shift (record r44).

Since that stage works on the wire estimate and in whole delay stages, the top's taps stage (`flow/enza_rpt/taps.tcl`, between route and eco) sets the taps again on the routed wires. It extracts the routed top and reads, for each lane, the mean clock arrival of the top's link registers less the lane's mean, in func and in shift, at SS and FF: the link registers are traced as the flat run traces them (through enabled arcs, with `scan_en` held low or high), and the lane's mean is the tap's arrival at its `clk` pin plus the view's mean, plus, in shift, the difference between the modes that the lane's clock means files give (`clock_means_ss.txt`, `clock_means_ff.txt`, written from the same database as the views, a session a corner). In shift mode the timer passes no rising edge through a clock gate whose test enable is held high, so only the lane's ungated registers count there: 3,339 of 5,192 on the r41 lane, whose shift mean is 5.0 ps later at SS and 5.3 ps at FF. Each buffer of a lane's branch (feed, tap and delay stage) in turn then takes the size of `TOP_TAP_SIZES` (the delay stage of `TOP_PAD_BUFFERS`) that leaves the smallest of the four offsets' worst, with the branch's nets within `TOP_TAP_SLEW` (40 ps); a delay stage whose removal would do better goes. The ECO that follows routes the whole top again. On the final database of record r42 the stage's readings stood within 1.7 ps (SS) and 0.8 ps (FF) of the r42 flat run in both modes, and its sizing took the worst offset from 22.8 ps (lane 1, shift at FF) to 12.0 ps, with lane 1's delay stage removed; that database was not routed again. The stage's readings there stood a constant 1.7 ps (SS) and 0.8 ps (FF) above the flat run's on all sixteen offsets, within 0.1 ps (likely because the lane's own session counts its mean from a clock edge without the tap's slew; not traced), so the stage takes those figures off (`TOP_TAP_FLAT_BIAS_SS`, `_FF`); the RVT sizes give steps between the LVT ones. On the r44 top (record r44) it brought the worst of lane 0's offsets from 24.8 to 12.2 ps and every lane within 12.2 ps, and the flat run of the routed and ECO'd top read them within 1.2 ps of that. A trial that let the same stage upsize every clock buffer whose net had a pin over 45 ps at SS (record r45) took the worst clock slew after the ECO from 56.1 to 46.9 ps but left an input path 2.4 ps short of hold at FF, so it is not in the flow; on r44 three register pins of `u_slicer.g_entry[3]`'s gated leaf stay at 50.5 to 51.0 ps against the flow's 50 ps.

In the shift mode the same tree runs at 10 ns (100 MHz). `scan_en` high opens every clock gate through its test enable, so every register is clocked in every shift cycle.

Reset
-----

`rst_n` is active low and asynchronous. It must stay low for at least four rising edges of `clk`, and `clk` must run during that time, because the lanes are reset synchronously. `scan_en` must be low during a functional reset, since a scan flop in shift does not take its reset.

Inside, `rst_n` clears a two-flop synchronizer at once, whose output clears the three handshake flops of the ports asynchronously and resets the rest of the top synchronously. Each lane gets its reset from a flop of its own in the top and registers it again at its pin, so its registers are reset at the third rising edge with `rst_n` low. The four-edge minimum covers that with one edge to spare. After `rst_n` rises, the synchronizer releases the top at the second rising edge. The lanes follow two edges later, which is before any command can reach them.

.. list-table::
   :header-rows: 1

   * - port
     - while `rst_n` is low
     - after `rst_n` rises
   * - `in_ready`
     - low from the fall of `rst_n`, asynchronously
     - rises at the third rising edge after the rise
   * - `out_line_valid`, `out_desc_valid`
     - low from the fall of `rst_n`, asynchronously
     - low until new traffic has a line or a descriptor to send
   * - `out_line_data`, `out_line_mask`, `out_line_range`, `out_desc_data`
     - not reset, meaningful only with their valid
     - as before
   * - `out_line_job`
     - the active job, 0 from the first rising edge in reset
     - 0 until the first job select
   * - `in_valid` and the stream inputs
     - ignored, since `in_ready` is low
     - taken at the first edge with `in_ready` high
   * - `out_line_ready`, `out_desc_ready`
     - ignored
     - used as soon as a valid is high
   * - `scan_out`
     - the last flop of each chain
     - as before

Reset clears every zone-map written bit, every line, descriptor and beat in flight, and sets the active job to 0. Nothing in flight at the reset leaves afterwards. The splitter and zone-map words themselves are kept. The active job's splitters are undefined until the first job select, so a job select must come before the first data block after every reset.

Scan
----

Every register of both levels but the two flops of the reset synchronizer is on a scan chain, stitched by location after placement, with at most 350 flops in a chain. The synchronizer's flops are kept off the chains (`TOP_SCAN_EXCLUDE`), because their output clears the three port handshake flops asynchronously and a shift through them would clear those flops. The top passes each lane's chains straight to its own ports.

.. list-table::
   :header-rows: 1

   * - chains
     - top ports
     - lane ports
     - flops
     - lengths
   * - top's own, 32
     - `scan_in[31:0]`, `scan_out[31:0]`
     -
     - 8,249
     - 31 of 258, one of 251
   * - `u_laneL`, 20 each
     - `scan_in` and `scan_out` bits 32+20L to 32+20L+19
     - `scan_in[19:0]`, `scan_out[19:0]`
     - 5,192 each
     - 19 of 260, one of 252

The 112 chains hold 29,017 flops in the build of records r44 and r50 (chain lists `build/enza_rpt/scan/chains.txt` and `build/rpt_lane/scan/chains.txt`, in scan order from `scan_in` to `scan_out`). The scan flop SDFH has only QN, so the data inverts at each cell. Traced through the lane's final netlist by `scripts/scan_chains.py`, every lane chain arrives at `scan_out` without inversion. `make scan-check-top` traces each of the 112 top chains through the top's flops and the lane chains and shifts all of them with the lanes in place; it passed on the final netlists of records r44 and r50.

The shift mode (`shift.sdc`) runs `clk` at 10 ns with `scan_en` held high by case analysis in the top. Every input and output of the lane, and every input and output of the top but `scan_en` and `rst_n`, has 2,000 ps outside with a minimum of 0. `rst_n` must stay high during shift. In the functional mode `scan_en` is held low, and the scan ports keep a budget of 300 ps at the top and 550 ps at the lane pins, so that a path from a scan port through the top into a lane fits in a cycle.

Power
-----

The supplies are `VDD` and `VSS`, with one voltage domain. The top's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width, pair spacing (um)
     - pitch (um)
   * - lane
     - M1, M2
     - rails under every row
     - 0.018
     - 0.54
   * - lane
     - M5
     - straps over the whole lane, the lane's supply pins
     - 0.12, 0.072
     - 5.4
   * - top
     - M1, M2
     - rails under every row of the spine
     - 0.018
     - 0.54
   * - top
     - M5
     - straps in the spine, cut over the lanes, joining the SRAMs' M4 straps
     - 0.12, 0.072
     - 5.4
   * - top
     - M6
     - straps across the whole die, landing on the lanes' M5 straps
     - 0.288, 0.096
     - 5.4
   * - top
     - M7
     - straps
     - 0.544, 1.6
     - 10.8
   * - top
     - M8
     - straps
     - 1.6, 2.4
     - 8.0
   * - top
     - M9
     - straps, the top's supply pins, where the bumps land
     - 1.6, 2.4
     - 8.0

Each lane has 38 VDD and 38 VSS straps on M5, 0.12 um wide and 5.4 um apart over its full height, and the top's M6 straps cross all of them. The banks' own M4 straps join the lane's M5 straps.

For the static drop check the supply is modelled as flip-chip bumps, 16 um pads on a 50 um grid for each rail, with the VDD and VSS bumps of a row 25 um apart. The array is centred on the die, eight columns by four rows for each rail, the first VDD bump at (24.4, 30.8) um and the first VSS bump 25 um east of it. Each pad gives eight source points on the two M9 straps under it, 256 for each rail (`signoff/enza_rpt_bumps.toml`, written by `flow/enza_rpt/bumps.tcl`). A chip bump map that differs changes the top's drop.

The drops of the two levels add, so the budget of 2.5% is shared as 0.5% for the lane, from its M5 pins to its cells, and 2.0% for the top, from the bumps to the lanes' pins and the top's own cells.

.. list-table::
   :header-rows: 1

   * - level
     - share (%)
     - current drop, worst rail (%)
     - record
     - final run (%)
   * - lane
     - 0.5
     - 0.318 (VDD), 0.282 (VSS)
     - r41
     - not run
   * - top
     - 2.0
     - 1.455 (VDD), 1.360 (VSS)
     - r44; r50 the same
     - not run
   * - sum
     - 2.5
     - 1.773
     - r41 and r44; r50 the same
     - not run

These figures come from `make ir-own`, not from sign-off's `ir`, which cannot run (the README's Status). It takes sign-off's workload power table, sets each macro to the specification's figure and feeds the grid at the bump sites as sign-off does. The sign-off limits set each macro to the specification's figure for IR:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - specification (mW)
     - kit Liberty at 1.0 GHz (mW)
     - `macro_mw` in the limits
   * - `fakeregfile_128x64`
     - 32, 8 per lane
     - 2.0
     - 5.38
     - -3.38 (`signoff/rpt_lane.limits.toml`)
   * - `fakeram7_256x256`
     - 2
     - 6.0
     - 2.69
     - 3.31 (`signoff/enza_rpt.limits.toml`)
   * - `fakeram7_256x32`
     - 1
     - 1.5
     - 2.69
     - -1.19 (`signoff/enza_rpt.limits.toml`)

The sign-off command adds `macro_mw` to the power that a macro's Liberty gives on the workload. The top's IR check takes each lane's power from the lane's own run, so a final top run must follow the final lane run.

Lanes inside the top
--------------------

The lanes are placed in two rows about the spine, `u_lane0` and `u_lane1` in the north row R0 and `u_lane2` and `u_lane3` in the south row MX, with their origins at (0, 153.9), (217.728, 153.9), (0, 0) and (217.728, 0) um. The mirror turns each south lane's pin edge up towards the spine and keeps every pin's x, so one pin plan serves all four placements. Lane origins lie on 0.432 um in x, so every lane pin is on a top-level M5 track in both orientations.

The lane pin assignment is in the lane pin note. `make lane-pins-check` holds the note against the lane's final LEF and the top's final DEF: the outline, every pin's layer, shape and edge, the pins of each group with their order, first and last x and zone, the spacings, the supply straps, and, in each of the four placements, the orientation, the pins' x from the lane's west edge, the edge that faces the spine and the top's M5 tracks. `make lane-pins-selftest` feeds it a note with one pin figure moved, a LEF with one pin off its track, a top with a south lane placed R0 and a truncated LEF, and requires each to fail. On the LEF of record r41 (byte for byte that of r37) and the DEF of record r44, all 17 checks pass. The note's strap extent (y = 0.25 to 57.52 um) is rounded, where the LEF gives VDD straps from 0.261 to 57.519 um and VSS straps from 0.247 to 57.533 um.

Every lane pin is registered on both sides, and one set of budgets serves all four placements: 550 ps outside the lane on every link pin in both directions (the slice link, the line link, `rst_n` and, in the functional mode, the scan ports), with a minimum of 0, counted from the lane's mean register arrival, which leaves the lane 450 ps inside. In the shift mode the lane has 2,000 ps outside on every pin. Flat timing on the sign-off layouts of records r41 and r44 (`make flat-timing FLAT_SOURCE=signoff`) met every lane budget in all four placements. Its tightest parts at SS in the functional mode:

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
     - worst of the four lanes (ps)
     - where
   * - top, into a lane
     - 550
     - 454.2
     - `rst_n` of `u_lane2`
   * - lane, into a lane
     - 450
     - 408.9
     - `sl_valid` of `u_lane2`
   * - lane, out of a lane
     - 450
     - 374.4
     - `ln_mask[7]` of `u_lane2`
   * - top, out of a lane
     - 550
     - 365.3
     - `ln_valid` of `u_lane2`

No lane budget has changed since the flat result.

Timing exceptions
-----------------

The constraints hold no multicycle path and no disabled arc. These are all the exceptions:

.. list-table::
   :header-rows: 1

   * - file
     - exception
     - reason
     - covered by
   * - `flow/enza_rpt/func.sdc`, `flow/rpt_lane/func.sdc`
     - `set_case_analysis 0` on `scan_en`
     - shift is timed in its own mode, and functional operation holds `scan_en` low
     - the shift mode's timing at both levels. Every bench holds `scan_en` at 0.
   * - `flow/enza_rpt/shift.sdc`
     - `set_case_analysis 1` on `scan_en`
     - in shift every scan flop takes its scan input and every clock gate is open
     - the scan shift simulations of the lane (`make scan-check`) and of the top with the lanes in place (`make scan-check-top`)
   * - `flow/enza_rpt/func.sdc`, `flow/enza_rpt/shift.sdc`
     - `set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]`
     - `rst_n` has no clock relation. Its wire to the synchronizer is bounded to half a functional cycle.
     - sign-off's reset crossing check on `rst_n`
   * - `flow/enza_rpt/func.sdc`, `flow/enza_rpt/shift.sdc`
     - `set_false_path -hold -from [get_ports rst_n]`
     - the fall clears the synchronizer at once and the rise is taken through two flops, so there is no hold or removal requirement
     - the bench's reset run (resets at several phases, no transfer within three edges of the release) and the four-state reset check, which asserts the reset for exactly four edges
   * - `flow/rpt_lane/func.sdc`, in our flow only
     - `set_false_path -setup -from [get_ports scan_en]`
     - the flow leaves `scan_en` free so that shift paths get hold repair, and their setup belongs to the 10 ns mode. Sign-off and the SDC views, read without our flow's variables, get the case analysis above. The timing models are written with `scan_en` free and neither.
     - the shift mode's timing

No exception lies between registers of `clk`, so no proof or assertion of one is needed.

What rests on estimates
-----------------------

- The SRAM and bank views are typical only (218 ps clock to output, 50 ps setup and hold), with a 10% derate at SS and FF. Every timing figure through a macro is therefore an estimate: the zone-map and splitter reads in the top, the bank reads and writes in the lanes, and the flat timing and both levels' Liberty models that contain them.
- The macros' power comes from the specification's figures through the limits, not from a characterised view, so the IR drops are estimates too.
- The kit ships no layout of the macros. They are empty cells in both GDS files, so DRC and LVS near them judge only their LEF.
- The top's IR figure depends on the modelled bump map above.
- The clock figures are taken without a driver on `clk` and from one extraction at all corners.
