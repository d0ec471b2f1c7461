Lane bench: the lane checked at its own links, and the lane's mutant survivors
==============================================================================

The lane was verified only through the top-level bench, which never sends the lane an odd row ID, a range flush of a range of `NUM_RANGES` or more, or a splitter load to an index of `NUM_SPLITTERS` or more. Mutant 16 of the lane's draw (the odd key's row bit 0 stuck at 1) survived for that reason (record r53). This record is the lane's own bench, `rpt_lane_tb` in tb/rpt_lane_tb.sv (described in the verification note, Lane bench), and the sign-off command's function checks of the lane with it as an extra bench.

Function checks of the lane
---------------------------

`signoff run signoff/rpt_lane.toml --only lock,design,bench,mutants,coverage -j 4` on 2026-12-29 (signoff 1.6d), in the project's checkout with the bench and the configuration as committed with this record:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        15 of 15 items passed, 85 s
  PASS  coverage     3 of 3 items passed, 85 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 244 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: survivor 1 (all): rtl/rpt_lane_alloc.sv:206: bit 1 of 'slot[r] + 1'b1' stuck at 1 ...
          note: survivor 6 (all): rtl/rpt_lane.sv:88: u_alloc.hold stuck at 0 in 'classify_busy || hold' ...
          note: survivor 7 (all): rtl/rpt_bank_ram.sv:12: u_banks.g_bank[0].u_bank.clk inverted at pin wclk of u_banks.g_bank[4].u_bank.u_macro
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
          note: survivor 109 (control): rtl/rpt_lane_drain.sv:215: '!head_token' stuck at 1 in 'pop && !head_token' ...
  SIGNOFF PARTIAL rpt_lane (not signed off): 5 passed

The draw is the same as record r53's (it follows the RTL's text, which did not change). In mutants.csv, 27 of the 30 mutants over all modules are caught (r53: 26) and 19 of the 20 in control logic (r53: 19). Mutant 16 is caught by `rpt_lane_tb` +test=latency, the first run that the command lists for it. By the top-level bench alone, which is what binds at a release, the figures stay at 26 of 30 and 19 of 20.

What the bench found
--------------------

On the RTL, +test=random at seeds 1 and 2 checked 1,347 and 1,391 lines and 239 and 215 tokens, and every probe of +test=latency saw `ln_valid` rise 6 edges after the slice FIFO write of the keys that closed the line, the figure that the interface gives. No check of the bench failed on the RTL.

To see it fail, its three runs were built against the sign-off command's mutant netlist of the lane (the files of the mutant check's folder, built with Verilator outside the repository) and run with each of the 150 mutants that the netlist can switch on (the 50 of the draw among them), one at a time: 142 were caught by this bench alone. The eight it did not catch are 1, 6, 7, 12, 63, 79, 92 and 109. Run the same way, the top-level bench's runs catch 12, 63 and 92; 79, which is not in the draw, was caught by neither, and was not looked into further.

The four survivors
------------------

- 1: range 5's `waiting_next` reads the waiting bit of slot 3 in place of slot 1, and of slot 2 in place of slot 0, when the odd key starts the range's next line. Scratch runs of the top-level bench outside the repository, with a monitor on lane 0, found the case (the next slot free and the slot read in its place still waiting) in every long run, in some range: 130 times in the workload run. Where the mutant meets it, the command waits one cycle in the retry register, which then takes the odd key's slot from the range's advanced slot pointer and reads the right bit. Compared with the run without the mutant, this moved the edges at which a few beats were taken in the workload run, and in a run of back-to-back split blocks it swapped lines of different ranges at the line port, both of which the interface leaves free. No test in the project fails on it.
- 6: `sl_empty` leaves out the retry register. By reasoning, not proved: a command waits there only while a slot of its range is still waiting to be read (then the drain holds the line in its queue or has its credit out), while two open lines meet in one bank, while eight tokens are queued, or while a flush of every range has more than one open line. In each case `sl_empty` is low for another reason.
- 7: bank 4's write clock inverted, so each write lands half a cycle early with the same address and data. By reasoning only: a slot is never read in a cycle in which it is written (Enza-RPT interface, Where requests meet), so no read sees the difference.
- 109: a token's pop also reads the banks. By reasoning only: the line register masks each entry with the item's mask, which is zero for a token, so the data read never reaches `ln_data`.

Not run
-------

The lane's gate-level runs, layout and the rest of its sign-off were not run again: the extra bench changes no RTL, netlist or layout, and the sign-off command runs an extra bench only in its coverage and mutant checks.
