Lane clock: a delay stage ahead of the bank branch, and a mend stage that routes a marker's neighbourhood again (trial, not landed)
=================================================================================================================================

Record r47's lane (bank clock pin buffers in the channel tops, a fitted clock wire model, long tree nets split) brought every lane clock pin under the flow's 50 ps at SS but ended its ECO with 31 router markers at the foot of channel 0, among 60 new hold buffers on bank 0's read paths. This record measures why, adds a delay stage ahead of the bank branch and a wider mend stage, and runs the lane again from the tree stage on the branch `lane-channel-clock` (commit 7bc25a3, build v22, by make at eight threads). The lane's own clock slew check now passes on sign-off's extraction (worst 49.3 ps at SS, r41: 70.1 ps), but sign-off fails on routing (3 markers at bank 0's pin edge), LVS wells (8 channel-top rows), port skew (54.5 ps at SS) and 4 slew pins at FF, so the change is not landed. Main's flow stays that of r41 and r44. The top was not built on this lane.

Cause in r47
------------

Mean register clock arrival less the mean bank clock pin arrival (the banks' lead), measured here on each database with the flow's extraction (`read_extraction`) or, for the tree stage, its wire estimate, in sessions of one corner:

.. list-table::
   :header-rows: 1

   * - database
     - lead at SS (ps)
     - lead at FF (ps)
   * - r41 final
     - 129.3
     - 36.7
   * - r47 tree stage (estimate)
     - 135.9
     - 66.0
   * - r47 ECO
     - 142.0
     - 75.6
   * - r48 ECO
     - 119.4
     - 66.9

The bank views give one timing at every corner (the same Liberty file is read for SS and FF), while the register tree's delay nearly doubles from FF to SS. So the read paths from the banks into registers are held at SS, where the lead is largest, and the write paths into the banks, against the views' 50 ps of hold, at FF. On the same extractions the worst hold of the read paths at SS and of the write paths at FF were (`find_timing_paths -from` or `-to` the banks, `-path_delay min`, func mode):

.. list-table::
   :header-rows: 1

   * - database
     - read paths, hold at SS (ps)
     - write paths, hold at FF (ps)
   * - r41 final
     - +24.9
     - +30.8
   * - r47 ECO (after its 60 read-path hold buffers)
     - +6.7
     - +48.2
   * - r48 ECO
     - +30.4
     - +34.2

The fitted wire model predicted the routed tree well (r47's tree stage against its ECO: 366.2 and 372.4 ps of register mean at SS), where r41's tree stage had read its banks 31 ps later than they routed.

Changes (branch `lane-channel-clock`, commit 7bc25a3)
-----------------------------------------------------

- Tree stage (`flow/common/cts.tcl`, the lane's): once the constraints are read again with the tree, delay stages (`LANE_MACRO_CLOCK_DELAY_BUFFER`, BUFx4) go between the clock input buffer and the bank branch's head, one at a time and at most `LANE_MACRO_CLOCK_DELAY_MAX` (8), while each raises the lesser of the read paths' hold at SS and the write paths' hold at FF, before any hold repair. On this lane one stage took the read paths from 2.5 to 26.5 ps and the write paths from 47.9 to 32.6 ps; a second would have lowered the lesser.
- Mend stage (`flow/common/mend.tcl`, both levels): a marker takes out the wires of its signal nets and of every signal net of the cells within `LANE_MEND_REACH` (`TOP_MEND_REACH`, 2 um) of its box; a supply net's shapes stand, since the router does not draw the grid, and only a marker that names no signal net stops the stage (before, a supply net in a marker stopped it). A route that stops at its start with `DRT-1231` (a pin without an access point) takes that pin's net out too and runs again, up to five times.

Run
---

Build v22, `make lane-abstract lane-gds LANE_ABSTRACT_FROM=final` at eight threads, from the tree stage (the earlier stages are r47's, with the same records). Figures from each stage's own summary:

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup at SS (ps)
     - hold at FF (ps)
     - router markers
     - worst clock pin slew at SS (ps)
     - hold buffers inserted
   * - cts
     - 167
     - +2.9
     - +9.8
     -
     - 71.0 (estimate, at a register)
     - 2,034 (r47: 2,155)
   * - groute
     - 258
     - +20.1
     - +7.1
     - overflow 0
     - 48.4
     - 209 (r47: 264)
   * - route
     - 2,193
     - -16.6
     - +4.8
     - 33 (r47: 45), 30 of them at x 160 to 180 um, y 0 to 20 um
     - 50.9
     -
   * - eco
     - 2,871
     - +6.5
     - +3.9
     - 4 after 40 iterations (r47: 31)
     - 51.5
     - 26
   * - mend
     - 2,924
     -
     -
     - 6 after 3 rounds
     -
     -
   * - trim
     - 52
     - +7.9
     - +3.9
     -
     - 49.3
     -

The ECO's route left four markers: three M4 spacing or short markers at bank 0's pin edge (x 93.8 um, `bank_write_data[13]` with VSS and `read_data[31]`) and one M4 short between `_10693_` and a VSS via stack at (168.6, 12.7) um. The first mend run, which took out only the markers' signal nets, stopped with `DRT-1231` on `u_drain.item_mask[159]`'s scan input; with the retry its first round cleared the three bank 0 markers, but the short at x 168.6 um stood through that round and the second (which left two markers), and that run was stopped in its third. With the neighbourhood (354 nets in its first round) the short went, but each round left markers at bank 0's pin edge: 3, 3 and then 6, all M4 spacing or end-of-line spacing between a net and the bank (`read_data[25]`, `read_data[33]`, `bank_write_data[0]`, `bank_write_data[26]`, y 27.5 to 34.0 um). The stage ends after its rounds with what is left, so the later stages ran. The neighbourhood counted bank 0 itself as a cell near the markers at its edge, so each round took out all 154 of the bank's nets (rounds 2 and 3 took 154 nets in all, as many as the bank has); the branch's commit 17797fc leaves a macro's nets out of the neighbourhood, and was not run.

Sign-off and own checks
-----------------------

`signoff run signoff/rpt_lane.toml -j 4` in the branch's work tree (outside the project, so `lock` was not applicable):

::

  SIGNOFF FAIL rpt_lane (not signed off): 20 passed; failed: routing, lvs, clocks, electrical, record; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

- setup +7.9 ps at SS, hold +3.9 ps; register clock pin slew 43.5 ps at TT.
- routing: 3 markers, M4 spacing and end-of-line spacing between bank 0 and `bank_write_data[0]` (93.835, 33.996 um) and `bank_write_data[26]` (93.811, 33.180 um).
- lvs: "8 n-wells reach no tap (fill every row)" at y = 56.16 um, x = 92.286, 107.136, 121.986, 136.836, 151.686 um and 3 more: the channel-top rows that hold the pin buffers. Each row's tap stands at its west end and the pin buffer at its east end, and the blockage over the rest of the row keeps the final stage's fill out, so the n-well between them is broken. The channel-top rows must be filled (or the buffers abut their taps).
- clocks: port skew 54.5 ps at SS (at most 50), `u_ingress.g_splitter[17].value[15]` at 320.4 ps against the mean of 374.9 ps, 48 of 1,277 port registers over; TT 42.4 ps and FF 35.7 ps pass (r41: 41.3 ps). The mean stands 58.5 ps above r41's on the flow's extraction (316.4 ps at SS), the deeper tree of the fitted wire model. The long-net split adds one stage below each net it splits, and a register's clock can pass more than one such net: on the final database the clock of `u_ingress.g_splitter[17].value[3]` (319.0 ps at SS on the flow's extraction) passes 11 cells from the clock pin, one of them a split buffer (`clkbuf_branch5339`, on the clock input buffer's net), and that of `u_drain.item_mask[223]` (408.3 ps) 14 cells, three of them split buffers (on the input buffer's net, on `clknet_0_clk_regs` and on `clknet_1_0_0_clk_regs`), so the split moved the tree's balance by whole stages.
- electrical: 4 pins over the 320 ps slew limit at FF, worst `_45564_/A` at 324.1 ps.
- record: wire length 284,700 um against the recorded 277,390 um.

Own clock slew check (`make clock-slew-check CLOCK_SLEW_LEVELS=rpt_lane`, on this run's sign-off extraction): passes, 6,673 pins, worst 49.3 ps at SS (`u_drain.ln_data[286]`), no bank clock pin over 28.6 ps (r41: 10 pins over, worst 70.1 ps at bank 6's read clock). Own final layout check (`make lane-final-check`): utilization 58.2% (r41: 58.1%); the other seven checks pass, the channel-top rows' keep-out rule included.

Not run on this lane: the top, flat timing, IR, scan shift and the netlist checks.

Hold buffer area
----------------

On the r41 lane 1,743 of the 1,973 hold buffers (BUFx2 RVT, 143.8 um2 in all, 1.2% of the core) drive scan inputs. A tree stage run for this record at four threads with the platform's HB delay cells freed for hold repair only (`unset_dont_use` around `repair_timing -hold`) inserted 1,212 HB4xp67 cells (123.7 um2) where the same stage inserted 2,034 BUFx2 cells (148.3 um2): 24.6 um2 less, 0.21% of the core. It was judged at the tree stage only and is not in the flow.

Next
----

Fill the channel-top rows (done after the run, below); give every register the same number of split stages, for example by splitting one level of the tree only or by padding the branches that pass fewer split nets (the port skew); find what the channel-top rows or the new column nets take from bank 0's pin edge, where r41's ECO left none of its markers; then run the lane from the tree stage, sign-off and the top on it.

Repeatability
-------------

The groute stage, run again at eight threads on this run's tree database (which it read byte for byte), wrote a database of 34,416,175 bytes against the run's 34,416,159: every net's routing guides (layer and box, in order), the counts of nets, cells, guides and blockages, the block's properties and the stage summary are the same; what differs was again not traced, and whether the later stages repeat from the two was not run.

Final stage change after the run
--------------------------------

The branch's commit 17d6966 removes every placement blockage in the final stage before fill. Run on this lane's trimmed database (final stage, GDS and views again), sign-off's `lvs` then passed (7 of 7, `--only lvs`) and `drc` passed (3 of 3, `--only drc`, 322 s), and the lane's final layout check still passed its keep-out rule with fill in the channel-top rows. The other checks were not run again on that database.
