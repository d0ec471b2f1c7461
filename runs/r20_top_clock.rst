Top clock tree
==============

The placed top (`build/enza_rpt/place`, setup +27.6 ps and hold +10.1 ps with ideal clocks) was given its clock tree by `flow/enza_rpt/cts.tcl` (`make top-cts`, four threads). A trunk of BUFx12f runs from `clk` on the west edge along the spine's centre line to the die's centre, at most 70 um between buffers and outside every SRAM keep-out, under a rule of twice the spacing and three times the width. At the centre it feeds the register tap, from which the tree builder builds the tree of every top register and clock gate, and one branch on each side, which ends in a tap buffer beside each lane's clock pin. The SRAM clock pins are taken off before the tree is built and hung on it afterwards, each with its own buffer beside the nearest ungated leaf buffer.

Timing is from the stage's own reports, setup at SS and hold at FF with estimated wires. The lane figures rest on views written from the lane's clock tree database (see below), so they are estimates.

Tree builder with the tap nets listed
-------------------------------------

The first build passed the register tap and the 16 gated nets with `-clk_nets`. The tree builder then lost the clock's name and could not balance the gated trees::

  [INFO CTS-0033] Balancing latency for clock
  [WARNING CTS-0179] No paths found for pin u_zone.written\[337\]$_SDFFE_PN0P_/CLK.
  ... (over 1,000 such warnings)

Run without the list, it leaves the trunk alone, since each trunk net has one load, and balances the gated trees against the free registers. The script checks that every trunk net keeps its load, and builds the lane branches only after the tree.

Clock gates
-----------

Synthesis maps every gate to ICGx1. Each drives a gated tree of 270 to 704 registers, which came 230 to 290 ps after the gate's own clock pin at SS. The tree builder delayed the free registers to match, so every enable met its gate early in the cycle, and the path from `out_desc_ready` through the merge unit's head logic to `u_merge.g_lane[2].u_gate_entry.u_icg/ENA` missed setup by 206 ps. The gates are now ICGx5, and a gate whose registers arrive early on the free registers' mean gets delay stages in front of its clock pin (16 stages in the last build), which also gives its enable that much more of the cycle. All 16 gated groups then lie within 23 ps of the free registers' mean at SS and 11 ps at FF.

Lane views with ideal clocks
----------------------------

The lane's abstract of the placed lane has ideal clocks. Its clock pin carries every register clock pin of the lane (1,979 fF) and its clock tree path reads 0 to 1,563 ps. With those views the tap buffers drove 2 pF and the lanes' clock arrived at 1,321 ps against 558 ps at the link registers, so hold repair stopped after 14,319 buffers::

  [INFO RSZ-0032] Inserted 14319 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

No tap can be balanced against such a view, so the script leaves the taps unbalanced when the view's minimum clock tree path is zero. The top was instead built with views written in our scratch folder from the lane's clock tree database (`TOP_LANE_VIEW_DIR`), with estimated wires. Their insertion is 196 to 322 ps at SS and 132 to 209 ps at FF, taken at the midpoint. The lane's placed LEF is unchanged.

Lane taps
---------

A lane's link registers are the top registers that launch onto its inputs or capture its outputs through buffers and inverters only: 619 per lane (slice registers, credit and empty flags, the lane reset and the merge unit's receive registers). Each tap was padded until the mean of its SS and FF offsets was within 5 ps, three or four stages per lane. From `build/enza_rpt/cts/taps.rpt`:

.. list-table::
   :header-rows: 1

   * - lane
     - SS lane (ps)
     - SS links (ps)
     - SS offset (ps)
     - FF lane (ps)
     - FF links (ps)
     - FF offset (ps)
   * - u_lane0
     - 594.3
     - 607.8
     - -13.5
     - 384.0
     - 366.4
     - +17.6
   * - u_lane1
     - 593.4
     - 600.8
     - -7.4
     - 383.2
     - 364.4
     - +18.8
   * - u_lane2
     - 578.0
     - 589.6
     - -11.6
     - 374.7
     - 360.5
     - +14.3
   * - u_lane3
     - 577.3
     - 589.4
     - -12.1
     - 374.1
     - 361.4
     - +12.6

The lane's insertion shrinks from SS to FF by a factor of 0.66 and the top's tree by 0.60, so no single tap delay meets both corners. Balanced on the mean, two lanes stand 3 to 4 ps beyond the plan's 15 ps at FF. Stronger clock buffers of a faster flavor in the top's tree would bring the two ratios together.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - notes
   * - tap nets listed, ICGx1 (trial)
     - -189
     - -83
     - 7,206, stopped
     - gated trees unbalanced
   * - ICGx5, gates balanced (trial)
     - -0.6
     - +6.8
     - 8,717
     - earlier lane views, clock wires estimated on M6
   * - placed lane views
     - 
     - -480
     - 14,319, stopped
     - lane clock pin of 2 pF
   * - lane tree views (stage result)
     - -15.6
     - -5.5
     - 5,246
     - input register a_data between setup and hold

The stage took 415 s. Its worst paths run from `in_data` to the input register `u_ingress.a_data`, whose setup and hold both sit within 16 ps. The clock slew reads 144 ps at the input of one leaf buffer (`clkbuf_leaf_11_clknet_registers_regs/A`). Not done here: a check of the taps on the routed lane's views, which will replace the scratch ones.
