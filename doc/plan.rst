Enza-RPT implementation plan
============================

Enza-RPT is the range repartitioner of the scan pipeline. It takes a 256-bit stream of eight 32-bit keys per beat, in blocks of up to 4,096 rows, and looks up each block's min/max zone map. A block whose min and max fall in one range leaves whole as a 64-bit bypass descriptor. The keys of every other block are sliced across four lanes, two keys per lane per beat. Each lane classifies its keys against the active job's splitters and packs (key, row ID) entries into 512-bit lines, one line of each range at a time. A merge unit at the east end of the top sends one line per cycle to the DMA writer. Block order holds between each descriptor and the lines of its range, and among the lines of one lane and one range, while lines of different lanes leave in free order. The ports, encodings and order rules are given in the Enza-RPT interface document. This note gives the structure, the floorplan, the clocking and the budgets behind them.

The design is ASAP7 at 1.0 GHz, closed at SS (0.63 V, 100 C) with 5% OCV, and for hold also at FF. It holds four identical hardened lanes (`rpt_lane`, instances `u_lane0` to `u_lane3`) under the top `enza_rpt`, and 35 SRAM macros.

Structure
---------

Top units, west to east along the spine:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - `rpt_ingress`
     - two-entry input skid buffer; `in_ready` from a flop; configuration decode
   * - `rpt_zone`
     - two 256x256 zone-map SRAMs, 512 written bits, lookup in stream order with writes
   * - `rpt_splitters`
     - 256x32 splitter SRAM, the active set in 31 registers, splitter write, job select and flush sequences
   * - `rpt_decide`
     - min and max against the active splitters, bypass decision
   * - `rpt_slicer`
     - beat holding, row IDs, one slice register per lane, slice credits, bypass flush and descriptor
   * - `rpt_merge`
     - two entries per lane, round-robin line choice, descriptor queue and release, output registers
   * - `rpt_reset`
     - reset synchronizer, the three asynchronously cleared port flops, one reset flop per lane

Lane units:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - `rpt_lane_ingress`
     - eight-entry slice FIFO, credit return, the lane's splitter registers
   * - `rpt_lane_classify`
     - 2 x 31 comparators and the range index of each key
   * - `rpt_lane_alloc`
     - fill state of every range, bank positions of the two entries
   * - `rpt_lane_banks`
     - eight 1R1W 128x64 banks, position p in bank p, address range x 4 + slot
   * - `rpt_lane_drain`
     - queue of closed lines and tokens, bank read, line register, line credits

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
   * - zone map
     - `fakeram7_256x256`
     - 2
     - 33.25 x 84.0
   * - splitter sets
     - `fakeram7_256x32`
     - 1
     - 8.36 x 42.0
   * - lane banks
     - `fakeregfile_128x64`
     - 32 (8 per lane)
     - 8.36 x 33.6

The kit gives these macros typical timing only (218 ps clock to output, 50 ps setup and hold), so a 10% derate applies to them at the slow and fast corners, and figures that rest on them are estimates. None ships a GDS. The kit's simulation models OR a write into the old word and drive X after an idle cycle, and the register file model has other ports than its LEF, so the project simulates with its own models, in which a write replaces the word and the read data holds while idle.

Pipeline and latency
--------------------

A block's first beat passes these registers, counting its transfer edge as edge 1:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - input register
   * - 2
     - zone-map SRAM read
   * - 3
     - entry register
   * - 4
     - splitter comparisons
   * - 5
     - decision
   * - 6
     - slice register next to the lane's slice pins
   * - 7
     - lane slice FIFO

The bound is 9, so two edges are left for a repeater stage on the spine. The lookup stages never stall. A stall only stops new zone-map reads, and a read is issued only when the decision queue has room for every decision in flight, so a returning read is never lost or overwritten (review cases R4 and S2).

In a lane, a keys command written into the slice FIFO at edge L is compared at L+1, gets its range index at L+2, is allocated at L+3 and written into its bank at L+4. A line closed at L+3 is read at L+5, registered next to the line pins at L+6, and taken by the merge unit at L+7 and its output register at L+8.

Throughput
----------

One beat is accepted per cycle on bypassed blocks of four beats or more, and on split blocks except that each cycle that a lane loses, such as to two keys whose lines' only free position is in one bank (below), can cost the input a cycle, since a lane takes at most two keys a cycle and does not make the cycle up while the line port runs at its full rate. A fully split stream fills exactly one line per cycle across the four lanes (eight entries), which is the line port's rate, so the merge unit has no spare capacity on such a stream. With `out_line_ready` high in 95% of cycles, a split-only stream can sustain at most 0.95 x 8 = 7.6 keys per cycle. Bypassed blocks produce no lines. Those of four beats or more pass at eight keys per cycle, and shorter ones at about one block in 3.5 cycles, which the lanes' line credits set (Enza-RPT interface, Throughput and latency). Each lane holds up to four lines per range (one filling and three closed), so runs of split blocks behind bypassed ones are absorbed. The workload run measures 7.79 keys per cycle. On the workload (one block in four bypassed) the expected rate is therefore above 7.6 keys per cycle less the losses to partial lines at flushes and to bank conflicts, against the target of 7.

Within a lane, two keys of one cycle that go to lines whose only free position is in the same bank cost one cycle. A range whose next line slot is still waiting to be read stalls the lane until the slot is freed, which the slice credits carry back to the top.

Ordering
--------

Tokens keep block order between each descriptor and the lines of its range. The lines of one lane leave in the order of the lane's queue of closed lines, and lines of different lanes leave in free order. When a bypassed block's last beat leaves the slicer, every lane gets a range flush for that range, and the merge unit gets the descriptor. A lane closes that range's partial line, puts it in its queue of closed lines, and queues a token behind it. Lines closed later queue behind the token. The merge unit offers the descriptor only when all four lanes' oldest items are their tokens and the line output register is empty, and frees the tokens when the descriptor's transfer completes. The protocol was model-checked before the drain and merge RTL were written (the ordering model note).

A job select waits until every lane and the merge unit are empty, so that `out_line_job` can be the active job (review case S3).

Clocks, reset and test
----------------------

- One clock `clk`. Mode `func` at 1.0 ns and mode `shift` (scan shift) at 10 ns. Setup uncertainty 30 ps and hold uncertainty 8 ps, 5% OCV on cells and nets.
- `rst_n` enters a two-flop synchronizer that asserts at once and releases on the clock. Its output clears `in_ready`, `out_line_valid` and `out_desc_valid` asynchronously, so no port shakes hands from the cycle in which `rst_n` falls. All other registers that need a reset take it synchronously, and each lane gets it through a flop of its own. The minimum reset length is four rising edges: two for the synchronizer output to reach the lanes' reset flops and the lanes' synchronous reset, and two of margin.
- Full scan, with chains of at most 350 flops: 20 chains per lane and 32 for the top's own flops. Scan flops are swapped in and stitched by location by the project's own database script. The scan ports stand in the RTL with their outputs tied low, and the top passes each lane's chains to its own ports.
- Clock gates are the kit's ICG behind `rpt_clock_gate`, with the test enable on `scan_en`, on register groups with a common enable.
- At most 35% of the cells at each level are SLVT.

Floorplan
---------

The top is a 2:1 rectangle. The stream enters on the west edge, and the line and descriptor ports leave on the east edge. A spine runs west to east through the middle. The lanes sit above and below it, two in each row, with channels of at most 12 um between neighbours. North lanes are placed R0 and south lanes MX, so that every lane's pins, all on its spine edge, face the spine in all four placements.

::

   +--------------------------------------------------------------+
   |  u_lane0 (R0)             |  u_lane1 (R0)                    |
   +--------------------------------------------------------------+
 in| ingress  zone SRAMs  splitter SRAM  decide  slicer      merge |out
   +--------------------------------------------------------------+
   |  u_lane2 (MX)             |  u_lane3 (MX)                    |
   +--------------------------------------------------------------+

- Lane. The core is sized to 54% utilization after trial synthesis (cells with scan flops plus the banks, over the core). The eight banks stand in one row along the outer edge in the east half, each R0 with a 6.48 um channel of its own in front of its pin edge. The channels hold no rows, and every bank's registers stand in the band below it. Classification fills the west part. Every lane pin is on the spine edge, on M5: slice pins in the west quarter, line pins under the bank row with entry p below bank p, the line control pins just west of them and `clk` in the middle. The first plan put the banks in facing pairs around four shared channels, which did not route (lane routing run record). The pin assignment is in the lane pin note.
- Spine. It is set by the 84 um zone-map SRAMs plus halos. The zone-map and splitter SRAMs stand west of the middle with their pins facing the logic, each slicer stage sits next to its lane's slice pins, and the merge unit at the east end. The spine's utilization is not capped.
- Layers. Lanes route signals and power on M1 to M5. The top routes signals up to M7, over the lanes on M6 and M7. M8 and M9 carry power only.
- Power. Lane grid: M1 and M2 rails with M4 and M5 straps, the M5 straps being the lane's power pins. Top grid: M5 and M6 in the spine, M6 over the lanes joined to the lane straps, then M7, M8 and M9. The supply is modelled as flip-chip bump sites on a 50 um grid per rail, given to the IR check as source points on the M9 straps under each 16 um pad.

Budgets
-------

- Input stream: 650 ps outside on data, valid and ready, so 350 ps inside. Less 30 ps of uncertainty, about 25 ps of setup and 5% derate, a path from an input pin has about 280 ps, which is a buffer and the wire to a flop next to the pin. The input register therefore loads on the registered ready alone, and the `in_ready` flop sees only `in_valid`, `in_cfg` and the opcode through a few gates.
- Line port: 400 ps outside, so 600 ps inside for `out_line_ready` and for the output data after the output register. Descriptor port: 500 ps outside. Both are driven from their output registers, and both readies go straight to those registers' enables.
- Lane links. Every lane pin is registered on both sides. One set of budgets serves all four placements: 550 ps outside the lane for slice and line links, so a lane keeps 450 ps inside, or about 420 ps less uncertainty. The top side has the same 550 ps for a clock-to-output, the spine wire and a setup. West lanes' line links cross about 200 um of spine to the merge unit, about 150 ps of buffered wire on M6 and M7, which fits.
- IR drop. The static drop budget of 2.5% is shared as 0.5% inside a lane and 2.0% in the top, because the lane rows run near 2 W/mm2 and the top grid carries their current. Macro power for the IR check is 2.0 mW per bank, 6 mW per zone-map SRAM and 1.5 mW for the splitter SRAM.
- Size. A lane is estimated at 27,000 cells and the top at 16,000 of its own. The top's registers alone are about 8,600 flops (merge about 4,800, beat holding about 1,200, splitters 992, zone-map written bits 512), so its synthesized count will be near 18,000. `NUM_RANGES` in `rpt_pkg` (32 planned, 16 to 32 accepted) was set after the first synthesis to come nearest the lane estimate, and is 23 (26,975 cells in trial synthesis). Throughput does not depend on it. The top's own synthesized count came to 27,397 cells, well above the plan's 18,000, because synthesis without ABC keeps a multiplexer in front of every flop with an enable. It is within the size bar of 32,100.
