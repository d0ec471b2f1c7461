Release runs on the rebuild of record r53 (the flow of r41 and r50)
===================================================================

Record r46 ran `signoff run --release` on a top built at r44's flow; no release run had been made at the flow of the landed top, r50. Record r53 rebuilt both levels from an empty build folder at that flow with every stage summary and printed sign-off figure of r41 and r50. This record runs the release checks on r53's databases (build v40), on 2026-12-30 with signoff 1.6d, each level with an output folder of its own, side by side.

Lane
----

`signoff run signoff/rpt_lane.toml --release -j 6 --out ...` at commit 056f929 (the lane bench with its slot rounds), 696 s:

::

  SIGNOFF FAIL rpt_lane (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

- `power` and `ir` end in an error: "power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero", the refusal of the locked negative `macro_mw` (README, Open). Under the release bars the pending rows do not hold them open, so they fail.
- `record` passes, 16 of 16, with the figures of r41 (setup +7.809 ps, hold +4.023 ps).
- `mutants` passes at its bars with the top-level bench alone, as a release counts them: survivors 1, 6, 7 and 16 over all modules (26 of 30) and 109 in control logic (19 of 20). The lane bench, which catches 1 and 16 (record r55), does not count at a release.
- A first lane release run was started at commit e598e78 and stopped before its bench step, since the lane bench's file was being edited in the same checkout; its output was discarded.

Top
---

`signoff run signoff/enza_rpt.toml --release -j 8 --out ...` at commit e598e78 (the top's bench, configuration and databases are the same at 056f929), 1,957 s:

::

  SIGNOFF FAIL enza_rpt (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

- `power` and `ir`: the same refusal, for `fakeram7_256x32`.
- `levels` fails since the lane's own run is not a pass ("build/signoff/rpt_lane/report.json says OPEN").
- `record` passes, 17 of 17, with the figures of r50 (setup +4.022 ps, hold +2.393 ps).

Verdict
-------

At the flow of the landed records, both levels fail a release only on what the command cannot run: `power` and `ir`, and at the top `levels`, which waits for the lane. Every other check passes at both levels, as in record r46.
