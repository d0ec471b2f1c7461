Lane placement
==============

The lane was taken through synthesis, floorplan, grid, pins, global placement, scan stitching and placement with timing repair (`make lane-place`, four threads). Timing is from the placed database with ideal clocks and estimated wires, setup at SS and hold at FF, with 5% OCV, 10% on the banks, 30 ps setup and 8 ps hold uncertainty, and the scan flops in.

First placement
---------------

Setup met with +5.2 ps, but every one of the worst paths started at `rst_n`. The port drove the lane's synchronous resets directly, through a buffer tree of five cells::

  rst_n -> ... -> u_ingress.sl_empty   +5.2 ps (five cells, three of them buffers)

Besides the slack, this put every flop with a reset on a port path, and sign-off holds each register on a port path within 30 ps of the mean clock arrival. We registered the reset once at the lane port (`reset_n` in `rpt_lane`). The minimum reset length of four edges still covers the extra edge: the top's lane reset flop falls at the first edge, the lane's own at the second, and the lane's registers clear at the third.

Second placement
----------------

From `build/rpt_lane/place/summary.txt` and `timing.rpt`::

  setup_wns_ps 76.1
  setup_tns_ps 0.0
  hold_wns_ps 8.1
  cells 29013
  taps 2056
  slvt_pct 9.6
  utilization_pct 56

  Startpoint: sl_valid (input port clocked by clk)
  Endpoint: u_ingress.command_data[48]$_DFFE_PP_
    550.0  550.0 ^ input external delay
    ...    865.4 ^ u_ingress.command_data[48]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    76.1   slack (MET)

The worst path is now the slice FIFO's write from `sl_valid` (seven cells, fanning out to 74 loads through a BUFx10), and the worst register path in alloc has about 80 ps. Hold is met at FF with the flow's 10 ps margin, the closest endpoints being the banks' write data, which each need about 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - rst_n to every reset
     - +5.2
     - 0
     - +8.3
     - 29,108
     - 56.1%
   * - rst_n registered at the port
     - +76.1
     - 0
     - +8.1
     - 29,013
     - 56%

Not run here: clock tree, routing, parasitics, and the whole sign-off. The utilization check window is 50 to 58%, and the clock tree and hold buffers will add to the 56%.
