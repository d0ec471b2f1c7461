Top rebuilt on the routed lane's views, with the frozen RTL
==========================================================

The top of record r23 was built on the lane's tree-stage views and its taps were balanced to the midpoint of the view's clock tree paths; flat timing then found its link registers 121 to 146 ps ahead of each lane's mean clock arrival. Its netlist also failed the own reset check on the slicer's beat count. This run rebuilt the whole top from synthesis (`build/topv3`, eight threads, beside lane runs) with:

- the slicer's beat count reset (commit 6378972, the RTL freeze);
- the views of the routed lane of record r13, copied to `build/v3/lane_views` so that later lane runs could not start the top again. Each view now ends with the lane registers' mean clock arrival (305.8 ps at SS, 193.7 ps at FF in these views), and the tree stage balances the lane taps to it (commit c768251);
- a slew margin of 25% and a capacitance margin of 15% in the top's repair at global route;
- the ECO stage after routing (commit 75e5fe2 and later), with the views of the lane of record r14.

These views were written before the abstract stage read its extraction back from SPEF; read back, the lane's mean arrival is 312.2 ps at SS and 190.0 ps at FF, and the final lane of record r14 gives 309.2 and 187.5 ps. The LEF is the same file throughout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - clock slew (ps)
     - overflow or markers
   * - synthesis
     - 32
     - 
     - 
     - 
     - 27,129 cells
   * - place
     - 118
     - +34.6 / 0 (ideal clocks)
     - +10.3
     - 
     - 30,904 cells, 66%
   * - cts
     - 731
     - -7.6 / -7.6
     - +8.3
     - 71.3
     -
   * - groute, after repair
     - 333
     - -12.6 / -32.2
     - +3.2
     - 81.6
     - 0
   * - route
     - 2,268
     - +32.6 / 0 (stage report)
     - -42.1 (stage report)
     - 31.5
     - 0 markers

The tree stage's lane taps, against the view's mean arrival::

  lane insertion from its view: 305.8 ps at SS, 193.7 ps at FF
  lane      links    SS lane   SS links   SS off    FF lane   FF links   FF off
  u_lane0     619      568.0      586.1    -18.2      362.8      353.8      9.0
  u_lane2     619      567.9      583.3    -15.3      362.7      350.8     12.0
  u_lane1     619      565.9      579.8    -13.8      361.5      350.4     11.1
  u_lane3     619      566.0      581.5    -15.5      361.5      350.2     11.3

The offsets are opposite at the two corners, since the lane's view and the top's tree scale differently from SS to FF; the stage splits them.

The route stage's own report reads the extraction annotated in the session, and its hold figure (-42.1 ps on SRAM write data and scan inputs) was not seen by sign-off.

Sign-off before the ECO
-----------------------

`signoff run signoff/enza_rpt.toml --only slack,clocks,electrical` on the routed top, with the lane views of r13 written again with the extraction read back:

- setup -20.5 ps at SS (23 endpoints, `u_merge.entry_valid[3]` to `out_line_data`);
- hold -11.8 ps at SS on `scan_in[7]` to `u_slicer.sl_data[236]` (a top chain's first cell) and -6.3 ps at FF on `out_line_ready` to `out_line_valid`;
- 2 pins over the slew limit at SS (334 ps), from 34 in r23;
- port skew 66.5 ps at SS against 50 ps: 29 of 906 port registers, the `u_merge.desc_out` registers, arrive late.

The scan feed-throughs that failed in r23 pass.

ECO
---

The ECO stage read the same extraction back from SPEF (setup -20.5 ps, as sign-off) and repaired 38 slew violations (12 buffers, 11 cells resized), setup (2 buffers, one pin swap) and hold (48 buffers), inside an incremental global route (no overflow). Every wire was then drawn again from the guides: 12,858 markers after the first iteration and none after the seventh. A first run of this ECO reached that point and then stopped on an edit of the script made while it ran, before writing its database, and was run again.

The ECO's own report, its extraction read back from SPEF: setup +4.8 ps at SS, hold +5.0 ps at FF, no router marker, 38,745 cells.

Whole sign-off run
------------------

The final stage filled the ECO's database and the GDS was streamed with the lane GDS of record r14. `signoff run signoff/enza_rpt.toml -j 12 --record` was run whole twice: the first failed on three pending rows that nothing failed any more (slack, electrical, macros) and on port skew, which was not listed; with the rows changed, the second ended::

  SIGNOFF OPEN enza_rpt (not signed off): 25 passed; open: ir, drc, clocks, levels

.. list-table::
   :header-rows: 1

   * - check
     - r23
     - this run
   * - setup at SS
     - -58.6 ps (scan feed-throughs), -0.7 ps functional
     - +4.8 ps, pass (+105.5 ps at TT, +156.1 ps at FF)
   * - hold, worst corner
     - -46.1 ps at FF
     - +3.5 ps at FF, pass
   * - slew, capacitance
     - 34 pins over at SS
     - pass
   * - clock pin slew at TT
     - pass
     - 43.6 ps, pass
   * - port skew at SS
     - pass
     - 67.1 ps against 50 ps: 29 of 906 port registers, the `u_merge.desc_out` registers
   * - macros
     - fail, tree-stage LEF
     - pass
   * - routing, LVS
     - pass
     - pass, no router marker
   * - DRC (kit deck, sampled windows)
     - 2 markers
     - 4 markers: M4.S.1 twice at (370.13, 52.67) um, M4.S.2 twice at (371.8, 56.57) um
   * - static IR drop
     - 3.71% VDD, 3.50% VSS
     - 3.71% VDD, 3.51% VSS, against 2.0%
   * - power (TT, workload)
     - 328.5 mW
     - 328.5 mW, 311.8 mW of it macro power
   * - cells, placed and synthesized
     - 43,088 / 27,085
     - 38,745 / 27,122 (all levels 123,057 placed)

The `u_merge.desc_out` registers stand at the east edge, beside their ports. Their clock passes `clkbuf_group10654` (66.8 ps) and `clkbuf_leaf_57` (62.8 ps) after the register trunk, where other leaves take 30 to 40 ps a stage: `clkbuf_3_7_1` at x = 241 um drives the group buffers over a net that spans 85 um, and `clkbuf_group10654` at x = 327 um drives two leaves at x = 411 um over another 85 um. They arrive 67 ps after the port registers' mean at SS. The tree stage bounds only the leaf nets' span (40 um), and the ECO repairs data paths only.

The IR drop counts each lane with its own run's 72.5 mW, whose eight banks count 7.5 mW each (the kit model's 5.5 mW and the limits' `macro_mw` of 2.0 added), where the architecture sets 2.0 mW a bank. With the banks at 2.0 mW, the lanes would draw about 176 mW less; if the drop scaled with the current, it would be about 1.7%. That figure is an estimate by scaling, not a run.

Own checks on the routed top
----------------------------

- `make top-layout-check slvt-check OWN_STAGE=final`: 41 of 41 checks pass; outline 423.792 x 211.680 um, ratio 2.0020; 32 top chains of 8,251 flops, longest 258; SLVT 4.7% at the top and 8.7% in the lane.
- `reset-xcheck-netlist-top` and `latency-check-netlist-top` on the final netlists of both levels: pass (largest block latency 7 edges). The same checks with the RTL top and the final lane netlist pass too.
- `make flat-timing FLAT_SOURCE=signoff`: every lane budget holds in all four placements, and setup and hold are those of the levels (the lane's -89.1 ps setup inside the lane). The top's link registers now stand close to each lane's mean:

.. list-table::
   :header-rows: 1

   * - session
     - top link registers' mean offset, by lane
     - range
     - top registers over 15 ps
   * - func, SS
     - -6.8, -1.2, -3.9, +4.3 ps
     - -23.5 to +34.1 ps
     - 22, 6, 19, 3 of 621
   * - func, FF
     - -14.0, -8.4, -12.5, -6.3 ps
     - -22.9 to +21.2 ps
     - 231, 69, 105, 1 of 621

  (in r23: 121 to 146 ps early at SS). The check still fails: the window of 15 ps also holds the lane's own port registers, which the lane's limits let spread 50 ps (48.2 ps at SS), and a few hundred top registers at FF, where the taps' split between the corners leaves them 6 to 14 ps early on average.
