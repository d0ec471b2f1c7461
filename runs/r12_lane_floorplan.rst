Lane floorplan with one channel per bank
========================================

The lane of record r11 did not route. Its banks stood in facing pairs around four shared channels of 8.1 um, and each channel mouth carried about 290 signals of two banks. The registers of a pair sat in the channel, and their shared inputs (the read request, the entry broadcast of the write multiplexers) had pins in several channels. Since the banks block M1 to M4, the global router drew those nets straight across the banks, on no track, and the detailed router left 747 violations, 453 of them in the band below channel 1.

Change
------

- Every bank is R0 with a 6.48 um channel of its own in front of its pin edge. The row spans 118.8 um from the east edge.
- The channels hold no rows (`flow/rpt_lane/floorplan.tcl` cuts them), so every bank's registers stand in the band below it and each channel carries only the 146 signals of its bank.
- The lane RTL keeps a copy of the read request registers for every bank (`rtl/rpt_lane_banks.sv`, synthesis kept all 64), so no register drives the pins of two banks.
- The 512 write-mask pins share one tie per group of eight, which keeps 448 tie nets out of the channels.
- Entry p of `ln_data` lies under bank p and its channel, and the line control pins moved just west of the data pins.
- Each bank clock pin has its own buffer in the band, fed from the clock input buffer by a head buffer, two trunk buffers and one column buffer per channel.

The cells went from 27,088 to 26,861 at synthesis (`build/v2`, make FLOW_BUILD=build/v2). Utilization is 55.4% after placement, within 54 +- 4%, and the lane layout check passes all eight rules.

Clock wires
-----------

The first global route of the new floorplan left no overflow, but hold at FF read -39.8 ps. The bank clock pins were reached late, at 221 ps against 170 ps at their input registers::

     2    5.7   12.0   58.9  149.5 ^ clkbuf_macro_column_5/Y (BUFx24_ASAP7_75t_L)
     1   34.8    8.1   17.3  166.9 ^ clkbuf_macro_u_banks_g_bank_5__u_bank_u_macro_rclk/Y (BUFx24_ASAP7_75t_L)
               123.5   54.5  221.3 ^ u_banks.g_bank[5].u_bank.u_macro/rclk (fakeregfile_128x64)

The guides show why: the net to that `rclk` pin ran up the channel on M2 and M3 in zigzags, although clock nets are restricted to M4 and M5, and the branch's head net had 55 of its guide boxes on M2. The tree stage had estimated these wires on M5. Every clock net that drives buffers or clock gates, and every net of the bank branch, now has twice the width and spacing, and the branch starts at the clock input buffer. Hold at FF before repair went from -39.8 ps to +4.3 ps.

Repair at global route
----------------------

Repair on global-route wires reached +0.8 ps of setup and +10 ps of hold, but the incremental route of the changed nets drew some of them, clock nets among them, with long detours: -48.8 ps and -26.2 ps afterwards, and a clock slew of 107 ps. A full route after repair is more stable for the clock, but setup still moves by tens of ps between two routes of the same placement (a 100 um net from `u_alloc.hold` to the east banks is the usual worst path). So the flow repairs once on global-route wires and again on extracted wires in an ECO stage after the detailed route (`flow/common/eco.tcl`).

.. list-table::
   :header-rows: 1

   * - build
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - clock slew at SS (ps)
     - overflow
   * - r11, pairs, tree stage
     - +19.8 / 0
     - +9.1
     - 52.2
     -
   * - r11, pairs, global route before repair
     - -104.4 / -8,740
     - -32.2
     - 81.7
     - 1,389
   * - one channel per bank, tree stage
     - +12.8 / 0
     - +7.2
     - 68.6
     -
   * - the same, global route before repair, no wide clock rule
     - -99.2 / -16,723
     - -39.8
     -
     - 0
   * - wide clock rule, global route before repair
     - -79.4 / -4,635
     - +4.3
     -
     - 0
   * - wide clock rule, after repair and a second full route
     - -70.6 / -12,140
     - +7.2
     - 69.2
     - 8

Not checked here: the channels' vertical capacity after detailed routing, and the clock slew of 68.6 ps at one leaf buffer's input, whose driver the tree builder placed 20 to 50 um from its loads.
