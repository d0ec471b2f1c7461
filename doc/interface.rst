Enza-RPT interface
==================

Enza-RPT takes a 256-bit valid/ready stream of 32-bit keys in blocks, looks up each block's zone map, and either sends the whole block out as one bypass descriptor or classifies its keys into ranges and sends them as 512-bit lines of (key, row ID) entries. This document gives everything that is seen at the ports of the top (`enza_rpt`) and of a lane (`rpt_lane`), and the rules that verification checks. Sizes are those of the package `rpt_pkg`, where `NUM_RANGES` is 23, so each job has 22 splitters.

All ports are synchronous to the rising edge of `clk`. A transfer on a valid/ready port happens at a rising edge where both valid and ready are high. An output holds its valid and data until its transfer or a reset. Keys are unsigned.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - `clk`
     - in
     - 1
     - the only clock
   * - `rst_n`
     - in
     - 1
     - reset, active low, asynchronous assertion
   * - `in_valid`, `in_ready`
     - in, out
     - 1
     - input stream handshake; `in_ready` leaves from a flop
   * - `in_data`
     - in
     - 256
     - eight keys, key k in bits 32k+31 to 32k; configuration payload on a configuration beat
   * - `in_first`, `in_last`
     - in
     - 1
     - first and last beat of a block
   * - `in_cfg`
     - in
     - 1
     - the beat is a configuration beat
   * - `in_block`
     - in
     - 11
     - block ID on a first beat; opcode and address on a configuration beat
   * - `out_line_valid`, `out_line_ready`
     - out, in
     - 1
     - line port handshake
   * - `out_line_data`
     - out
     - 512
     - eight entries, entry p in bits 64p+63 to 64p
   * - `out_line_mask`
     - out
     - 8
     - bit p set where entry p holds a key
   * - `out_line_range`
     - out
     - 5
     - range of every entry of the line
   * - `out_line_job`
     - out
     - 3
     - job whose splitters classified the entries
   * - `out_desc_valid`, `out_desc_ready`
     - out, in
     - 1
     - bypass port handshake
   * - `out_desc_data`
     - out
     - 64
     - descriptor of a bypassed block
   * - `scan_en`
     - in
     - 1
     - scan shift enable; low in functional operation
   * - `scan_in`, `scan_out`
     - in, out
     - 112
     - scan chains: bits 31 to 0 are the top's own, bits 32+20L+19 to 32+20L those of lane L

`scan_out` is driven low in the RTL. Scan flops and chains are added in the layout.

Input stream
------------

A data beat (`in_cfg` low) carries eight keys. A block is 1 to 512 beats. Its first beat has `in_first` high and carries the block ID in `in_block`, and its last beat has `in_last` high (both on a one-beat block). `in_block` is ignored on other beats. Key k of beat b (counting from 0) of block B has the row ID

    row = B * 4096 + b * 8 + k

which is 23 bits wide. Every beat carries eight keys.

A configuration beat (`in_cfg` high) carries one operation, with the opcode in `in_block[10:9]`. It may only stand between blocks. `in_first` and `in_last` are ignored on it, and so are the `in_block` bits that the table leaves out.

.. list-table::
   :header-rows: 1

   * - opcode
     - operation
     - address
     - payload (`in_data`)
     - input stalls
   * - 0
     - zone-map write
     - `in_block[8:0]`: word W, blocks 4W to 4W+3
     - entry e in bits 64e+63 to 64e: min in the low 32 bits, max in the high 32 bits, for block 4W+e
     - no
   * - 1
     - splitter write
     - `in_block[7:5]`: job J; `in_block[1:0]`: row R
     - key k is splitter 8R+k of job J
     - yes
   * - 2
     - job select
     - `in_block[2:0]`: job J
     - none
     - yes
   * - 3
     - flush
     - none
     - none
     - yes

After a beat whose operation stalls is accepted, `in_ready` stays low until the operation has ended. `in_ready` may also be low at any other time, and a sender must hold its beat until it is accepted.

Zone maps
~~~~~~~~~

The zone map of block B is the entry B mod 4 of word B div 4. A zone-map write replaces the whole word and marks it written. Every word is unwritten after reset. Writes and lookups are done in stream order: a block that follows a zone-map write uses the new word, even when it is the next beat.

Splitters and jobs
~~~~~~~~~~~~~~~~~~

Each of the eight jobs has 32 stored splitter words, of which words 0 to `NUM_RANGES` - 2 (0 to 21) are used and the others are kept but not used. A splitter write replaces eight words of one job. The active job's splitters are copied into the design by a job select, so a splitter write takes effect for blocks behind the next job select of that job. After reset the active job is 0 and its splitters are undefined until the first job select, so a job select must come before the first data block. The stored words are undefined after power-up and are not changed by reset.

The range of a key v under the splitters s_0 to s_21 is the number of i with s_i <= v. It lies in 0 to `NUM_RANGES` - 1 (0 to 22), and is defined for unsorted or equal splitters too. It never decreases as v grows.

A job select flushes every partial line, waits until every line and descriptor of the old job has left both output ports, and then makes the new job active. Blocks behind it are classified with the new job's splitters.

A flush closes every range's partial line. Each closed line leaves as a partial line. A range whose current line holds no key sends nothing. A flush ends without waiting for the lines it closes to leave the line port.

Block decision
~~~~~~~~~~~~~~

A block is bypassed when its zone-map word is written and its min and max have the same range under the active splitters. A bypassed block sends no keys and leaves as one descriptor, sent once its last beat has been taken. Every other block is split, and every one of its keys leaves as one entry of a line of the key's range. The zone map is not checked against the keys: a bypassed block's keys are dropped whatever their values.

Line port
---------

Entry p of a line is `{key, row}` in bits 64p+63 to 64p, with the key in the high 32 bits and the row ID, zero-extended, in the low 32. An entry whose mask bit is low reads as zero. `out_line_range` and `out_line_job` give the range of all entries of the line and the job whose splitters classified them.

Keys are gathered in four lanes. Lane L takes keys 2L and 2L+1 of every beat of a split block, so the lane of an entry is (row mod 8) div 2. Each lane fills one line of each range at a time, and a line leaves when its eighth entry is written (a full line, mask 0xFF) or when a flush closes it (a partial line, mask not 0xFF and not 0). Within a line, the position of an entry is free. So for each lane and range, the line boundaries are fixed by the stream alone: lines are runs of eight entries in stream order, cut short at each flush of that range.

Flushes of a range happen on every bypassed block of that range (in all four lanes), on every flush operation and on every job select (all ranges).

Order rules on the output ports:

.. list-table::
   :header-rows: 1

   * - what meets
     - rule
   * - lines of one lane and one range
     - leave in the order in which they were filled
   * - lines of different lanes, or of different ranges
     - order is free
   * - a descriptor of block B in range r, and lines of range r
     - every line of range r holding a key of a block before B has completed its transfer before `out_desc_valid` rises for B. No line of range r holding a key of a block after B completes its transfer before that descriptor's transfer.
   * - descriptors
     - leave in the order of their blocks in the stream
   * - lines and descriptors of different jobs
     - everything of the old job leaves before anything of the new one

A transfer that this table puts before another completes at an earlier rising edge.

Bypass port
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - beat count of the block, 1 to 512
   * - 20:10
     - block ID
   * - 25:21
     - range
   * - 28:26
     - active job
   * - 63:29
     - zero

Throughput and latency
----------------------

One beat can be accepted in every cycle on bypassed blocks of four beats or more, and on split blocks except that each cycle that a lane loses, such as to two keys in one bank (Where requests meet), can cost the input a cycle, since a lane takes at most two keys a cycle and with the line port at its full rate does not make the cycle up. With both output readies high, a fully split stream fills one line per cycle across the four lanes, which is the line port's rate. Bypassed blocks add no lines. Each bypassed block costs one descriptor, which holds every lane's items at the merge unit from the arrival of its tokens to its transfer. Each bypassed block takes about 3.5 cycles of the descriptor path, so a run of one-beat bypassed blocks passes at two blocks in seven cycles, and bypassed blocks of two and three beats take the same time per block. The figure is set by the line credits: a lane has two, and a token holds one from the cycle it leaves the lane until its descriptor's transfer, so each credit goes round once in seven cycles. The descriptor queue holds four descriptors, and the input stalls once the queue and the beat buffers ahead of it are full. How many blocks that takes is free.

A splitter write is carried out from the input buffer, one word per cycle. On an idle design `in_ready` is low for the eight cycles after the splitter write's transfer, and longer when an earlier beat is still in the input buffer. A job select and a flush wait behind every earlier block in the top.

The block latency is counted in rising edges, with the edge of a block's first beat transfer as edge 1, to the edge at which that beat's keys are written into the lanes' slice FIFOs. It is 7 when the block meets no backpressure. A block whose first beat waits behind earlier work that is held up in the top (a full descriptor queue, lanes without slice credits) is later by that wait. A block meets no backpressure when the design is idle at its first beat: no earlier beat or configuration operation is still inside the top, and every lane can take commands.

A line is seen at the line port a fixed time after its last keys reach a lane, when nothing else is in the lanes or the merge unit and `out_line_ready` is high: `out_line_valid` rises at edge L + 8, where L is the edge at which the keys were written into the slice FIFO. So a block whose first beat completes one line in each lane, sent to an idle design, shows its first line at edge 15.

Reset
-----

`rst_n` is asynchronous. Its fall clears `in_ready`, `out_line_valid` and `out_desc_valid` at once, and it is released inside through a two-flop synchronizer. `rst_n` must stay low for at least four rising edges of `clk`. No port accepts or offers a transfer from the fall of `rst_n` until the third rising edge after it rises, and `in_ready` rises at that edge.

Reset clears every zone-map written bit, every partial and full line, every descriptor and every beat in flight, and sets the active job to 0. Nothing in flight at the reset leaves afterwards. The splitter and zone-map words themselves are kept. A reset during a splitter write leaves each of its words with its old or its new value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - zone-map write and a lookup of the same word
     - in stream order: a block behind the write sees the new word
   * - splitter write and a job select
     - in stream order: a select behind the write copies the new words
   * - two keys of one cycle in one range
     - both join the range's line in stream order; if one position is left, the first key completes the line and the second starts the next
   * - two keys of one cycle in one bank
     - the lane gives them positions in different banks; where both lines have only one free position and it is in the same bank, the lane takes the first key in one cycle and the second in the next
   * - a read and a write of one line slot
     - never happen together: a slot is only written while its line fills and only read once it is closed, and it is freed one cycle after its read
   * - a flush and a fill of one range
     - the flush closes the line as it stands after every key ahead of it in the stream; later keys start a new line that leaves behind the flushed one
   * - a descriptor and lines of its range
     - as in the order table
   * - a job select with lines in flight
     - the select waits until every line and descriptor has left both ports
   * - a block whose zone-map word was never written
     - split
   * - a configuration beat and an earlier block's keys
     - the operation acts after every key of earlier blocks has been classified

Lane ports
----------

The lanes are four identical hardened copies of `rpt_lane`. Each has the same ports, and the top connects them without parameters.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - `clk`
     - in
     - 1
     - clock
   * - `rst_n`
     - in
     - 1
     - lane reset from a top flop, active low, taken synchronously
   * - `sl_valid`
     - in
     - 1
     - a slice command this cycle
   * - `sl_op`
     - in
     - 2
     - 0 keys, 1 range flush with token, 2 flush all, 3 splitter load
   * - `sl_data`
     - in
     - 64
     - keys: even key in bits 31 to 0, odd key in 63 to 32; splitter load: value in bits 31 to 0
   * - `sl_row`
     - in
     - 23
     - keys: row ID of the even key (the odd key's is one higher); range flush: range in bits 4 to 0; splitter load: index in bits 4 to 0
   * - `sl_credit`
     - out
     - 1
     - high for one cycle for each command that leaves the slice FIFO
   * - `sl_empty`
     - out
     - 1
     - the lane holds no command, entry, line or token, and has every line credit
   * - `ln_valid`
     - out
     - 1
     - a line or a token this cycle
   * - `ln_token`
     - out
     - 1
     - the item is a token
   * - `ln_range`
     - out
     - 5
     - range of the line or token
   * - `ln_mask`
     - out
     - 8
     - as `out_line_mask`; zero with a token
   * - `ln_data`
     - out
     - 512
     - as `out_line_data`; zero with a token
   * - `ln_credit`
     - in
     - 1
     - high for one cycle for each item that the merge unit has freed
   * - `scan_en`, `scan_in`, `scan_out`
     - in, in, out
     - 1, 20, 20
     - scan

Slice link
~~~~~~~~~~

The top holds eight credits for each lane (`SLICE_CREDITS`) and sends a command only with a credit. The lane's slice FIFO holds eight commands. A keys command gives the lane two entries. A range flush closes that range's partial line and then queues a token behind it. A flush all closes every range's partial line, in range order. A splitter load writes one of the lane's splitter registers, which then classify every later keys command. A splitter load to an index of `NUM_SPLITTERS` or more is ignored, and a range flush of a range of `NUM_RANGES` or more sends its token alone. The top never sends either.

`sl_credit` and `sl_empty` both leave from flops. The `sl_empty` seen in the cycle of a command's credit, and later, includes that command's effect.

Line link
~~~~~~~~~

The lane holds two credits (`LINE_CREDITS`) and sends an item only with a credit. A token takes a credit and a merge entry like a line, and its credit comes back when its descriptor's transfer completes. Items leave the lane from one queue in the order in which lines were closed, across all ranges, with each token in its place behind the lines that its flush closed. So a token also holds back the lane's later lines of other ranges until its descriptor leaves. The queue holds every line slot of every range (`NUM_RANGES` x 4 lines) and eight tokens. A range flush waits in the slice FIFO while eight tokens are queued, which the slice credits carry back to the top. The merge unit releases a descriptor only when every lane's oldest item is its token and the line output register is empty, and frees the four tokens when the descriptor's transfer completes.

A line closed by keys written into the slice FIFO at edge L leaves the lane with `ln_valid` high after edge L + 6, when the lane is idle and has its credits. The merge unit takes it after edge L + 7 and offers it at the line port after edge L + 8.
