Top placement
=============

The top was synthesized with the lane as a black box and placed with the four lanes as abstracts of the placed lane (`make top-place`, four threads). Timing is from the placed database with ideal clocks and estimated wires, setup at SS and hold at FF, with 5% OCV, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty, and the scan flops in.

First placement
---------------

Setup met, but only by 3.2 ps, on the path from the stream's valid to the `in_ready` flop::

  Startpoint: in_valid (input port clocked by clk)
  Endpoint: u_ingress.in_ready$_DFF_PN0_
    650.0  650.0 v input external delay
     21.4  673.5 v input9736/Y (BUFx2_ASAP7_75t_L)
     46.0  719.6 v _40226_/Y (AND2x2_ASAP7_75t_R)
     38.4  758.0 v place7247/Y (BUFx6f_ASAP7_75t_L)
     52.6  810.5 v _40227_/Y (OA21x2_ASAP7_75t_R)
     42.5  853.0 v _40229_/Y (AO21x1_ASAP7_75t_R)
     23.9  876.9 ^ _40467_/Y (INVx1_ASAP7_75t_R)
     37.3  914.2 ^ _40468_/Y (OA21x2_ASAP7_75t_R)
     27.6  941.9 ^ u_ingress.in_ready$_DFF_PN0__scan_mux/Y (AO22x1_ASAP7_75t_L)
      3.2   slack (MET)

The RTL formed `in_valid && in_ready` once and shared it with the input register's valid flag, so the pin went through a shared AND and a buffer before the ready logic, and joined the slow internal terms (the slicer's pop, the operation's end) near the start. A clock tree will move the flop's arrival against the mean, so 3 ps was no margin. We rewrote the ready term so that the internal part is formed first for both values of `in_valid` and the pin selects between them last (`rpt_ingress`). The function is unchanged, and every bench run passes.

Second placement
----------------

From `build/enza_rpt/place/summary.txt` and `timing.rpt`::

  setup_wns_ps 42.2
  hold_wns_ps 9.9
  cells 30489
  taps 4551
  slvt_pct 6.6
  utilization_pct 66

  u_ingress.in_ready$_DFF_PN0_/D    945.1  902.9   42.2 (MET)
  u_ingress.hold$_SDFF_PN0_/D       936.1  862.2   73.9 (MET)
  u_ingress.a_valid$_SDFFE_PN0P_/D  941.3  854.6   86.8 (MET)
  in_ready (output)                 320.0  214.8  105.2 (MET)

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS (ps)
     - hold WNS (ps)
     - worst path
   * - in_valid shared with the input register's flag
     - +3.2
     - +9.6
     - in_valid to in_ready, eight cells
   * - in_valid selects the ready term last
     - +42.2
     - +9.9
     - in_valid to in_ready

The top's own synthesized count is 27,397 cells (25,742 without buffers and ties) with 8,251 flops, against the plan's estimate of 16,000 and a size bar of 32,100. The plan expected about 18,000. The merge unit's entries and the beat queue are mostly flops with enables, and synthesis without ABC keeps a multiplexer in front of each, which accounts for most of the difference. The placed count is 30,489. The size check passes with 20% to spare.

The die is 423.792 x 211.680 um (2.0:1), with the spine 96.66 um tall and 11.664 um between the lanes of a row. Not run here: clock tree (lane clock pins on trunk taps), routing, parasitics, IR drop, and the whole sign-off.
