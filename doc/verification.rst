Enza-RPT verification
=====================

The top level is verified by one self-checking testbench, `enza_rpt_tb` in tb/enza_rpt_tb.sv, and the lane also by a bench of its own, `rpt_lane_tb` (see Lane bench below). The top-level bench is written from the Enza-RPT interface alone and sees the design only at its ports, as the instance `dut` of `enza_rpt`. The bench drives the input stream and both output readies, keeps its own reference of every block decision and every line boundary, and checks each transfer at the output ports against that reference as it happens.

Bench structure
---------------

The input driver sends a queue of beats with in_valid held until each beat is taken. A run may insert gaps of random length before beats. Bits that the interface says are ignored (in_block on later beats, in_first and in_last on configuration beats, unused address bits, the payload of a job select or flush) are driven with random values, and so are all inputs while in_valid is low.

Each output ready is driven by its own pattern. A pattern can be high at random with a given percentage, held low for a number of cycles, low in a fixed window of every period, or in random bursts of low and high cycles.

Inputs change on the falling edge of `clk`, and every handshake is sampled a quarter period before the rising edge that completes it. The clock period is taken from +period_ns, and the stimulus depends on +seed alone, through the bench's own random generator.

The reference takes each accepted beat in stream order. It keeps the zone-map words with their written bits, the stored splitters of all eight jobs and the active copies. At the first beat of a block it makes the decision: bypass when the word is written and the min and max have the same range, where the range of a value is the number of the `NUM_SPLITTERS` active splitters at or below it. A split block's keys are appended to the open line of their lane and range. A line is closed at its eighth entry, at a bypassed block of its range, at a flush and at a job select, and then joins the expected queue of its lane and range. A bypassed block adds an expected descriptor that records how many lines of its range each lane had closed before it. Every expected item carries the job epoch in which it was closed, and a new epoch starts at each job select and each reset.

Checks
------

.. list-table::
   :header-rows: 1

   * - when
     - check
   * - a line transfer
     - the mask is not zero, masked-off entries read zero, every entry is of one lane, and the line is the next expected line of that lane and range: the same entries as a set, the same count, the same job
   * - a line transfer
     - no descriptor of its range is still waiting whose block comes before the keys in the line
   * - a descriptor is first offered
     - it is the next expected descriptor, and every line of its range closed before its block has completed its transfer
   * - a descriptor transfer
     - it is the next expected descriptor, all 64 bits equal
   * - each of the eight samples after a splitter write's transfer
     - `in_ready` is low (Enza-RPT interface, Throughput and latency: low for the eight cycles after the transfer, and longer when an earlier beat is still in the input buffer)
   * - the ninth sample after a splitter write's transfer that came 40 or more cycles after the input's previous transfer
     - `in_ready` is high: the bench takes 40 cycles without an input transfer for the idle design on which the interface gives exactly the eight cycles
   * - an edge after one at which an output was offered without its ready
     - the output still offers the same: valid high, and the same data, mask, range and job on the line port, the same 64 bits on the bypass port (Enza-RPT interface: an output holds its valid and data until its transfer or a reset)
   * - every transfer
     - nothing of a job epoch leaves while an output of an earlier epoch is still expected
   * - a beat accepted after a job select
     - every line and descriptor of the old job has left
   * - rst_n low
     - in_ready, out_line_valid and out_desc_valid are low, from the sample after the fall
   * - the three rising edges after the release
     - in_ready, out_line_valid and out_desc_valid stay low
   * - end of run
     - after a final flush and 100 idle cycles, every expected line and descriptor has arrived and nothing else
   * - every cycle
     - a watchdog fails the run after 4,000 cycles without any transfer while beats or outputs are still due, and each run has a cycle limit

The hold check was seen to fail on two broken copies of the merge unit in scratch runs outside the repository (2026-12-30): with the line output register loaded in every cycle, the workload run failed first on a line that changed while offered, and with the descriptor's valid dropped a cycle after it rose, on a descriptor that was withdrawn before its transfer. The splitter write checks were seen to fail first: at the first sample after the transfer, on a copy of the ingress whose input stall leaves out the splitter write, and at the ninth, in the latency run, on a copy of the splitter unit that ends the splitter write a cycle late. Only a few splitter writes in the runs follow 40 quiet cycles (two in the latency run, one in the random run of seed 3), so the second check is seldom reached.

A reset empties the reference queues, so an output that was in flight at the reset is reported as unexpected if it leaves afterwards. Checks begin after the third sample of the power-up reset, because gate-level runs start from random state.

Latency and throughput
----------------------

The block latency cannot be seen at the ports, so the bench measures it with probe blocks, using the line timing given in the interface's section on throughput and latency. The design is first drained and left idle for 40 cycles with both readies high. An earlier block of three beats leaves six entries of one range in every lane, and the probe block's first beat then completes a line in each lane. The latency is the edge at which the probe's first line is offered, counted from the probe's first transfer as edge 1, less 8. After a flush or a job select no line can be prepared, so those probes have four beats in one range and the three later beats are also subtracted. Every probe must show at most 9 cycles. The workload and latency runs print `FIGURE block_latency_cycles` with the largest value.

The workload run prints `FIGURE keys_per_cycle`, the keys of its 48 stream blocks divided by the cycles from their first to their last accepted beat, and fails under 7.0. Its configuration and probes lie outside that window.

The specification's bound of 9 cycles ends when a block's first keys are registered inside a lane, and the lane pins show that edge directly. On RTL it is checked by `make latency-check`, an Icarus run that times each block at the lane pins and requires exactly 7 cycles on an idle design and at most 9 behind a configuration beat. On netlists it is checked by `make latency-check-netlist`, which runs the same bench on the top's RTL with the lane netlist in all four lane positions and on the top's netlist with the same lane netlist. The netlist targets need the databases of both levels and are not among the runs reported in the Reset section.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - drives
     - checks in particular
   * - +test=workload
     - splitters of all eight jobs, a job select, two probes, zone maps for 48 blocks of 512 beats (12 bypassed at random, the split ones alternately over the whole key space and within four adjacent ranges), in_valid always high, both readies high in 95% of cycles, a probe at the end
     - keys_per_cycle of at least 7.0, block latency, every line and descriptor
   * - +test=order
     - twelve sorted columns of a split block, a bypassed block and a split block meeting one range, most with two more bypassed blocks of that range; out_desc_ready held low from the first offer of the descriptor for 20 to 90 cycles; out_line_ready low in bursts, in fixed windows, or stopped until the bypassed block has been taken
     - descriptor order against the lines of its range, with closed lines still waiting in the lanes when the flush arrives
   * - +test=select
     - six rounds of a split block, a bypassed block of 512, 1, 2, 511, 3 and 256 beats and a job select at once behind it; readies high in 85% of cycles; then a job select during which the line port stops while one old-job line is left, so that line waits in the line output register for 300 cycles
     - descriptor beat counts, the job rule, no stall under the watchdog
   * - +test=short
     - 400 one-beat blocks back to back, a third bypassed, keys in two adjacent ranges, zone words rewritten just before their block, a job select halfway; out_line_ready in random bursts of up to 40 low cycles
     - decisions and line order while slice credits run out at changing phases
   * - +test=reload
     - one zone word reloaded from min 0x100 to 0x011 and on through five values under splitters 0x011, 0x100, 0x111 and 0x200; a job's splitters rewritten with and without a following job select, and one row rewritten alone
     - decisions use the newest word, and a splitter write takes effect only at the next select of its job
   * - +test=latency
     - probes on an idle design and after a zone-map write, splitter writes to the active and another job, job selects, and a flush
     - block latency of at most 9 after each, printed with the figure
   * - +test=reset
     - a reset of four edges in mid-traffic, one of twenty edges asserted an eighth of a period after a falling edge with descriptors held, one during a job select stalled by a stopped line port, one inside a 200-beat block; a beat is offered at every release; clean traffic at the end
     - no transfer during reset or within three edges of the release, nothing from before a reset leaves after it, written bits cleared, splitters kept
   * - +test=unwritten
     - blocks whose words were never written next to written words (inside one memory, at the boundary between the two memories, at the first and last word), and a written word after a reset
     - those blocks are split, including one whose keys all fall in one range
   * - +test=backpressure
     - sixteen beats of each range in turn and 64 more with the line port stopped, filling all four slots of every range in every lane, until the input has been refused for 200 cycles, then range flushes behind the full lanes; eight passes over all ranges after a flush, each range getting a block of 40 beats (first pass) or 4 to 20 beats followed by a bypassed block of that range, with the line port high one cycle in four or in 30% of cycles; the bypass port stopped for 400 cycles over 40 blocks; both ports stopped for 300 cycles
     - nothing lost or reordered under long backpressure, with lines ending between the two keys of a lane
   * - +test=splitters
     - six jobs: evenly spaced, random unsorted, all equal, drawn from five values with repeats, all zero, all ones; keys equal to each splitter and one either side; zone entries on splitter values
     - range as the count of splitters at or below the key, and the decision at the range edges
   * - +test=random +seed=3
     - 80 random steps: blocks of 1 to 300 beats, flushes, job selects, splitter writes, holds on either port, input gaps, ready patterns changed every five steps
     - every check on mixed traffic
   * - +case=tests/cases/mixed.txt
     - the beats of the case file, in_valid always high, both readies high in 90% of cycles
     - every check, and every output transfer printed as `OUT <cycle> LINE <job> <range> <mask> <data>` or `OUT <cycle> DESC <data>` for comparison with the reference model

A case file has one beat per line, `C F L BLOCK DATA`, with BLOCK as three hex digits and DATA as 64, most significant first, and lines starting with # are comments. A line that does not parse, a missing file, a file without beats, or keys left in open lines at the end fail the run.

Reset
-----

The design has one reset, `rst_n`, so every reset run tests it alone. Its minimum length is four rising edges of `clk`, as the Enza-RPT interface gives in its section on reset. The table lists what we require of a reset test and the run that covers it.

.. list-table::
   :header-rows: 1

   * - requirement
     - run
     - what the run checks
   * - a reset in mid-traffic
     - +test=reset
     - four resets, one with beats queued and lines and descriptors in flight, one with descriptors held, one during a job select stalled by the line port and one inside a 200-beat block. The run requires no transfer while `rst_n` is low or within three edges of the release, nothing from before a reset to leave after it, written bits to be cleared and splitters to be kept.
   * - the minimum length of four edges
     - +test=reset and `make reset-xcheck`
     - +test=reset holds `rst_n` low for exactly four rising edges in two of its resets, and for five and twenty in the others. `reset-xcheck` (Icarus) holds it low for exactly four edges from a start with every register unknown, and requires `in_ready`, `out_line_valid` and `out_desc_valid` to be 0 during the reset and known after it.
   * - a random start state
     - `make reset-random-start`
     - +test=reset built by Verilator with `--x-assign unique --x-initial unique` and run with `+verilator+rand+reset+2` for start seeds 1 to 4, so every register, memory and X assignment starts at a random value. The bench's own seed stays at 1, so the four runs differ only in their start state. Each run must end with BENCH PASS.
   * - an access in the first cycle after the release
     - +test=reset
     - a job select is queued during each of the four resets and offered with `in_valid` high from the release on. The bench prints the edge at which it is taken and checks every output that follows against the reference.

`make reset-random-start` fails on a compile error, a missing Verilator, a run longer than 120 s or a missing log, as well as on a failed run. `make reset-random-start-selftest` builds the same runs with a copy of the reset synchronizer that has lost its second flop. It passes only when seed 1 fails because `in_ready` is already high at the third sampled edge after a release.

We ran the targets below on RTL. In every run of `reset-random-start` the job select offered at each of the four releases was taken at edge 4 after the release, the first edge at which the interface allows a transfer.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - `make reset-random-start`
     - PASS, seeds 1 to 4
     - 37 s from a clean folder, of which the four runs take 1 s
   * - `make reset-random-start-selftest`
     - PASS, seed 1 fails on the one-flop synchronizer
     - 35 s from a clean folder
   * - `make reset-xcheck`
     - PASS, 64 beats, 136 lines and 3 descriptors after a reset of 4 edges
     - 2 s

Two gaps remain. The power-up reset of every bench run lasts six edges, so a random start followed by a reset of exactly four edges is covered only by `reset-xcheck`, which checks that the control outputs are 0 and known but not the data. Verilator 5.046 gives every word of one memory array the same random start value, so the random start varies the SRAM contents between seeds but not between words.

Lane bench
----------

`rpt_lane_tb` in tb/rpt_lane_tb.sv drives one `rpt_lane`, the instance `dut`, at its slice and line links as the Enza-RPT interface gives them in its section on the lane. It holds the top's eight slice credits and sends a command only with one, and it frees each item that leaves on the line link with `ln_credit`, at once or after a random delay of up to 41 cycles. Inputs change on the falling edge and outputs are sampled a quarter period before the rising edge, as in the top-level bench, and the slice link carries random values whenever `sl_valid` is low.

Its reference takes each command as it is sent. It keeps the lane's splitters, each range's open line and the queue of items that the lane must send: lines in the order in which they were closed, across all ranges, the line of the even key before that of the odd key, and each token behind the lines that its flush closed. A keys command gives the even key the row in `sl_row` and the odd key that row plus one, and each key's range is the count of splitters at or below it.

It sends what the top never sends: row IDs of either parity (the top's are always even for the even key), range flushes of ranges 23 to 31, whose token leaves alone, splitter loads to indexes 22 to 31, which the lane ignores, unsorted and equal splitters, and keys commands with random keys.

.. list-table::
   :header-rows: 1

   * - when
     - check
   * - an item on the line link
     - it is the next expected item: a token or a line of the expected range; a token has mask and data zero; a line's mask has one bit for each expected entry, its entries are the expected ones in any positions, and masked-off entries read zero
   * - an item on the line link
     - no more than two items (`LINE_CREDITS`) are held without their credit
   * - `sl_credit`
     - it returns a credit for a command that was sent
   * - every sample once every sent command has its credit back
     - `sl_empty` is low while the lane holds an entry or an item, or lacks a line credit
   * - end of run
     - every command sent and every item arrived, no entry left in an open line, and `sl_empty` high within 20 cycles
   * - every sample
     - a watchdog fails the run after 3,000 cycles in which neither a credit nor an item moved while commands or items are due, and each run stops at 200,000 cycles
   * - end of each pair of slot rounds (+test=slots)
     - eight commands sent back to back, from the pair whose even key closes a line of range r to the last, take as many edges from the first send to the eighth `sl_credit` with the range's last two slots waiting as with every slot free (Enza-RPT plan, Throughput: a range stalls the lane while its next line slot is still waiting; the two rounds differ only in slots that are not next)

.. list-table::
   :header-rows: 1

   * - plusargs
     - drives
   * - +test=random +seed=1, +test=random +seed=2
     - 60 steps of 60 commands: keys within three adjacent ranges (80%), range flushes (6%, a quarter of them to a random range of 0 to 31), flushes of every range (3%), splitter loads to a random index of 0 to 31 (4%), keys at random (7%); gaps on the slice link in 0, 15 or 30% of cycles and line credits freed late in 0 to 90% of items, changed at every step
   * - +test=latency
     - eight probes: six keys of one range, then on an idle lane with its credits the keys command that completes the line; ln_valid must rise at edge L + 6, where L is the edge at which that command was written into the slice FIFO (Enza-RPT interface, Line link)
   * - +test=slots
     - for every range r and every start slot of r, two rounds: a keys pair of r and a flush of r, repeated, bring r to the start slot; sixteen keys commands of r fill four lines, all read (free round) or with the line credits kept so that the first two are read and the last two stay waiting (held round); three pairs of r and one command with only the even key in r leave seven entries in the current line; then, on a lane whose slice credits are all back, the pair of r that closes the line and starts the next slot (free in both rounds), three more pairs of r and four pairs of a third range, back to back

The sign-off command runs the four as an extra bench of the lane (`[[extra_bench]]` in signoff/rpt_lane.toml), so they count for its coverage and mutant checks; its bench check runs the top-level bench only. At a release only the top-level bench counts. On the RTL the two random runs checked 1,347 and 1,391 lines with 239 and 215 tokens, and every latency probe measured 6 edges. The slot run (15,560 cycles) passed all 184 rounds; on range 5 both rounds of every start slot took 9 edges. With mutant 16 of the lane's draw (the odd key's row bit 0 stuck at 1) each of the random and latency runs fails on a line entry that its reference does not hold, and the mutant check's run of 2026-12-29 (record r54) counts it caught by this bench. With mutant 1 (range 5 reads the waiting bit of slot 3 or 2 in place of slot 1 or 0 when the odd key starts the next line) the slot run fails on range 5 from start slots 0 and 3, where the held round takes 10 edges against 9, and the mutant check's run of 2026-12-30 (record r55) counts it caught by +test=slots.

Running the bench
-----------------

Verilator builds it with `--binary --timing`, with rtl/rpt_pkg.sv first, the other RTL files and the macro models in sim/. Each run is started from the project root with its plusargs and +period_ns=1. A run passes when its last line is BENCH PASS. Every failed check prints a line starting with BENCH FAIL, and a run stops after eight of them.

Known weaknesses
----------------

- The block latency is only measured on probe blocks. For probes after a flush or a job select it is taken from the fourth beat, which assumes that the second to fourth beats were accepted in consecutive cycles, so a refusal there shows as extra latency.
- The bench checks the bound of 9 but not that an idle design shows exactly 7.
- The bench checks when `in_ready` rises after a splitter write only where the write came 40 or more cycles after the input's previous transfer (three writes in all the runs), and does not check when it rises after a flush.
- Transfers that complete on the same edge are taken as ordered in the bench's favour: a line of range r on the edge at which a descriptor of range r is first offered, or on the edge of that descriptor's transfer, is accepted.
- Storage depths inside the design are not checked. The backpressure run only reports how long the input was refused.
- The reset is only asserted on a falling edge of `clk` or an eighth of a period after it.
- Runs use block IDs from a random start, so not every zone word is reached in one seed.
- Neither bench checks in which cycles the input may refuse a split beat with both output readies high (Enza-RPT interface, Throughput and latency).
- The lane bench's slot rounds compare two rounds of the lane with each other, so they find a cycle lost where the range's other slots are waiting but not a cycle that both rounds lose, and they do not check the lane's pace on keys of two ranges.
- The lane bench frees every item in the order in which it arrived and never ties a token's credit to a descriptor, as the merge unit does; it does not reset the lane in mid-run, and it checks the lane's latency only on an idle lane.
- Three of the lane's mutants in the sign-off command's draw survive both benches (record r55): 6 (the retry register left out of `sl_empty`), 7 (bank 4's write clock inverted) and 109 (a token's pop also reads the banks). For them only reasoning was done, not a proof: whenever the retry register holds a command, either a range's line is open or the drain has an item or a credit out, so `sl_empty` is low for another reason; the inverted write clock writes the same data half a cycle early into a slot that is not read in that cycle; and the data read for a token is masked off in the line register.
