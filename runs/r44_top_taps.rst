Top rebuilt with the taps stage
===============================

This record is the top of build v18, run by make at eight threads on the views of the r41 lane with the flow of commit 91a1f9b: global placement again (it records the lane's views and the SDC since commit 604de21), a whole global route after repair at groute and a fresh global route at the ECO (commit 589bb3f), the new taps stage between route and ECO (commits a132385 and 91a1f9b), and a trim setup margin of 6 ps (commit bb4746f). Its lane is r41's (build v15, linked).

Build v18 ran in a worktree at each of those commits in turn. Global placement, scan stitch and placement ran at 604de21 and the tree stage at 604de21 too, whose inputs are the same as 91a1f9b's for those stages (every one of their records is unchanged from 604de21 to 91a1f9b); groute and route ran at 589bb3f, whose route inputs are also unchanged. The taps stage first ran at a132385 (seven LVT sizes, no flat bias): it left lane 0 at 14.5 ps of the window on its own reading, so the ECO it had started was stopped, the sizes and the bias of commit 91a1f9b were added, and taps, eco, mend, trim and final ran again at 91a1f9b. A rebuild of this top from an empty top folder at 91a1f9b (build v19, on the same lane) gave the same databases byte for byte; see the end of this record.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - gplace, scan, place
     - 319, 13, 138
     - +2.8 (place)
     -
     - 31,871 cells
   * - cts
     - 2,006
     - -33.6
     - +8.1
     - 40,088 cells
   * - groute
     - 528
     - -5.2
     - +2.6
     - no overflow, 40,928 cells
   * - route (extracted)
     - 2,597
     - +6.0
     - -7.4
     - no router marker
   * - taps
     - 236
     -
     -
     - lane branches sized (below); no delay stage removed
   * - eco
     - 2,448
     - +7.2
     - -0.7
     - slew repair: 29 buffers on 41 nets and 16 cells resized; setup repair removed 3 buffers and swapped pins on 3 cells; 43 hold buffers; fresh global route (no overflow) and detailed route to 0 markers; 41,632 cells
   * - mend
     - 25
     -
     -
     - no marker in the ECO's report, so its database, extraction and report were passed on unchanged
   * - trim
     - 52
     - +7.2
     - +2.5
     - 6 cells to a faster flavour (5 clock leaf buffers to SLVT for clock slew, 1 inverter for slew), 1 to a slower one (`input14526` to RVT for hold at `u_ingress.a_cfg/D`)
   * - final
     - 177
     -
     -
     - fill, DEF and GDS

The taps stage's report (`taps/taps.rpt`; offsets are the top's link registers' mean less the lane's mean, less the flat bias of 1.7 ps at SS and 0.8 ps at FF; the buffers are feed/tap/delay stage)::

  lane      func shift   func SS   func FF  shift SS  shift FF   slew  buffers
  u_lane0    621    95       5.5      -8.5      24.8       0.6   29.2  BUFx12f_L/BUFx12f_L (before)
  u_lane1    621    95      -0.8     -12.7       9.0     -12.2   21.0  BUFx12f_L/BUFx12f_L/BUFx6f_L (before)
  u_lane2    621    95       3.0      -9.6       6.5     -10.1   26.7  BUFx12f_L/BUFx12f_L/BUFx6f_L (before)
  u_lane3    621    95       9.8      -6.5      18.9      -4.3   21.0  BUFx12f_L/BUFx12f_L (before)
  u_lane0    621    95      -7.1     -11.8      12.2      -2.7   29.9  BUFx10_R/BUFx3_L (after)
  u_lane1    621    95      -0.9      -9.9       8.9      -9.4   23.5  BUFx6f_L/BUFx6f_L/BUFx6f_L (after)
  u_lane2    621    95       1.8      -7.7       5.3      -8.2   29.2  BUFx6f_L/BUFx6f_L/BUFx6f_L (after)
  u_lane3    621    95      -0.5      -8.6       8.6      -6.4   39.3  BUFx3_L/BUFx12f_L (after)

Before the stage, lane 0 stood at +24.8 ps and lane 3 at +18.9 ps in shift at SS; the tree stage had given them no delay stage, as in record r42. A slower branch moves a lane's offsets more at SS than at FF, so lane 0's four offsets, which spanned 33.3 ps, span 24.0 ps after sizing. With the seven LVT sizes of commit a132385 and no bias, the stage had left lane 0 at 14.5 ps on its own reading, which is 15.3 ps in the flat run's terms.

Sign-off
--------

`signoff run signoff/enza_rpt.toml -j 8 --record`, whole, from the main checkout with `LANE_ABSTRACT_FROM=final` (1,404 s)::

  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  OPEN  levels       0 of 1 items passed
  SIGNOFF OPEN enza_rpt (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check that the command can run passes, as in r42; `levels` follows the lane's run (record r41), open only on `power` and `ir`, which the command cannot run (signoff/pending).

.. list-table::
   :header-rows: 1

   * - check
     - r42
     - r44
   * - setup at SS
     - +4.8 ps
     - +9.9 ps (`out_desc_ready` into `u_merge.g_lane[0].u_gate_entry.u_icg/ENA`)
   * - hold, worst corner
     - +4.2 ps at FF
     - +2.0 ps at FF (`in_cfg` into `u_ingress.a_cfg/D`; +4.7 ps at SS)
   * - port skew at SS
     - 41.9 ps
     - 44.8 ps (at most 50)
   * - register clock pin slew at TT
     - 54.3 ps
     - 41.2 ps (`u_decide.entry_max[5]`), at most 60
   * - routing markers, kit DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells (buffers and ties aside), SLVT
     - 41,924, 4.2%
     - 41,632 (25,409), 4.3% (1,778)
   * - cell area, wire length
     - 6,147.3 um2, 675,317 um
     - 6,126.5 um2, 677,400 um

The release run (`--release`, its own output folder) is reported at the end of this record.

Own checks
----------

On the final databases of r41 and r44, from the main checkout with `LANE_ABSTRACT_FROM=final`:

- `make flat-timing FLAT_SOURCE=signoff`: passes in every mode and corner, the window included. Func at SS setup +7.8 ps, hold +2.9 ps; at FF hold +2.6 ps; shift at SS hold +16.4 ps, at FF +7.7 ps. The top's link registers stand on average, from each lane's mean: func at SS -8.3, -0.6, +2.1, -0.9 ps (lanes 0 to 3), func at FF -12.2, -9.7, -7.3, -8.7 ps, shift at SS +11.1, +7.9, +5.9, +7.0 ps, shift at FF -3.1, -10.2, -7.6, -7.2 ps, all within 15 ps (r42: four outside). Against the taps stage's readings after sizing, the flat run differs by -1.2 to +0.8 ps (lane 0: -8.3 against -7.1, -12.2 against -11.8, +11.1 against +12.2, -3.1 against -2.7), after the ECO routed the branches again.
- `make clock-slew-check`: fails. Top: 3 register clock pins over 50 ps at SS (r42: 5), worst 51.0 ps at `u_slicer.g_entry[3].stored_data[158]`; TT and FF pass (41.2 and 37.5 ps); no tree, gate or macro pin is over. Lane: as in record r41, 10 pins over at SS, worst 70.1 ps.
- `make ir-own`: top 1.455% VDD, 1.360% VSS, lane as in r41; both pass (1.773% for the two levels against 2.5%).
- `make scan-check-top OWN_STAGE=final`: 112 chains of 29,017 flops, longest 260, 553 shift cycles, pass.
- `make sim-checks-netlist NETLIST_RUNS=top` on both final databases: reset check and latency (7 edges) pass.
- `make top-layout-check OWN_STAGE=final`: every check passes, the splitter SRAM's pin edge among them (485 of its connected cells beyond its pin edge, 800 beyond the other, within the check's 25% margin; r42: 480 and 806, over it). `make slvt-check OWN_STAGE=final`: 4.3% in the top (1,778 of 41,632), 9.8% in the lane.
- `make lane-pins-check`: 17 of 17 on the r41 LEF and the r44 DEF.
- `make -j2 views` and `make views-selftest`: pass. The top's views give a mean register clock arrival of 547.24, 410.94 and 333.31 ps at SS, TT and FF, and lane taps at SS of 233.5, 233.5, 235.3 and 228.6 ps (r42: 214.6 to 231.7 ps).

The layout picture runs/enza_rpt_final.png was drawn from this database.

Release runs
------------

`signoff run signoff/enza_rpt.toml -j 8 --release`, whole, in its own output folder (1,502 s): SIGNOFF FAIL, 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults. Under the release bars a pending row holds nothing open, so the three items that the command cannot run (power and ir) or that follow the lane's run (levels) fail; every other check passes, `lock` and `record` among them. The lane's release run on r41 (`signoff run signoff/rpt_lane.toml -j 4 --release`, 749 s) ended the same way: SIGNOFF FAIL, 26 passed; failed: power, ir. Both as on records r37 and r38.

Rebuild from an empty top folder
--------------------------------

A clean clone at commit 91a1f9b with an empty top folder (build v19, its lane folder linked to build v15's r41 lane) ran `make top-gds LANE_ABSTRACT_FROM=final` at eight threads in 7,751 s: synth 31, floorplan 11, swap 11, pdn 14, pins 10, gplace 163, scan 11, place 109, cts 1,925, groute 511, route 2,191, taps 175, eco 2,341, mend 24, trim 50, final 154 s, with GDS. Every stage's database (floorplan to final), the synthesis netlist, the final DEF and the stage summaries compared with `cmp` are equal to build v18's, and so are the taps stage's and the tree stage's reports. The GDS has the same length and differs in 1,260 bytes, all inside BGNLIB and BGNSTR records (6 and 1,254 bytes), which hold the library's and the structures' dates (read with a short script). So make at this flow gives the r44 top from nothing on the r41 lane; the lane itself was not rebuilt from nothing at this flow (record r43 did so at an older flow, byte for byte). Sign-off was not run on build v19, since its databases are r44's.

Commits 8bda386 and 1792035 change only comments of the taps stage. `make top-gds LANE_ABSTRACT_FROM=final` at 1792035 on build v18 ran the taps stage again (176 s) and wrote the same database byte for byte, and the mend stage again (23 s, its pass-through copy; see the README), with every later database unchanged, so the r44 figures hold at that commit.
