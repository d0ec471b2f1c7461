Trial: clock leaf upsizing in the taps stage
============================================

Not landed. On the r44 top (record r44) the own clock slew check found three register clock pins of `u_slicer.g_entry[3]`'s gated leaf at 50.5 to 51.0 ps at SS, against the flow's 50 ps. The trim stage after the ECO can move a clock driver only to a faster flavour in place, and it had already moved the five slicer leaf buffers to SLVT. Commit 1cf2d0f let the taps stage, which runs before the ECO routes every net again, upsize any clock buffer whose net had a pin over 45 ps at SS on the routed wires (`TOP_CLOCK_LEAF_SLEW`), within its flavour and while the net into it stayed within the bound.

It ran in build v20 from r44's route stage (build v18, linked), at commit 1cf2d0f by `make top-gds LANE_ABSTRACT_FROM=final` at eight threads: taps 197 s, eco 2,478 s, mend 23 s, trim 66 s, final 145 s. The taps stage sized the lane branches as in r44 and then resized seven clock buffers::

  clock leaf clkbuf_leaf_76_clknet_registers_regs BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L: 55.5 to 44.0 ps at its loads
  clock leaf clkbuf_leaf_4_u_slicer.g_entry\[0\].u_gate.gated_clk BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L: 55.7 to 43.3 ps at its loads
  clock leaf clkbuf_leaf_4_u_slicer.g_entry\[1\].u_gate.gated_clk BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L: 48.6 to 42.0 ps at its loads
  clock leaf clkbuf_1_0_0_u_slicer.g_entry\[1\].u_gate.gated_clk BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L: 52.2 to 45.2 ps at its loads
  clock leaf clkbuf_leaf_4_u_slicer.g_entry\[2\].u_gate.gated_clk BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L: 56.1 to 43.6 ps at its loads
  clock leaf clkbuf_1_1_0_u_slicer.g_entry\[2\].u_gate.gated_clk BUFx12_ASAP7_75t_L to BUFx12f_ASAP7_75t_L: 45.2 to 42.5 ps at its loads
  clock leaf clkbuf_leaf_4_u_slicer.g_entry\[3\].u_gate.gated_clk BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L: 56.1 to 44.2 ps at its loads

After the ECO the worst clock slew at SS was 46.9 ps (r44: 56.1 ps), but the ECO ended at setup -0.3 ps and hold -4.8 ps at FF (r44: +7.2 and -0.7 ps) on the ingress's input paths from `in_data`, after 60 hold buffers (r44: 43). The trim stage moved 32 cells to a faster flavour for setup and 5 to a slower one for hold, and left `in_data[76]` into `u_ingress.a_data[76]` at -1.9 ps of hold. `signoff run signoff/enza_rpt.toml -j 8 --only slack,clocks` (own output folder) then read setup +6.9 ps at SS and hold -2.4 ps at FF on that path (1 of 17,534 endpoints), so the trial fails sign-off; port skew 45.1 ps and register clock pin slew 37.4 ps at TT passed. Which of the resized leaves moved those paths was not traced. The ingress's input paths bind in both directions (r43's worst setup path, r44's worst hold path), and `clkbuf_leaf_76_clknet_registers_regs` is a leaf of the register tree, whose arrivals also set the mean that the input delays count from, so a faster leaf can move both the paths' clock edge and their reference. The own clock slew and flat checks were not run on this trial.

Commit bf17d5b reverts the change, so the flow is again that of 91a1f9b and record r44 stands. A clock leaf upsizing that leaves the register tree's leaves (and so the input registers' clock) alone, or that runs before the tree stage's balancing, was not tried.
