Top clock tree and global route, second pass
============================================

The top's tree stage (`flow/enza_rpt/cts.tcl`) and global route were run again from the placed top of record r20, with the lane views written from the lane's clock tree database (`TOP_LANE_VIEW_DIR=build/top_scratch/lane_views`), on four threads. Record r20 left 144 ps of clock slew at the tree stage and 175 ps at global route, against 50 ps at SS, and an input register `u_ingress.a_data` whose setup and hold from `in_data` sat within a few ps of each other. We then ran the whole top again with the re-floorplanned lane's views. Figures are from the stages' own reports, setup at SS and hold at FF, on estimated wires (placement at the tree stage, global routes after it). They rest on lane views written from a lane clock tree database, so they are estimates.

Clock slew
----------

The worst pins were all on one net of the register tree::

  143.6 clkbuf_leaf_11_clknet_registers_regs/A   clknet_3_0_0_clknet_registers_regs   BUFx12, 14 loads, 131 um half perimeter
  140.6 clkbuf_sram_1/A                          clknet_3_0_0_clknet_registers_regs
  120.1 pad11508/A                               clknet_leaf_1_clknet_registers        BUFx8, 3 loads, 240 um
  127.4 wire11506/A                              net11503                              BUFx16f (SLVT), 164 um

The tree builder stops its H-tree once a region holds fewer than 15 sink clusters (`Stop criterion found. Max number of sinks is 15`) and joins those clusters with one unbuffered net. In the spine such a region is about 70 by 45 um, and the SRAMs push its branch buffer to one side: the net above ran from x = 98 um to leaf buffers at x = 34 um on the far side of the first zone-map SRAM. Smaller clusters only made more regions of the same kind. The second cause was the clock gates, which the builder takes for macros and clusters by default across the whole spine (`Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 412.1 um`). Its long-wire repair then drove the ingress gate from the centre over 136 um with SLVT buffers, which also made that gate's tree scale from SS to FF unlike the rest. Neither the layer of the wire estimate nor the trunk's rule was at fault.

Changes in `flow/enza_rpt/cts.tcl` and `settings.mk`:

- Gates are clustered within 30 um (`TOP_GATE_CLUSTER_DIAMETER`), and the builder's long-wire repair is left out.
- Every net into leaf buffers or gates is cut into groups of at most 40 um half perimeter (`TOP_CLOCK_LEAF_SPAN`), each with a BUFx12 between the group's centre and the driver, so that every register gains the same one stage. 70 nets became 202 groups.
- The root buffer of each gated tree moves towards its gate (the gate's net reached 60 ps).
- Each lane branch starts beside the centre buffer and ends in a feed buffer for each lane halfway to its tap, since the centre net (140 um) and the net to both taps (130 um) read 53 and 73 ps.

The tree stage then read 49.6 ps at most, but global routes raised the worst pin to 56.3 ps (a cluster of 16 registers under a BUFx8 leaf buffer). A trial with BUFx12 leaf buffers moved the worst pin to a gate's net (60.0 ps, 47.4 ps at the tree stage), raised the registers' mean arrival by 16 ps and lost 9 ps of setup at global route, so the flow keeps the tree builder's BUFx8.

Port budgets
------------

The port budgets count from the register nearest the mean arrival (`at_mean_arrival`). The flow read the SDC with the tree before the new clock nets had parasitics, and the global route stage read it at start-up with none, so the reference was picked on a tree without wires. On the tree stage's database of record r20::

  without wires   reference u_merge.out_line_data[126]   0.0 ps from the mean
  with wires      the same register                      -42.3 ps at SS (551.7 against 594.0), -28.6 ps at FF (332.0 against 360.6)
  read again      u_slicer.g_entry[3].stored_data[35]    0.0 ps at both corners

Every input therefore looked 42 ps earlier at SS and 29 ps later at FF than sign-off sees it. Setup was judged 42 ps too kindly and hold 29 ps too harshly, and hold repair filled the `in_data` paths with buffers that then missed setup. Read again with wires, the same database gave `a_data[10]` a hold slack of +3.3 ps instead of -23.1 ps. The estimator also skips the nets of an ideal clock: with the SDC read before the clock was propagated, the mean read 378 ps instead of 575 ps.

The tree stage now propagates the clock, estimates the wires, balances the groups and only then reads the SDC. The top has its own global route script again (`flow/enza_rpt/global_route.tcl`), which differs from the common one only in that order, and the detailed route script reads the SDC once the wires are extracted.

The group balance now compares each gated group, and the free registers below the register tap, with the mean of all registers, which sign-off uses. It used the free registers' mean before, which lay 17 ps before the mean of all, and `in_ready` is a free register. On the global route database the ingress gate's registers still came 16 ps early at SS and 17 ps late at FF, since their tree has more wire than the rest. The input window of `a_data` is therefore narrow, and one hold buffer (BUFx2, 12 ps at FF and 27 ps at SS) is coarse for it.

Results
-------

.. list-table::
   :header-rows: 1

   * - build
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - clock slew (ps)
     - overflow
     - cells
   * - record r20, r21
     - cts
     - -15.6
     - -258.2
     - -5.5
     - 143.6
     - 
     - 41,387
   * - record r20, r21
     - groute
     - -21.0
     - -49.6
     - -50.6
     - 174.6
     - 0
     - 42,410
   * - this flow
     - cts
     - -11.4
     - -18.1
     - +4.9
     - 49.6
     - 
     - 39,445
   * - this flow
     - groute
     - -3.0
     - -8.1
     - +3.7
     - 56.3
     - 0
     - 39,763
   * - BUFx12 leaf buffers (trial)
     - cts
     - +2.4
     - 0
     - +4.6
     - 47.4
     - 
     - 40,184
   * - BUFx12 leaf buffers (trial)
     - groute
     - -11.9
     - -55.9
     - +2.6
     - 60.0
     - 0
     - 40,677
   * - new lane views, BUFx12 leaf buffers
     - cts
     - -1.6
     - -2.2
     - +2.5
     - 46.1
     - 
     - 40,086
   * - new lane views, BUFx12 leaf buffers
     - groute
     - -32.4
     - -199.2
     - +5.0
     - 52.2
     - 0
     - 41,127

The clock slew is the largest at any pin of the clock nets at SS. The tree stage inserted 7,828 hold buffers (5,246 in record r20), the worst of them on scan shift paths and SRAM inputs, and global route 323 more. The worst setup endpoints at global route are the input registers `u_ingress.a_data` from `in_data` with the old views. With the new views they are the enables of the merge unit's entry gates from `out_desc_ready` (-32.4 ps), whose gate clock pins sit about 240 ps ahead of the registers. The run with the new views was made with the whole top rebuilt from its floorplan (`build/topv2`), from the top's unchanged synthesis netlist.

Link registers
--------------

From `cts/taps.rpt`, a lane's arrival (its tap plus the insertion of its view) against its 619 link registers' mean, at the tree stage:

.. list-table::
   :header-rows: 1

   * - lane
     - SS offset, old views (ps)
     - FF offset, old views (ps)
     - SS offset, new views (ps)
     - FF offset, new views (ps)
   * - u_lane0
     - -9.0
     - +10.1
     - -2.7
     - +0.8
   * - u_lane1
     - -15.1
     - +7.1
     - -4.2
     - -2.4
   * - u_lane2
     - -12.1
     - +9.2
     - -1.7
     - -1.2
   * - u_lane3
     - -2.9
     - +13.2
     - +9.4
     - +4.8

The new lane's insertion scales from SS to FF as the top's tree does (217.8 to 129.3 ps, against 258.8 to 170.6 ps in the old views), so one tap delay now serves both corners.

Not checked
-----------

Setup at global route still misses by 3.0 ps with the old views and 32.4 ps with the new ones, and the clock slew on global routes is 56.3 and 52.2 ps, over 50 ps. The new views were not run with the builder's BUFx8 leaf buffers that the flow now keeps. No detailed route was run, and no sign-off run was made on these databases. The clock slew was read at SS on estimated wires, not at TT on extracted ones. The lane's own stages read their SDC in the same order as the top did before, in the common scripts, which this pass did not change.
