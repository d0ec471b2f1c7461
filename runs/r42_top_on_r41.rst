Top rebuilt on the lane of record r41
=====================================

The lane of record r41 has the tree stage's dummy-load fix, so its timing views changed (mean register clock arrival 310.43 ps at SS and 193.16 ps at FF, against 305.27 and 187.59 ps in r37) while its LEF stayed byte for byte the same. This record is the make rebuild of the top on those views, with the mend stage of r41 between the ECO and the trim stage. The top's own scripts are those of record r38.

It ran in build v15, which holds the r41 lane and a copy of the r38 top (build v14), with `make top-gds LANE_ABSTRACT_FROM=final` at eight threads, beside a rebuild of both levels from an empty build folder (record r43). The LEF was unchanged, so the top restarted at placement. Its global placement and scan stitch are therefore those of record r33, made on the views of the r32 lane (build v14 descends from the r33 build folder, records r36 and r38): global placement is timing-driven and reads the lane's views and the SDC, but did not record them as inputs. A rebuild from an empty build folder (record r43) ran it on the r37 views and placed the top differently from there on, which showed the hole; commit 604de21 adds the views and the SDC to its record, so make now runs the top again from global placement, and these figures are not what make rebuilds at that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - place
     - 140
     -
     -
     - 31,929 cells
   * - cts
     - 2,038
     - -32.6
     - +6.0
     - 40,641 cells
   * - groute
     - 795
     - -0.8
     - +3.4
     - no overflow, 41,511 cells
   * - route (extracted)
     - 3,058
     - +11.8
     - -3.9
     - no router marker
   * - eco
     - 3,257
     - +4.2
     - +0.9
     - slew and capacitance repair: 10 buffers on 25 nets and 19 cells resized; setup repair resized 39 cells (32 of them to another flavour); 49 hold buffers, route again from the guides to 0 markers
   * - mend
     - 32
     -
     -
     - no marker in the ECO's report, so the ECO's database, extraction and report were passed on unchanged
   * - trim
     - 67
     - +5.2
     - +4.2
     - 6 cells to a faster flavour, 1 to a slower one (the launching register `u_slicer.sl_data[174]` to RVT for `u_ingress.b_data[235]/SI`, +11.8 ps after the move)

Sign-off
--------

`signoff run signoff/enza_rpt.toml -j 8 --record`, whole (1,812 s)::

  OPEN  power        0 of 1 items passed, 534 s
  OPEN  ir           0 of 1 items passed, 534 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN enza_rpt (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check that the command can run passes; `levels` follows the lane's run (record r41), which is open only on `power` and `ir`. The release run was not repeated.

.. list-table::
   :header-rows: 1

   * - check
     - r38 (on the r37 lane)
     - r42 (on the r41 lane)
   * - setup at SS
     - +12.1 ps
     - +4.8 ps (`in_cfg` into `u_ingress.in_ready/D`)
   * - hold, worst corner
     - +4.1 ps at FF
     - +4.2 ps at FF (`u_merge.g_lane[0].data_received[447]` into `u_merge.g_lane[2].data_received[293]/SI`)
   * - port skew at SS
     - 41.1 ps
     - 41.9 ps
   * - register clock pin slew at TT
     - 55.1 ps
     - 54.3 ps (`u_slicer.g_entry[1].stored_data[153]`), at most 60
   * - routing markers, kit DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - cells, SLVT
     - 42,425, 4.2% (1,781)
     - 41,924, 4.2% (1,772)

Own checks on the final databases of r41 and r42, run from the main checkout with `LANE_ABSTRACT_FROM=final`:

- `make flat-timing FLAT_SOURCE=signoff`: every lane budget is met in all four placements (tightest at SS in func: 409.8 of 450 ps inside `u_lane2` at `sl_valid`, 479.8 of 550 ps outside `u_lane0` at `sl_row[5]`). Func setup +7.8 ps at SS, hold +1.0 ps at SS and +4.2 ps at FF; shift setup and hold pass. The 15 ps window on the average of the top's link registers misses four times, so the check fails: func at FF lane 1 (-16.1 ps), shift at SS lane 0 (+16.8 ps), shift at FF lane 1 (-23.6 ps) and lane 2 (-15.0 ps). Func at SS holds (-5.7 to +7.9 ps). In r38 only shift at FF lane 1 missed (-17.9 ps). The views of `make views` put the lane taps at SS at 214.6, 231.7, 231.1 and 215.5 ps (r38: 230.2 to 233.7 ps), so lanes 0 and 3 now stand 16 to 17 ps earlier than lanes 1 and 2. The cause is the tree stage's tap balance (`cts/taps.rpt`): it adds a delay stage to a lane tap only while the lane's offset from its link registers, averaged over SS and FF and with the 15 ps lead, lies more than `TOP_TAP_TOLERANCE` (5 ps) early. With the r41 views, lanes 0 and 3 stood 4.8 and 3.6 ps early on the estimate and got no stage, while lanes 1 and 2 got one each and ended 3.7 and 5.0 ps late; in r38 all four had a stage. The 8.5 ps spread on the estimate became 16 to 17 ps at SS on the routed top. A tolerance below the smallest stage's step, or a stage on every tap sized to the offset, would narrow it; neither was run.
- `make clock-slew-check`: fails at both levels in every corner and mode. Top: 5 register clock pins over 50 ps at SS (r38: 7), all on the leaf of `u_slicer.g_entry[1]`'s gated clock, worst 63.0 ps at SS, 54.3 ps at TT and 50.7 ps at FF; no tree, gate or macro pin is over (worst tree pin 48.6 ps). Lane: as in record r41, 10 pins over at SS, worst 70.1 ps.
- `make ir-own`: lane 0.318% VDD, 0.282% VSS; top 1.455% VDD, 1.360% VSS; both pass, and the sum of the worst rails is 1.773% against 2.5%.
- `make scan-check-top OWN_STAGE=final`: 112 chains, longest 260, pass.
- `make sim-checks-netlist NETLIST_RUNS=top` with the final databases of both levels: reset check and latency (7) pass.
- `make top-layout-check OWN_STAGE=final`: every check passes but the splitter SRAM's pin edge (east, MY, facing 480 of its connected cells, with 806 beyond its west edge), as in r38. `make slvt-check OWN_STAGE=final`: 4.2% in the top (1,772 of 41,924), 9.8% in the lane (3,001 of 30,734).
- `make lane-pins-check`: 17 of 17 on the r41 LEF and the r42 DEF.
- `make -j2 views`: every view of both levels written and read back. `make views-selftest`: pass.

The layout picture runs/enza_rpt_final.png was drawn from this database.

Tap balance trial
-----------------

One change to the tap balance was tried at the tree stage only, in build v18 on the r41 views with the global placement run again at commit 604de21 (gplace 319 s, scan 13 s, place 138 s, cts 2,194 s), and not landed: in a round where any lane tap is early by more than the tolerance, every early lane tap gets a stage, and a stage that leaves its lane farther from its links than none is taken out again. The stage's report::

  cts: no stage for u_lane0, -1.9 ps left
  cts: no stage for u_lane2, -5.5 ps left
  cts: pad16348 BUFx6f_ASAP7_75t_L for u_lane1, 4.6 ps left
  cts: no stage for u_lane3, -3.4 ps left

The lanes still spread over 10.1 ps on the estimate (r42: 9.8 ps), since the smallest stage of the pad list moves a lane by more than the offsets that are left, so every stage but lane 1's was taken out. Closing the spread needs a finer step than a whole stage, such as sizing each lane's own tap buffer; that was not tried.
