Top hold mended by the trim stage on the routed top of record r33
=================================================================

Record r33 ended SIGNOFF FAIL on one hold endpoint at FF: `in_cfg` into `u_ingress.hold$_SDFF_PN0_/D`, -3.3 ps. Its capture clock arrives 64 ps after the registers' mean arrival, which the input's budget counts from. The ECO stage's hold repair had met it before its new route moved it to -7.7 ps at the stage's estimate, and the trim stage after it only moved cells to faster flavours.

Change (commit 2baf42e): the trim stage gained a hold step. An endpoint short of `FLOW_TRIM_HOLD_MARGIN` (2 ps at both levels) at the fast corner moves the cells on its data path down a flavour of the same footprint (SLVT to LVT, LVT to RVT), the cell with the most setup slack first; a move that leaves a setup path through the cell short of the setup margin (3 ps) is taken back. Placement and wires stay as they are.

Run
---

The top's trim, final and GDS stages ran again by make at eight threads (`make top-gds LANE_ABSTRACT_FROM=final`) in a copy of the r33 build folder (build v12), on the ECO database of r33 and the views of the r32 lane. The lane's view files were held as they stood with make's `-o` for this run, since the changed trim script is also an input of the lane's trim stage and the lane was not rebuilt for it.

The stage moved three cells on the path, `input14530` (BUFx2, LVT to RVT), `_39698_` (AOI21x1, SLVT to LVT) and `place10083` (BUFx2, LVT to RVT). Its own hold at the fast corner went from -6.8 ps to +1.2 ps, setup at the slow corner stayed +15.2 ps, and the 583 clock buffer swaps of r33 came out the same.

Sign-off
--------

`signoff run signoff/enza_rpt.toml -j 6 --record`, whole, after the pending row of the hold miss was taken out::

  OPEN  power        0 of 1 items passed, 437 s
  OPEN  ir           0 of 1 items passed, 437 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail rpt_lane: build/signoff/rpt_lane/report.json says OPEN
  SIGNOFF OPEN enza_rpt (not signed off): 25 passed; open: power, ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The `in_cfg` path now reads +4.7 ps at FF. The worst hold at FF is +2.9 ps, from `u_slicer.sl_data[174]` into the scan input of `u_ingress.b_data[235]`, in both modes; setup stays +11.7 ps at SS. Every other figure is that of r33, since only three cells changed flavour.

Not run on this database: the own checks (their r33 results stand for the same placement and wires, with three cells of another flavour) and the flat timing.
