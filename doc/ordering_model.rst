Ordering model
==============

Enza-RPT keeps each descriptor in block order with the lines of its range, across four lanes and two output ports, and the lines of one lane and one range in the order in which they were filled; lines of different lanes leave in free order. A bypassed block turns into a range flush in every lane and a descriptor in the merge unit. Each lane puts a token behind the lines that the flush closed. The merge unit offers the descriptor only when every lane's oldest item is its token and the line output register is empty. It frees the tokens when the descriptor's transfer completes. We checked this protocol in two Murphi models before the drain and merge RTL was written. `make -C model model` runs both with rumur, each correct variant and each faulty variant that the design review found.

Message model
-------------

`model/order_messages.m` holds the messages between the slicer, the lanes, the merge unit and the two output ports. The slicer sends key entries per lane and range, a range flush for each bypassed block, and a final flush of every range. Each lane packs entries into lines, queues closed lines and tokens in close order, and sends them on the line link with its credits. The merge unit has a two-entry FIFO per lane, a round-robin line output register, a descriptor queue and a descriptor output register. Both output readies are free, so every transfer can happen or wait in any state. A message that its receiver cannot take is an error. This covers an item that reaches a full merge FIFO, a credit that reaches a lane holding every credit, and a token of another range at a FIFO head when a descriptor is offered.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - lanes, ranges
     - 2, 2
   * - line credits per lane, merge FIFO entries per lane
     - 2, 2
   * - blocks, each split (1 or 2 beats) or bypassed to either range
     - 3, then a flush of every range
   * - entries per line
     - 2, one entry per lane and beat
   * - slice FIFO, lane queue, descriptor queue
     - 2, 4, 2

The model checks these properties:

- A line holding an entry of a block after B leaves only after the descriptor of B has been transferred, for every B bypassed to that line's range.
- When a descriptor is offered, every entry of its range from an earlier block has left on the line port.
- Descriptors leave in block order.
- Every entry leaves exactly once, and every descriptor leaves, by the time the stream has drained.
- The credits of a lane, its items in the merge FIFO and its credits on the way back add up to two.
- No deadlock. rumur reports a state with no enabled rule, and the only rule of a finished stream is enabled only when every queue and register is empty.

The model leaves out job selects, splitter loads and the alloc stage's bank assignment. Lines have two entries instead of eight, and a beat gives each lane one entry instead of two. A lane takes a command only when its queue has room for every item that the command can close. This stall bounds the model and is not part of the plan. The drain pipeline model below shows that a queue of full depth never needs it.

Drain pipeline model
--------------------

`model/drain_pipeline.m` steps one lane's drain pipeline one clock edge at a time. Each rule firing is one edge, with a new command (none, a key of either range, a range flush or a flush of every range) and a credit return chosen freely. The state is the fill state of every range (current slot, occupancy and a per-slot state of free, filling, closed or read), the bank contents, the write stage, the queue of closed lines and tokens, the read stage, the line register and the credits.

The pipeline that we modelled:

#. Allocation edge: a key takes a position in its range's current line. The first key of a line needs its slot free, or the command is held. The key that fills the line, or a flush, moves the fill state on to the next slot at this edge.
#. Write edge: the entry is written into the bank. A closed line and a flush's token enter the queue at this edge, in that order.
#. Read edge: with a credit in hand, the queue head is read from the banks (a token reads nothing) and the credit is spent. The read stage takes one item per cycle.
#. Line register edge: the item is registered next to the line pins, and the slot is freed at this edge, one cycle after its read edge. `ln_valid` is high for the next cycle.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - ranges, slots per range, entries per line
     - 2, 3, 2
   * - line credits
     - 2
   * - tokens in the lane
     - at most 1, since the top's descriptor queue bounds them
   * - queue depth
     - slots of every range plus tokens (7)
   * - credit return
     - within one cycle of the item reaching the merge unit

The model checks these properties:

- A slot is written only while its line is filling. No slot is read and written at the same edge.
- A slot is read only when it is closed. Every position up to the line's count holds an entry of that line, and no other position is written.
- Lines of a range leave in fill order.
- A token leaves right after the last line of its range that was closed before its flush, so no earlier line follows it and no later line passes it. This is review case R2.
- The queue never overflows, so the lane needs no stall beyond the slot-free stall.
- Pending work makes progress. The check fails if four cycles in a row pass with work pending and nothing moving.

Line tags count from the oldest line of the range not yet sent. They are renumbered whenever a line leaves, so states that differ only in how many lines have left are the same state.

The model leaves out two keys per cycle, with the one-cycle stall when both keys need one bank, and the slice FIFO and classification stages ahead of allocation. It also runs three slots per range instead of four. With four slots the run passed 16 million states at 280 s and was still growing, so it cannot finish within five minutes. Three slots still fill every slot of a range while a freed one refills, which is the situation in review case R2.

Results
-------

Runs of `make -C model model` on two threads:

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - result
     - states
     - time
   * - order_messages
     - correct
     - no error
     - 21,466,528
     - 134 s
   * - order_messages
     - `FAULTY_R1` = 1, tokens popped when the descriptor enters its output register
     - "line of a later block left before the descriptor of its range", after 22 steps
     - 110,927
     - 1 s
   * - drain_pipeline
     - correct
     - no error
     - 3,197,385
     - 50 s
   * - drain_pipeline
     - `FAULTY_R2` = 1, token sent once no line of its range is waiting
     - "token passed a line of its range or was passed by one", after 11 edges
     - 40,640
     - below 1 s

The R1 trace is a split block, a block bypassed to range 0, and a split block whose range 0 line leaves while the descriptor waits in its output register. The R2 trace is three range 0 keys, a flush that closes the partial line, and two more keys whose line is sent before the token while the credits come back slowly.

To confirm that the checks can fail, we also ran three mutants by hand at reduced size: a token queued ahead of the line that its flush closed, a descriptor that waits for a full descriptor queue, and credits held for six cycles. They failed on the offer check, on deadlock and on the progress check. They are not part of `make model`.

Decisions for the specification
-------------------------------

The model writer had to decide the following, and the specification must state them:

- A token takes a line-link credit and a merge FIFO entry, like a line. Its credit returns when the descriptor's transfer completes.
- The slicer sends the range flush to every lane and pushes the descriptor in the same cycle, and holds the bypassed block's last beat while any of them cannot take it. The descriptor queue depth therefore bounds the tokens in a lane, at most the queue depth plus one.
- The lane's queue of closed lines and tokens holds every slot of every range plus that number of tokens, so a flush never stalls on the queue.
- Items leave a lane in close order across all ranges, with each token in its place. A token therefore also holds back later lines of other ranges in that lane, although the order table leaves their order free.
- A closed line enters the queue at the edge that writes its last entry, so its bank read comes one cycle later at the earliest.
- A bank read spends the credit at its read edge, one edge before the line register loads. The line register therefore never holds an item without a credit, and the line link needs no ready.
- Tokens pass through the same read stage and line register as lines, one item per cycle. This avoids a token and read data meeting in the line register.
- A slot read at edge e is freed at edge e+1 and can be allocated at edge e+2, so its first new entry is written at edge e+3.
- The merge unit matches tokens to descriptors by order alone. A head token of another range cannot occur and needs no check in the RTL.
- A flush of every range, from a flush operation or a job select, sends no token.

Counterexamples and bench cases
-------------------------------

Both counterexamples are covered by the bench's order run on `tests/cases/sorted.txt`. That case is a sorted column of split, bypassed and split blocks meeting ranges 5 to 7. In every lane, block 40's flush closes a partial range 5 line behind at least three full ones, and block 41 fills further range 5 lines behind the token.

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench stimulus
     - check
   * - R1, a held descriptor passed by later lines
     - `out_desc_ready` held low for tens of cycles while block 40's descriptor is offered
     - `model/check_case.py`, later-block lines strictly after the descriptor
   * - R2, a refilled slot sent ahead of the token
     - the same run with `out_line_ready` also low in bursts
     - `model/check_case.py`, line order per lane and range and the descriptor rule
