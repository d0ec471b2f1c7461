Top routing and sign-off
========================

The top with its clock tree (record r20) was routed, filled and streamed (`make top-gds`, four threads), with the lane views written from the lane's clock tree database, and `signoff run signoff/enza_rpt.toml` was run on the result. Signals route on M2 to M7 and clock nets on M4 to M7, with capacity derated by 0.15 on M2 and M3 and 0.10 on M4 to M7.

Global route
------------

The router left no overflow (14.8% of the capacity used). Without repair the routed wires cost the tree stage's result about 70 ps of setup, so the top repairs on them (`flow/enza_rpt/global_route.tcl`), which the common script no longer does. From `before_repair.txt` and `summary.txt`::

  before repair  setup_wns_slow_ps -85.0  hold_wns_fast_ps -13.9  hold_tns_fast_ps -560.5
  after repair   setup_wns_slow_ps -21.0  hold_wns_fast_ps -50.6  hold_tns_fast_ps -78.0

The repair put in 15 buffers for slew and 241 for hold and resized 41 cells. The worst setup endpoint is `scan_out[106]` in the functional mode, and the worst hold endpoint is the input register `u_ingress.a_data[64]`, whose setup and hold from `in_data` sit within a few ps of each other.

Detailed route
--------------

The first detailed route gave the trunk three times the minimum width on M4 to M7. After iteration 0 (13,456 violations, 25 minutes) it came down to 15 in iteration 5 and stayed there for ten more::

  [INFO DRT-0199]   Number of violations = 15.
  Viol/Layer          M4     M5
  Rect Only            6      9

All 15 lay on trunk and branch nets (`clknet_trunk_4`, `clknet_east_0`, `clknet_west_0` and one tap's delay stage), where a wide M4 or M5 wire met a via. The run was stopped, and the rule now widens M6 and M7 only, keeping twice the spacing on M4 to M7.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime (s)
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - overflow
     - violations
   * - cts
     - 413
     - -15.6
     - -5.5
     - 
     - 
   * - groute, no repair
     - 319
     - -85.0
     - -13.9
     - 0
     - 
   * - groute
     - 879
     - -21.0
     - -50.6
     - 0
     - 
   * - route, trunk wide on M4 to M7 (stopped)
     - about 3,300
     - 
     - 
     - 
     - 15
