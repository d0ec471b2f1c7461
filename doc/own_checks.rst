Enza-RPT simulation checks
==========================

Three properties of Enza-RPT are not judged by the sign-off command's bench, gate-level runs, coverage or mutants, so we check them with simulations of our own: that no control output is unknown after a four-state reset, that a block's first keys reach the lanes within the stated latency, and that every scan chain of a stitched netlist shifts. Each check is a make target in `scripts/sim_checks.mk` with its bench in `tb/checks`, and each fails with a non-zero exit and a line starting with `FAIL` when it finds a fault or cannot run (missing tool, database or file, compile error, unreadable line, time-out).

.. list-table::
   :header-rows: 1

   * - target
     - simulator and input
     - passes when
   * - `reset-xcheck`
     - Icarus 13, RTL with the macro and clock gate models in `sim/`
     - the run ends with `XCHECK PASS`
   * - `latency-check`
     - Icarus 13, the same files
     - the run ends with `LATENCY PASS`
   * - `reset-random-start`, `reset-random-start-selftest`
     - Verilator, the bench's reset run from a random start state (see the verification plan, section Reset)
     - every seed's run ends with `BENCH PASS`; the self-test passes when a one-flop synchronizer fails
   * - `scan-check`
     - OpenROAD netlist of the lane's database (`OWN_STAGE`), Icarus 13 with the kit's cell models
     - the chain trace passes and the run ends with `SCAN PASS`
   * - `scan-check-top`
     - OpenROAD netlists of the top's and the lane's databases, linked, Icarus 13 with the kit's cell models
     - every top chain, lane chains included, traces and shifts, and the run ends with `SCAN PASS`
   * - `scan-check-top-selftest`
     - top netlists with a lane boundary crossed and a lane chain cut
     - each fault fails its own chains, in the trace and in the simulation
   * - `sim-checks-selftest`
     - broken copies made in `build/simchecks/selftest`
     - every check fails on its broken input, for that reason
   * - `reset-xcheck-netlist`, `latency-check-netlist`
     - Icarus 13, the two benches on lane and top netlists with the kit's cell models
     - each run passes as its RTL target does
   * - `sim-checks-netlist-selftest`
     - faulty copies of the netlists in use
     - every netlist run fails on its fault, for that reason

Four-state reset
----------------

Every register and memory word starts unknown, which is Icarus's default. With all other inputs at known values and `clk` running, `rst_n` falls 0.3 ns after a rising edge, stays low for exactly four rising edges (the minimum length in the Enza-RPT interface) and rises 0.3 ns after the fourth. A short run follows: three splitter writes, a job select, two zone-map writes, nine blocks of 1 to 16 beats (three bypassed, one with a word that was never written), two flushes, and both output readies low in about a third of the cycles from a fixed generator.

The run fails when `in_ready`, `out_line_valid` or `out_desc_valid` is anything but 0 just after `rst_n` falls or before any rising edge while it is low, when any of the three is X or Z before any rising edge after the release, or when a port offers a transfer with an unknown bit in its line or descriptor. It also fails when a beat is never taken, or when the traffic gives no line or no descriptor, since it then shows nothing. The files are taken from `RESET_XCHECK_FILES`, so a netlist with cell models can be run later.

It does not check any value beyond being known, and it asserts the reset at one phase of the clock only.

Block latency
-------------

The bench drives a stream of split and bypassed blocks of 1 to 512 beats with idle gaps, runs without gaps, and every kind of configuration beat, with both readies always high. Before each rising edge it samples each lane's `sl_valid`, `sl_op`, `sl_row` and `sl_credit` pins. A block's latency is the number of edges from its first beat's transfer (edge 1) to the last edge at which a lane takes a keys command whose `sl_row` is the block's first row ID for that lane (block times 4,096 plus 2L), as the Enza-RPT interface counts it in its section on throughput and latency. The bench reads only lane ports and top ports, so it also runs on a netlist in which the lanes are kept as instances.

Blocks are judged in two groups:

- Idle. For the 20 samples before the first beat, no beat was taken, no lane command was sent, every slice credit was home and `in_ready` was high. The latency must be exactly `+idle_latency` (7).
- Behind configuration. The first data beat after a configuration beat, offered without a gap. The latency must be at most `+latency_bound` (9).

A block counts as having met backpressure, and is reported but not judged, if any lane had all eight slice credits out while the block was on its way. Blocks inside runs are reported and not judged. The run fails when a split block's first keys never reach a lane, when a lane takes keys of a block that must be bypassed, and when no block was judged. It prints `LATENCY largest N edges`.

It does not measure latency under backpressure, and only the first beat of each block is timed.

Scan shift
----------

`scan_netlist.sh` writes the netlist of the level's database (`OWN_STAGE`, `place` or `final`, or `SCAN_DB`) with OpenROAD. For the top, `scan-check-top` writes the top's and the lane's netlists and links them, and the trace follows each top chain through the top's flops into a lane's `scan_in` bit, along that lane's own chain and out of its `scan_out` bit, in the order in which the top's RTL wires the lanes. A chain longer than the flow's limit (`LANE_CHAIN_LIMIT`, `TOP_CHAIN_LIMIT`) fails. The tracer notes flops left off every chain and chained flops whose set or clear comes from another flop, and the simulation gives the verdict on those. `scan_chains.py` then follows each chain from its `scan_in` bit through buffers, inverters and scan cells to `scan_out`, and fails when a chain is missing from the stitcher's list (`build/rpt_lane/scan/chains.txt`), branches, ends on another bit, or differs from the list in length or cell order. It counts the inversions on the way (every SDFH drives QN) and writes each chain's length and polarity for the bench.

The bench holds `scan_en` high and `rst_n` high, leaves the functional inputs open, and shifts at 100 MHz for twice the longest chain plus 33 cycles (553 for the lane): into each chain an alternating lead-in, a walking one at an offset of the chain's own, and bits from a generator seeded by the chain index. The output sampled before edge m must equal input bit m minus L, inverted where the trace predicts it, for every m from the chain length L on. A chain that fails is searched for the length and polarity that it does show, for the message. The kit's models cover only RVT cells, so `scan_cell_models.sh` repeats them under the LVT and SLVT names, and every flop output gets 20 ps of clock-to-output delay, as in the netlist runs below, since the routed clock tree otherwise raced the chain.

It checks shift only: capture, the clock gates' enable in capture, and hold timing in shift are left to timing sign-off.

Netlist runs
------------

The reset and latency benches also run on gate-level netlists, with their pass lines unchanged. Each target makes two runs. In `lanes` the top stays RTL and all four lane instances take the lane netlist (`LANE_NETLIST`), and in `top` the top's netlist (`TOP_NETLIST`) takes the same lane netlist. `NETLIST_RUNS` selects the runs. Either netlist can be any Verilog file, such as a routed `final.v`. By default each is written by `scan_netlist.sh` from the placed database in `LANE_DB` or `TOP_DB`, again on every call. The SRAM and register file models are those in `sim/`, and the kit's cell models, repeated for each flavour, also supply the clock gate. Both benches hold `scan_en` and `scan_in` at 0 throughout.

The cell models have no delays, so a flop on a buffered or gated clock would sample in the same time step as its driver switches. `netlist_cell_models.sh` therefore gives every flop and latch output a delay of 20 ps (`NETLIST_CLOCK_TO_Q`) in a copy of the models. No other timing is simulated. With `SE` at 0 the kit's scan flop model loads `D` exactly, whatever `SI` holds, and passes an unknown `D` on as unknown, so an X on the chain can neither hide nor invent a fault. An unknown `SE` gives X whenever `D` and `SI` differ.

A run also fails when Icarus warns that a port's width differs from the RTL's, because it would otherwise pad or cut the port and go on. A missing netlist stops make before the run. The time-out is `NETLIST_SIM_TIMEOUT` (1,800 s).

`sim-checks-netlist-selftest` makes its faults with `netlist_fault.py` in copies of the netlists in use, so it also tests the routed netlists. The fault follows a port or an instance pin back through buffers and inverters to its flop.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - required failure
   * - reset, lanes
     - no lane netlist
     - make finds no netlist
   * - latency, lanes
     - a time-out of 5 s
     - `time-out`
   * - reset and latency, lanes
     - the lane's `sl_credit` flop loads its own value, so reset never clears it
     - `XCHECK FAIL`, and `sl_valid or sl_credit unknown`
   * - reset, top
     - the top's `out_desc_valid` flop loses its asynchronous clear
     - `out_desc_valid x` just after `rst_n` falls
   * - latency, top
     - the top's flop driving `u_lane0` `sl_valid` loads its own value
     - `lane 0: sl_valid or sl_credit unknown`

Self-test
---------

`sim-checks-selftest` requires each check to fail on a deliberate fault:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - required failure
   * - reset
     - an RTL copy whose `in_ready` flop keeps its value in reset
     - `in_ready x` while `rst_n` is low
   * - latency
     - a bound of 6
     - a block over the bound
   * - scan trace and simulation
     - the drivers of `scan_out[0]` and `scan_out[1]` swapped (both chains have 257 flops)
     - both chains fail
   * - scan trace and simulation
     - the scan input of the 100th cell of chain 3 tied low
     - chain 3 fails, and only chain 3

Results
-------

The simulation checks and the netlist runs below last ran in record r53 (`make signoff` from an empty build folder, steps `sim-checks` and `netlist-checks`), with Icarus 13.0, one simulation at a time, on the RTL of commit `a0f309c` and on the final databases of the r41 lane and the r50 top, which that run rebuilt with the same stage and sign-off figures. The self-tests are not part of `make signoff`; they ran on 2026-12-30 at commit `7f1ef93` on the databases of r53, by `make sim-checks-selftest sim-checks-netlist-selftest` with `LANE_DB` and `TOP_DB` naming the final databases.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - `reset-xcheck`
     - pass, with 64 beats, 136 lines and 3 descriptors after a reset of four edges (r53)
     - 3 s
   * - `latency-check`
     - pass, largest latency 7 edges over the 17 judged blocks (r53)
     - 11 s
   * - `scan-check` (`rpt_lane`, placed)
     - pass, 20 chains of 5,192 flops, longest 260, in 553 shift cycles (r53)
     - 32 s
   * - `reset-random-start`
     - pass at seeds 1 to 4 (r53)
     - 45 s
   * - `sim-checks-selftest`
     - pass, all four faults found (r53's databases, 2026-12-30)
     - 474 s, one make with `sim-checks-netlist-selftest`
   * - `reset-xcheck-netlist`, lanes (final)
     - pass, with the same 64 beats, 136 lines and 3 descriptors as the RTL (r53)
     - 61 s
   * - `reset-xcheck-netlist`, top (final, four final lanes)
     - pass, with the same 64 beats, 136 lines and 3 descriptors as the RTL (r53)
     - 91 s
   * - `latency-check-netlist`, lanes (final)
     - pass, largest latency 7 edges over the 17 judged blocks (r53)
     - 235 s
   * - `latency-check-netlist`, top (final, four final lanes)
     - pass, largest latency 7 edges over the 17 judged blocks (r53)
     - 345 s
   * - `sim-checks-netlist-selftest`
     - pass, all five faults found (r53's final databases, 2026-12-30)
     - 474 s, one make with `sim-checks-selftest`

Nothing was reduced, since the whole top with four netlist lanes takes under six minutes.

The slicer's beat counter `u_slicer.beat` is reset although a block's first beat never reads it, since in the netlist the next state of each upper bit reaches the flop on two paths from the old value, which cancel on a load, and with an unknown old value the top's reset run would see the load stay unknown.

Icarus 13 reads the RTL only with two rewrites, both proved equivalent to the original with Yosys: in `rpt_lane_alloc` the waiting bits of a range are indexed through a local vector, because Icarus cannot index a packed array by two variables, and in `rpt_lane_ingress` the splitter load opcode is decoded outside the generate loop, because Icarus reads a package constant in a port expression as zero. The second one silently left the lane splitters unknown, so every key classified as X, until it was found by this check. Its `$isunknown` is also wrong on a concatenation, so the benches test a reduction XOR against X instead.

