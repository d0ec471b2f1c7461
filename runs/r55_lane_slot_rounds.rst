Lane bench: slot rounds, and lane mutant 1 caught
=================================================

Mutant 1 of the lane's draw survived both benches (record r54): at `rtl/rpt_lane_alloc.sv:206`, bit 1 of `slot[r] + 1'b1` stuck at 1 as the index of `range_waiting` in `waiting_next`, so that range 5 reads the waiting bit of slot 3 in place of slot 1, and of slot 2 in place of slot 0, when its even key closes a line and the odd key starts the next one. Where the read slot is still waiting and the next slot is free, the command then waits one cycle in the retry register. The plan names the cases that cost a lane a cycle (Enza-RPT plan, Throughput): two keys whose lines' only free position is in one bank, and a range whose next line slot is still waiting. The lane's pace in a case with neither should therefore not depend on whether the range's other slots are waiting. This record adds that check to the lane's bench.

Change
------

`tb/rpt_lane_tb.sv` gains `+test=slots` (described in the verification note, Lane bench): for every range and every start slot, a free round and a held round that differ only in whether the range's last two slots are waiting when eight commands go in back to back, the first of them closing the range's line so that the odd key starts the next slot, which is free in both rounds. The edges from the first send to the eighth slice credit must be equal. The bench counts each range's closed lines to know its slot, and can keep every line credit at the merge side. `signoff/rpt_lane.toml` lists `+test=slots` as a fourth run of the extra bench. The random and latency runs are unchanged: their generator calls are the same.

Runs
----

Scratch runs outside the repository, with Verilator 5.046, on 2026-12-30:

- RTL: `+test=slots` passes, 184 rounds in 15,560 cycles; on range 5 both rounds of every start slot took 9 edges.
- The sign-off command's mutant netlist of the lane (from its run of record r54) with the bench: mutant 1 fails on range 5 from start slots 0 and 3, the held round taking 10 edges against 9; mutants 6, 7 and 109 pass; the netlist with no mutant chosen passes.

`signoff run signoff/rpt_lane.toml --only lock,design,bench,mutants,coverage -j 4` (signoff 1.6d, 239 s), in the project's checkout with the bench and the configuration as committed with this record:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        15 of 15 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 97 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 237 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: survivor 6 (all): rtl/rpt_lane.sv:88: u_alloc.hold stuck at 0 in 'classify_busy || hold' ...
          note: survivor 7 (all): rtl/rpt_bank_ram.sv:12: u_banks.g_bank[0].u_bank.clk inverted at pin wclk of u_banks.g_bank[4].u_bank.u_macro
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
          note: survivor 109 (control): rtl/rpt_lane_drain.sv:215: '!head_token' stuck at 1 in 'pop && !head_token' ...
  SIGNOFF PARTIAL rpt_lane (not signed off): 5 passed

The draw is that of records r53 and r54. In mutants.csv, 28 of the 30 mutants over all modules are caught (r54: 27) and 19 of the 20 in control logic; mutant 1 is caught by `rpt_lane_tb.test=slots` and mutant 16 still by `rpt_lane_tb.test=latency`. By the top-level bench alone, which binds at a release, the figures stay at 26 of 30 and 19 of 20.

Verdict
-------

Landed. Three lane mutants survive both benches (6, 7 and 109; verification note, Known weaknesses), for which only reasoning was done. The slot check compares two rounds of the lane against each other, so it finds a cycle lost to a wrongly read slot but not a cycle that both rounds lose.
