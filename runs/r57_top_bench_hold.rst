Top bench: outputs held until their transfer, and in_ready after a splitter write
=================================================================================

The interface says that an output holds its valid and data until its transfer or a reset (Enza-RPT interface, opening), and the top-level bench did not check it (verification note, Known weaknesses, before this record). The bench now keeps what each output port offered at an edge without its ready, and at the next edge requires the same offer: valid high and the same data, mask, range and job on the line port, the same 64 bits on the bypass port. A reset clears what it keeps. The bench also requires `in_ready` low at the eight samples after a splitter write's transfer, since the interface gives it low for the eight cycles after that transfer, and longer when an earlier beat is still in the input buffer (Enza-RPT interface, Throughput and latency). Where the splitter write came 40 or more cycles after the input's previous transfer, which the bench takes for an idle design, `in_ready` must be high again at the ninth sample; in the runs of the configuration that happens three times (twice in the latency run, once in the random run of seed 3). The stimulus is unchanged, so every run sends the same beats and readies as before.

Runs
----

Scratch runs outside the repository, on 2026-12-30, with the bench built by Verilator 5.046 as the case check builds it:

- RTL: all twelve runs of the sign-off configuration and both case files pass.
- A copy of the merge unit whose line output register loads in every cycle (`line_load` tied to 1): the workload run fails first at edge 772 on "line port: line of range 3 offered without a transfer, then valid 1, range 9, mask ff".
- A copy whose descriptor valid falls in the cycle after it rose, with or without the ready: the workload run fails first at edge 10,784 on "bypass port: descriptor 0000000014818a00 offered without a transfer, then valid 0".
- A copy of the ingress whose input stall leaves out the splitter write (`pin_stall` on opcodes 2 and 3 only): the workload run fails first at edge 11 on "in_ready high at sample 1 of the eight after a splitter write's transfer".
- A copy of the splitter unit whose `op_done` for a splitter write comes a cycle late (from a register on `split_write_last`): the latency run fails first at edge 573 on "in_ready still low at the ninth sample after a splitter write's transfer on an idle design". The random run of seed 3 passes on this copy, since its one idle splitter write no longer falls 40 cycles after a transfer, and the workload run passes, having none.

With the three checks in the bench as committed with this record:

- `signoff run signoff/enza_rpt.toml --only lock,design,bench,mutants,coverage -j 6` (signoff 1.6d, 284 s): 5 passed; bench 15 of 15, coverage passes, mutants pass with all 30 and all 20 caught and one more set aside by the command (the splitter SRAM's enable stuck at 1), figures 7.79 keys per cycle, latency 7, 26,297 cycles, as before. Runs at four threads with the first check alone (405 s) and with the first two (about 410 s) gave the same.
- `signoff run signoff/enza_rpt.toml --only gatesim -j 6` on the final netlists of record r53 (the r50 top with four r41 lanes): 24 of 24 passed (106 s; at four threads with the first check alone and with the first two, 176 s and 161 s, the same).

Verdict
-------

Landed. No fault of the design was found.
