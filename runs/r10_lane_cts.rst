Lane clock tree
===============

The placed lane was taken through `make lane-cts` (eight threads) several times while the clock tree stage was written. Figures are from `build/rpt_lane/cts/summary.txt` and `clock.rpt`, with estimated wires, setup at SS and hold at FF. Hold buffers are counted from the repair log (RSZ-0032).

Banks at the registers' depth
-----------------------------

The first tree followed the usual recipe: the sixteen bank clock pins were taken off `clk` before `clock_tree_synthesis` and then joined to the nearest ungated leaf net. The report showed the worst clock slew on those leaves::

  clock_slew_max_ps 200.7 at u_banks.bank_write\[4\]$_SDFF_PN0_/CLK
  [INFO RSZ-0032] Inserted 3324 hold buffers.

A bank clock pin is 0.025 pF in the kit's Liberty, which is 25 fF, so each bank added 50 fF to a leaf buffer that also drove 16 registers. A BUFx24 of its own beside each bank, fed from the net above the leaf buffer, brought the slew to 59 ps. Hold still took 2,300 buffers after the tree, on top of the 1,600 that placement had put in with ideal clocks, and 1,450 of those sat in the 8.1 um channels between facing banks, since every bank input needs 50 ps of hold.

Banks clocked early
-------------------

We then gave the banks a branch of their own from the root net of the ungated register tree (a head and a trunk buffer below the bank row, a column buffer below each channel and a buffer beside each bank's clock pins, all BUFx24), and moved hold repair of the lane from placement to the tree stage. The banks are now clocked about 100 ps before the mean register at SS. Each of their inputs meets its hold from the clock, and their read and write paths have hundreds of ps of setup slack. The branch's buffers stand below the bank row or in the channels, because the banks block M1 to M4 and a clock net that crosses a bank cannot be routed.

A trunk fed straight from the root net with all eight bank buffers on it had 317 ps of slew, and a single wire from the root to the trunk 64 ps, which is why the branch has a head buffer halfway and column buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - clock slew at SS (ps)
     - hold buffers
     - cells
     - utilization
   * - banks on leaf nets
     - +3.9
     - +8.1
     - 200.7
     - 1,591 + 3,324
     - 32,924
     - 59%
   * - bank buffers at leaf depth
     - +21.7
     - +9.0
     - 59.1
     - 1,591 + 2,319
     - 31,928
     - 58%
   * - early bank branch, hold repaired after the tree
     - +19.8
     - +9.1
     - 52.2
     - 1,315
     - 29,376
     - 57%

Other settings that came out of these runs: a BUFx12 beside the `clk` pin drives the tree's roots, which lay about 50 um from the pin (61 ps of slew at SS). Sink clusters are at most 10 um across, so that a leaf net rarely has registers on both sides of a bank. The tree's root nets get no wider rule (`-apply_ndr none`), because the global router, once congested, drops such rules one net at a time and starts its iterations again for each.

Not checked here: slews and skew on extracted wires, which the route stage and sign-off report.
