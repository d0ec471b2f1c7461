Enza-RPT design review
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and each finding below was worked through as a concrete case. A second reading of the plan later added the cases S1 to S3. The plan and the interface specification carry every fix. The last column names the bench run (`+test=NAME` of the top-level bench), model or flow run that shows the case closed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Block 40 is bypassed to range 5 while `out_desc_ready` is low. The tokens are freed as the descriptor enters the output register, and block 41's range 5 lines leave before it.
     - high
     - The merge unit frees the tokens only when the descriptor's transfer completes.
     - bench `order`; ordering model with the early release switched on finds the case
   * - R2
     - A lane holds three full range 5 lines and a partial one when the flush arrives. While it waits for credits, a freed slot refills with block 42's keys and is sent among the waiting lines, ahead of the token.
     - medium
     - Closed lines and tokens leave the lane from one queue in the order in which they were closed, so a line closed after the flush stands behind the token.
     - bench `order`; drain pipeline model with the faulty count switched on finds the case
   * - R3
     - The descriptor carries the beat count, which is known only at `in_last`. Sent at the first beat, its tokens block every later line for up to 512 cycles, and a job select behind it deadlocks.
     - high
     - The range flush and the descriptor go out when the bypassed block's last beat leaves the slicer.
     - bench `select`
   * - R4
     - One-beat blocks back to back. A slice credit runs out in the cycle after block 100's zone-map read, the entry register holds, and the SRAM output is then X or block 101's word.
     - high
     - Every SRAM read is captured in the next cycle whatever the stall. Splitter words go to the lanes from the top's registers.
     - bench `short`
   * - R5
     - The kit's SRAM models OR a write into the old word, so a zone-map word reloaded from min 0x100 to 0x011 reads 0x111, and a first write leaves X bits in four-state simulation.
     - medium
     - The project's own models replace the word on a write.
     - bench `reload`; four-state reset simulation (`make reset-xcheck`)
   * - R6
     - `in_ready` was still high in the cycle after a job select, so the next block's first beat waited inside for the flush, the drain and 31 SRAM reads.
     - medium
     - The `in_ready` flop also sees `in_valid`, `in_cfg` and the opcode, and refuses the beat after a stalling configuration beat until the operation ends.
     - bench `latency`
   * - R7
     - With a synchronous reset behind the synchronizer, `in_ready` stays high for three edges after `rst_n` falls, and beats are taken and lost. From a random start `out_line_valid` can be high during reset.
     - medium
     - The synchronizer asserts at once, and its output clears the three port handshake flops asynchronously.
     - bench `reset`; four-state reset simulation (`make reset-xcheck`)
   * - R8
     - Block 1,500's zone-map word was never written. Its power-up min and max can fall in one range, so the block leaves as a descriptor though its keys span all ranges.
     - medium
     - A written bit per word, cleared by reset. A block whose word is unwritten is split.
     - bench `unwritten`; gate-level runs from random starts once netlists are signed off
   * - R9
     - The merge unit's receive register, two-entry FIFO and output skid buffers came to about 7,500 flops, and the top to about 20,000 synthesized cells against an estimate of 16,000.
     - high
     - Two credits per lane at the merge unit and one output register per port, since both output readies leave 500 ps or more inside.
     - first synthesis of each level (run table)
   * - R10
     - The lane rows run near 2 W/mm2. Scaled from a measured 1.3% at 1.6 W/mm2, the top's drop is 1.5 to 1.9% against a share of 1.5%, while a lane's own is about 0.2% against 1.0%.
     - medium
     - The 2.5% budget is shared as 0.5% for a lane and 2.0% for the top.
     - the `ir` check at both levels with bump sites as sources
   * - R11
     - The tree builder's macro tree placed blocks' registers 85 ps after the top's, and the slice link has about 40 ps of hold room for skew at FF.
     - medium
     - The lane clock pins are driven from trunk taps balanced by hand, and the flat run checks the link registers within 15 ps of each lane's mean arrival at SS and FF.
     - flat timing run across both levels
   * - S1
     - The top is signed off with the lanes as abstracts, and its power table lists only the top's SRAMs. The four lanes draw about 88 mW through the top's grid, which the IR check would not load.
     - high
     - Each lane instance is loaded with the power of the lane's own sign-off run, which is the sign-off command's default for a hardened block, applied over the lane's power pins.
     - the `ir` check at the top, once the lanes are signed off
   * - S2
     - One-beat blocks A and B are read in consecutive cycles. A stall holds the comparison of A, and B's read, captured whatever the stall, overwrites the entry register that still holds A.
     - high
     - The lookup stages never stall and feed a decision queue. A read is issued only when the queue has room for every decision in flight.
     - bench `short`, which runs one-beat blocks back to back with the line port stopping in bursts, so that slice credits run out at every phase
   * - S3
     - A job select waits only for the lanes, so lines still waiting in the merge unit leave tagged with the new job.
     - medium
     - A job select also waits until the merge unit and both output registers are empty.
     - bench `select`, which holds the line port while one old-job line is left at a job select; with the wait on the merge unit removed the run fails on a line tagged with the new job

Allocator change after the RTL freeze
-------------------------------------

The lane allocator's current command (op, even and odd range selects, same-range flag) was a multiplexer on the retry flop, which headed the cone to every range's fill state (lane sign-off, record r14). It is now a register loaded a cycle ahead (commit a0f309c): it keeps its value when the command fails, takes the command that the stalled classify stage holds when a retry finishes, and otherwise the classify stage's next command. The change was worked through with only the requirements, the interface specification and the change at hand. Each case below ran on the frozen and the changed classify and allocator side by side, comparing every allocator output, the fill, slot and waiting state and the classify outputs with `!==` in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - id
     - case
     - result
     - covered by
   * - L1
     - Commands back to back: twelve keys, a range flush, keys, a flush all, keys.
     - The register follows the classify stage's next command in every cycle. The flush all retries for six cycles with keys held behind it and then hands over.
     - side-by-side bench, directed
   * - L2
     - Bank conflict: ranges 1 and 2 both hold 0x7F and the command (1, 2) arrives with (5, 6) waiting.
     - The even key closes range 1 and the odd key fails. The retry uses its own ranges and places the odd key at position 7 of range 2, and (5, 6) follows.
     - side-by-side bench, directed
   * - L3
     - The odd key's line is waiting, and its release is withheld for 38 cycles.
     - The retry fails 38 times in a row, places the odd key after the release and hands over to the held command.
     - side-by-side bench, directed
   * - L4
     - Range flush with the token queue full, a flush all behind it, and a flush all retried for nine cycles with keys held.
     - The line and its token are pushed once the queue has room. Flush all closes one range a cycle and hands over.
     - side-by-side bench, directed
   * - L5
     - A retry ends while the classify stage holds a bubble.
     - The register loads the bubble's stale ranges. Nothing is valid the next cycle, so nothing is written or pushed.
     - side-by-side bench, directed
   * - L6
     - Reset for two cycles in the middle of a retry.
     - In the cycle after the reset edge the register still holds the failed command where the old multiplexer showed the held one. No command is valid and the fill, slot and waiting state are zero, so no output differs. Both drop the held commands.
     - side-by-side bench, directed; 15,842 resets in the random runs
   * - L7
     - Four-state start: the register before the first command.
     - The register is unknown, as the old multiplexer was. Bank writes and pushes are 0, and the lane's credits, empty flag and line valid are never unknown after reset.
     - Icarus run of the whole lane; `make reset-xcheck`
   * - L8
     - Random commands, flushes, splitter loads, token queue full and slot releases, 40 seeds of one million cycles for the classify and allocator pair and 40 for the whole lane against its frozen RTL.
     - No mismatch in 80 million cycles, with 523,000 retries (318,000 of them failing twice or more), 22,746 bank-conflict cycles and 418,662 hand-overs. Five broken copies (the register loading on a failure instead of holding, a select or same-range flag taken from the next command always, no hold on failure, the op branches swapped) were each caught within 6 to 5,634 cycles.
     - side-by-side benches in Verilator, one run of each in Icarus

Two weaknesses were found and are left as they are, since neither changes a result and an edit would rebuild the lane:

- The register chooses between the held and the next command on `retry_valid`, while the classify stage stalls on `hold`. They agree because `hold` is `retry_valid`. If `hold` ever gains another term, the register would load a command that the classify stage did not take.
- The comment above the retry register still says that a failing command moves to the retry register. Only its ranges and entries do now.

The side-by-side benches model the merge and drain units, release slots in order and fill the token queue at a random limit of one to eight. They were run outside the repository and are not part of the regression. The project's bench, mutants and coverage at the lane and the reset and latency checks cover the change in the repository.
