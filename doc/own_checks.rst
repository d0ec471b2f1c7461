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
   * - `scan-check`
     - OpenROAD netlist of the placed database, Icarus 13 with the kit's cell models
     - the chain trace passes and the run ends with `SCAN PASS`
   * - `sim-checks-selftest`
     - broken copies made in `build/simchecks/selftest`
     - every check fails on its broken input, for that reason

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

`scan_netlist.sh` writes the netlist of the level's placed database (`SCAN_LEVEL`, now `rpt_lane`, from `build/rpt_lane/place/rpt_lane.odb`) with OpenROAD. `scan_chains.py` then follows each chain from its `scan_in` bit through buffers, inverters and scan cells to `scan_out`, and fails when a chain is missing from the stitcher's list (`build/rpt_lane/scan/chains.txt`), branches, ends on another bit, or differs from the list in length or cell order. It counts the inversions on the way (every SDFH drives QN) and writes each chain's length and polarity for the bench.

The bench holds `scan_en` high and `rst_n` high, leaves the functional inputs open, and shifts at 100 MHz for twice the longest chain plus 33 cycles (547 for the lane): into each chain an alternating lead-in, a walking one at an offset of the chain's own, and bits from a generator seeded by the chain index. The output sampled before edge m must equal input bit m minus L, inverted where the trace predicts it, for every m from the chain length L on. A chain that fails is searched for the length and polarity that it does show, for the message. The kit's models cover only RVT cells, so `scan_cell_models.sh` repeats them under the LVT and SLVT names. They have no delays, so a race between a flop and a gated clock would show as a chain one flop short, and never as a pass.

It checks shift only: capture, the clock gates' enable in capture, and hold timing in shift are left to timing sign-off.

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

Last run on the current RTL and the lane database placed from the committed lane RTL, with Icarus 13.0, one thread each.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - `reset-xcheck`
     - pass, with 64 beats, 136 lines and 3 descriptors after a reset of four edges
     - 2 s
   * - `latency-check`
     - pass, with 7 edges on all 17 judged blocks (8 idle, 9 behind configuration) and on the 5 blocks in runs
     - 10 s
   * - `scan-check` (`rpt_lane`)
     - pass, with 20 chains, 19 of 257 flops that invert and one of 252 that does not
     - 29 s
   * - `sim-checks-selftest`
     - pass, all four faults found
     - 68 s

Icarus 13 reads the RTL only with two rewrites, both proved equivalent to the original with Yosys: in `rpt_lane_alloc` the waiting bits of a range are indexed through a local vector, because Icarus cannot index a packed array by two variables, and in `rpt_lane_ingress` the splitter load opcode is decoded outside the generate loop, because Icarus reads a package constant in a port expression as zero. The second one silently left the lane splitters unknown, so every key classified as X, until it was found by this check. Its `$isunknown` is also wrong on a concatenation, so the benches test a reduction XOR against X instead.

Open items
----------

- The top level (`SCAN_LEVEL=enza_rpt`) fails today. The trace cannot yet pass through the hardened lanes, and the top's netlist needs the lane netlist among `SCAN_MACRO_MODELS`.
- The reset and latency checks have not been run on a netlist yet.
