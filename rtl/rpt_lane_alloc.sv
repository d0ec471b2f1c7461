// Fill state of every range, and the line position and bank of each classified entry.
module rpt_lane_alloc
  import rpt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // CLASSIFIED COMMAND
  input  logic                                     command_valid,
  input  logic [1:0]                               command_op,
  input  logic [NUM_RANGES-1:0]                    select_even,
  input  logic [NUM_RANGES-1:0]                    select_odd,
  input  logic [RANGE_W-1:0]                       range_even,
  input  logic [RANGE_W-1:0]                       range_odd,
  input  logic                                     same_range,
  input  logic [ENTRY_W-1:0]                       entry_even,
  input  logic [ENTRY_W-1:0]                       entry_odd,
  input  logic [1:0]                               next_command_op,       // classify stage's next command
  input  logic [NUM_RANGES-1:0]                    next_select_even,
  input  logic [NUM_RANGES-1:0]                    next_select_odd,
  input  logic                                     next_same_range,
  output logic                                     hold,
  output logic                                     fill_empty,

  // BANK WRITES
  output logic [LINE_ENTRIES-1:0]                  bank_write,
  output logic [LINE_ENTRIES-1:0][BANK_ADDR_W-1:0] bank_write_address,
  output logic [LINE_ENTRIES-1:0][ENTRY_W-1:0]     bank_write_data,

  // DRAIN QUEUE
  input  logic                                     token_full,
  output logic                                     first_push,
  output logic                                     first_token,
  output logic [RANGE_W-1:0]                       first_range,
  output logic [SLOT_W-1:0]                        first_slot,
  output logic [LINE_ENTRIES-1:0]                  first_mask,
  output logic                                     second_push,
  output logic                                     second_token,
  output logic [RANGE_W-1:0]                       second_range,
  output logic [SLOT_W-1:0]                        second_slot,
  output logic [LINE_ENTRIES-1:0]                  second_mask,

  // SLOT RELEASE
  input  logic                                     release_valid,
  input  logic [RANGE_W-1:0]                       release_range,
  input  logic [SLOT_W-1:0]                        release_slot
);

  logic [NUM_RANGES-1:0][LINE_ENTRIES-1:0]    fill;           // occupied positions of the current line
  logic [NUM_RANGES-1:0][SLOT_W-1:0]          slot;           // slot of the current line
  logic [NUM_RANGES-1:0][SLOTS_PER_RANGE-1:0] waiting;        // closed lines not yet read

  logic                                       retry_valid;
  logic                                       retry_even_done;  // even key placed, odd key deferred
  logic [RANGE_W-1:0]                         retry_range_even;
  logic [RANGE_W-1:0]                         retry_range_odd;
  logic [ENTRY_W-1:0]                         retry_entry_even;
  logic [ENTRY_W-1:0]                         retry_entry_odd;
  logic                                       failed;

  logic                                       current_valid;
  logic                                       current_even_done;
  logic [1:0]                                 current_op;
  logic [NUM_RANGES-1:0]                      current_select_even;
  logic [NUM_RANGES-1:0]                      current_select_odd;
  logic [RANGE_W-1:0]                         current_range_even;
  logic [RANGE_W-1:0]                         current_range_odd;
  logic                                       current_same_range;
  logic [ENTRY_W-1:0]                         current_entry_even;
  logic [ENTRY_W-1:0]                         current_entry_odd;

  logic [NUM_RANGES-1:0][LINE_ENTRIES-1:0]    next_fill;
  logic [NUM_RANGES-1:0][SLOT_W-1:0]          next_slot;
  logic [NUM_RANGES-1:0][SLOTS_PER_RANGE-1:0] next_waiting;

  logic [NUM_RANGES-1:0]   nonzero;
  logic [NUM_RANGES-1:0]   one_free;
  logic [NUM_RANGES-1:0]   two_free;
  logic [NUM_RANGES-1:0]   waiting_current;
  logic [NUM_RANGES-1:0]   waiting_next;

  logic [LINE_ENTRIES-1:0] fill_even;
  logic [SLOT_W-1:0]       slot_even;
  logic                    nonzero_even;
  logic                    one_free_even;
  logic                    waiting_current_even;
  logic                    waiting_next_even;
  logic [LINE_ENTRIES-1:0] fill_odd;
  logic [SLOT_W-1:0]       slot_odd;
  logic                    one_free_odd;
  logic                    two_free_odd;
  logic                    waiting_current_odd;

  logic [NUM_RANGES-1:0]   first_nonzero;
  logic [RANGE_W-1:0]      first_nonzero_range;
  logic [SLOT_W-1:0]       first_nonzero_slot;
  logic [LINE_ENTRIES-1:0] first_nonzero_fill;
  logic                    more_nonzero;

  logic                    keys;
  logic                    flush_range;
  logic                    flush_all;
  logic                    even_active;
  logic                    even_after_same;
  logic [LINE_ENTRIES-1:0] single_odd_free;
  logic [LINE_ENTRIES-1:0] preferred_even;
  logic [LINE_ENTRIES-1:0] even_candidates;
  logic [LINE_ENTRIES-1:0] even_position;
  logic                    even_closes;
  logic [LINE_ENTRIES-1:0] even_bank;
  logic                    do_even;
  logic                    odd_new_line;
  logic [SLOT_W-1:0]       odd_slot;
  logic                    odd_waiting;
  logic [LINE_ENTRIES-1:0] odd_line_fill;
  logic [LINE_ENTRIES-1:0] odd_top;
  logic [LINE_ENTRIES-1:0] odd_second;
  logic                    odd_meets_even;
  logic [LINE_ENTRIES-1:0] odd_fresh;
  logic [LINE_ENTRIES-1:0] odd_position;
  logic                    odd_closes;
  logic                    bank_conflict;
  logic                    do_odd;
  logic                    even_line;
  logic                    odd_line;
  logic                    flush_range_go;
  logic                    flush_range_close;
  logic                    flush_all_close;
  logic                    retire;

  function automatic logic [LINE_ENTRIES-1:0] lowest(logic [LINE_ENTRIES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [LINE_ENTRIES-1:0] highest(logic [LINE_ENTRIES-1:0] bits);
    logic [LINE_ENTRIES-1:0] reversed;
    logic [LINE_ENTRIES-1:0] reversed_lowest;
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      reversed[p] = bits[LINE_ENTRIES-1-p];
    end
    reversed_lowest = reversed & (~reversed + 1'b1);
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      highest[p] = reversed_lowest[LINE_ENTRIES-1-p];
    end
  endfunction

  function automatic logic exactly_one(logic [LINE_ENTRIES-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      twice = twice | (seen & bits[p]);
      seen = seen | bits[p];
    end
    return seen & !twice;
  endfunction

  function automatic logic exactly_two(logic [LINE_ENTRIES-1:0] bits);
    logic seen;
    logic twice;
    logic thrice;
    seen = 1'b0;
    twice = 1'b0;
    thrice = 1'b0;
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      thrice = thrice | (twice & bits[p]);
      twice = twice | (seen & bits[p]);
      seen = seen | bits[p];
    end
    return twice & !thrice;
  endfunction

  // CURRENT COMMAND
  // The op, range selects and same-range flag of the next cycle's command are chosen a cycle ahead and
  // registered: a failing command keeps its own, a retry that finishes hands over to the held command, and
  // otherwise the classify stage's next command follows. A multiplexer on retry_valid here headed the
  // cone to every range's fill state, behind the flop's fan-out buffers.
  always_ff @(posedge clk) begin
    if (!failed) begin
      current_op <= retry_valid ? command_op : next_command_op;
      current_select_even <= retry_valid ? select_even : next_select_even;
      current_select_odd <= retry_valid ? select_odd : next_select_odd;
      current_same_range <= retry_valid ? same_range : next_same_range;
    end
  end

  assign current_valid = retry_valid || command_valid;
  assign current_even_done = retry_valid && retry_even_done;
  assign current_range_even = retry_valid ? retry_range_even : range_even;
  assign current_range_odd = retry_valid ? retry_range_odd : range_odd;
  assign current_entry_even = retry_valid ? retry_entry_even : entry_even;
  assign current_entry_odd = retry_valid ? retry_entry_odd : entry_odd;

  // PER RANGE FLAGS
  // A range's waiting bits are copied to a local vector before they are indexed by slot, because Icarus
  // can't index a packed array by two variables.
  always_comb begin
    for (int r = 0; r < NUM_RANGES; r++) begin
      logic [SLOTS_PER_RANGE-1:0] range_waiting;
      range_waiting = waiting[r];
      nonzero[r] = |fill[r];
      one_free[r] = exactly_one(~fill[r]);
      two_free[r] = exactly_two(~fill[r]);
      waiting_current[r] = range_waiting[slot[r]];
      waiting_next[r] = range_waiting[slot[r] + 1'b1];
    end
  end

  // RANGE MULTIPLEXERS
  always_comb begin
    fill_even = '0;
    slot_even = '0;
    fill_odd = '0;
    slot_odd = '0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      fill_even = fill_even | (fill[r] & {LINE_ENTRIES{current_select_even[r]}});
      slot_even = slot_even | (slot[r] & {SLOT_W{current_select_even[r]}});
      fill_odd = fill_odd | (fill[r] & {LINE_ENTRIES{current_select_odd[r]}});
      slot_odd = slot_odd | (slot[r] & {SLOT_W{current_select_odd[r]}});
    end
  end

  assign nonzero_even = |(nonzero & current_select_even);
  assign one_free_even = |(one_free & current_select_even);
  assign waiting_current_even = |(waiting_current & current_select_even);
  assign waiting_next_even = |(waiting_next & current_select_even);
  assign one_free_odd = |(one_free & current_select_odd);
  assign two_free_odd = |(two_free & current_select_odd);
  assign waiting_current_odd = |(waiting_current & current_select_odd);

  // FLUSH ALL ORDER
  // A flush all closes one range per cycle, lowest range first.
  assign first_nonzero = nonzero & (~nonzero + 1'b1);
  assign more_nonzero = |(nonzero & ~first_nonzero);

  always_comb begin
    first_nonzero_range = '0;
    first_nonzero_slot = '0;
    first_nonzero_fill = '0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      first_nonzero_range = first_nonzero_range | (RANGE_W'(r) & {RANGE_W{first_nonzero[r]}});
      first_nonzero_slot = first_nonzero_slot | (slot[r] & {SLOT_W{first_nonzero[r]}});
      first_nonzero_fill = first_nonzero_fill | (fill[r] & {LINE_ENTRIES{first_nonzero[r]}});
    end
  end

  // COMMAND DECODE
  assign keys = current_valid && current_op == SL_KEYS;
  assign flush_range = current_valid && current_op == SL_FLUSH_RANGE;
  assign flush_all = current_valid && current_op == SL_FLUSH_ALL;
  assign even_active = keys && !current_even_done;
  assign even_after_same = even_active && current_same_range;

  // EVEN KEY
  // The even key avoids the bank of the odd line's last free position, so both keys fit in one cycle where they can.
  assign single_odd_free = one_free_odd ? ~fill_odd : '0;
  assign preferred_even = ~fill_even & ~single_odd_free;
  assign even_candidates = (!current_same_range && preferred_even != '0) ? preferred_even : ~fill_even;
  assign even_position = lowest(even_candidates);
  assign even_closes = one_free_even;
  assign do_even = even_active && !waiting_current_even;

  // ODD KEY
  // The odd key fills from the top position down, so the last free position of a line varies and two
  // lines rarely end in the same bank. When the even key completes the line of the same range, the odd
  // key starts the next slot.
  assign odd_new_line = even_after_same && one_free_even;
  assign odd_slot = odd_new_line ? slot_even + 1'b1 : slot_odd;
  assign odd_waiting = odd_new_line ? waiting_next_even : waiting_current_odd;
  assign odd_line_fill = odd_new_line ? '0 : (even_after_same ? (fill_odd | even_position) : fill_odd);

  // The top two free positions are found beside the even position and picked once it is known. In a
  // line shared with the even key the top free position never meets it, since two or more are free.
  assign odd_top = highest(~fill_odd);
  assign odd_second = highest(~fill_odd & ~odd_top);
  assign odd_meets_even = even_active && (odd_top & even_position) != '0;
  assign odd_fresh = even_position[LINE_ENTRIES-1] ? LINE_ENTRIES'(1) << (LINE_ENTRIES - 2) : LINE_ENTRIES'(1) << (LINE_ENTRIES - 1);
  assign odd_position = odd_new_line ? odd_fresh : (odd_meets_even ? odd_second : odd_top);

  assign bank_conflict = even_active && !current_same_range && one_free_even && one_free_odd && fill_even == fill_odd;
  assign odd_closes = !odd_new_line && (even_after_same ? two_free_odd : one_free_odd);
  assign do_odd = keys && !odd_waiting && !bank_conflict && (!even_active || do_even);

  // FLUSHES
  assign flush_range_go = flush_range && !token_full;
  assign flush_range_close = flush_range_go && nonzero_even;
  assign flush_all_close = flush_all && nonzero != '0;

  // STALL
  always_comb begin
    case (current_op)
      SL_KEYS:        retire = do_odd;
      SL_FLUSH_RANGE: retire = !token_full;
      SL_FLUSH_ALL:   retire = !more_nonzero;
      default:        retire = 1'b1;
    endcase
  end

  // A command that cannot finish moves to the retry register, which also stops the stages above it.
  // The stall then leaves a flop, and no command is lost, since the retry register is loaded from
  // the range stage in every cycle in which it is empty.
  assign failed = current_valid && !retire;
  assign hold = retry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      retry_even_done <= 1'b0;
    end else begin
      retry_valid <= failed;
      retry_even_done <= failed && (current_even_done || do_even);
    end
  end

  always_ff @(posedge clk) begin
    if (!retry_valid) begin
      retry_range_even <= range_even;
      retry_range_odd <= range_odd;
      retry_entry_even <= entry_even;
      retry_entry_odd <= entry_odd;
    end
  end

  // NEXT FILL STATE
  always_comb begin
    for (int r = 0; r < NUM_RANGES; r++) begin
      logic even_here;
      logic odd_here;
      logic flush_here;
      logic closes;
      logic [SLOTS_PER_RANGE-1:0] range_waiting;
      even_here = do_even && current_select_even[r];
      odd_here = do_odd && current_select_odd[r];
      flush_here = (flush_range_close && current_select_even[r]) || (flush_all_close && first_nonzero[r]);
      closes = (even_here && even_closes) || (odd_here && odd_closes) || flush_here;

      next_fill[r] = fill[r];
      if (flush_here) begin
        next_fill[r] = '0;
      end
      if (even_here) begin
        next_fill[r] = even_closes ? '0 : (fill[r] | even_position);
      end
      if (odd_here) begin
        next_fill[r] = odd_closes ? '0 : (odd_line_fill | odd_position);
      end

      next_slot[r] = slot[r] + SLOT_W'(closes);

      range_waiting = waiting[r];
      if (closes) begin
        range_waiting[slot[r]] = 1'b1;
      end
      if (release_valid && release_range == RANGE_W'(r)) begin
        range_waiting[release_slot] = 1'b0;
      end
      next_waiting[r] = range_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      slot <= '0;
      waiting <= '0;
    end else begin
      fill <= next_fill;
      slot <= next_slot;
      waiting <= next_waiting;
    end
  end

  assign fill_empty = nonzero == '0;

  // BANK WRITES
  // Data and address follow the even position, which is known before the odd one.
  assign even_bank = even_active ? even_position : '0;

  always_comb begin
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      bank_write[p] = (do_even && even_position[p]) || (do_odd && odd_position[p]);
      bank_write_address[p] = even_bank[p] ? {current_range_even, slot_even} : {current_range_odd, odd_slot};
      bank_write_data[p] = even_bank[p] ? current_entry_even : current_entry_odd;
    end
  end

  // CLOSED LINES AND TOKENS
  // Two items can close in one cycle: two full lines of different ranges, or a flushed line and its token.
  assign even_line = do_even && even_closes;
  assign odd_line = do_odd && odd_closes;

  assign first_push = even_line || odd_line || flush_range_go || flush_all_close;
  assign first_token = flush_range_go && !nonzero_even;
  assign first_range = flush_all ? first_nonzero_range : ((keys && !even_line) ? current_range_odd : current_range_even);
  assign first_slot = flush_all ? first_nonzero_slot : ((keys && !even_line) ? odd_slot : slot_even);
  assign first_mask = keys ? '1 : (flush_all ? first_nonzero_fill : fill_even);

  assign second_push = (even_line && odd_line) || flush_range_close;
  assign second_token = !keys;
  assign second_range = keys ? current_range_odd : current_range_even;
  assign second_slot = odd_slot;
  assign second_mask = keys ? '1 : '0;

endmodule
