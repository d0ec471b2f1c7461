// Queue of closed lines and tokens, bank read and line register of a lane.
module rpt_lane_drain
  import rpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  output logic                                 drain_idle,

  // QUEUE PUSHES
  input  logic                                 first_push,
  input  logic                                 first_token,
  input  logic [RANGE_W-1:0]                   first_range,
  input  logic [SLOT_W-1:0]                    first_slot,
  input  logic [LINE_ENTRIES-1:0]              first_mask,
  input  logic                                 second_push,
  input  logic                                 second_token,
  input  logic [RANGE_W-1:0]                   second_range,
  input  logic [SLOT_W-1:0]                    second_slot,
  input  logic [LINE_ENTRIES-1:0]              second_mask,
  output logic                                 token_full,

  // BANK READ
  output logic                                 bank_read,
  output logic [BANK_ADDR_W-1:0]               bank_read_address,
  input  logic [LINE_ENTRIES-1:0][ENTRY_W-1:0] bank_read_data,

  // SLOT RELEASE
  output logic                                 release_valid,
  output logic [RANGE_W-1:0]                   release_range,
  output logic [SLOT_W-1:0]                    release_slot,

  // LINE LINK
  output logic                                 ln_valid,
  output logic                                 ln_token,
  output logic [RANGE_W-1:0]                   ln_range,
  output logic [LINE_ENTRIES-1:0]              ln_mask,
  output logic [LINE_W-1:0]                    ln_data,
  input  logic                                 ln_credit
);

  // Every closed line holds a slot until it is read, so at most all slots of all ranges wait
  // in the queue. Tokens are bounded separately, and a range flush stalls while the bound is reached.
  localparam int QUEUE_LINES = NUM_RANGES * SLOTS_PER_RANGE;
  localparam int QUEUE_TOKENS = 8;
  localparam int QUEUE_DEPTH = QUEUE_LINES + QUEUE_TOKENS;
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int TOKEN_COUNT_W = $clog2(QUEUE_TOKENS + 1);
  localparam int CREDIT_W = $clog2(LINE_CREDITS + 1);

  logic [QUEUE_DEPTH-1:0]                   item_token;
  logic [QUEUE_DEPTH-1:0][RANGE_W-1:0]      item_range;
  logic [QUEUE_DEPTH-1:0][SLOT_W-1:0]       item_slot;
  logic [QUEUE_DEPTH-1:0][LINE_ENTRIES-1:0] item_mask;

  logic                     input_first_valid;
  logic                     input_first_token;
  logic [RANGE_W-1:0]       input_first_range;
  logic [SLOT_W-1:0]        input_first_slot;
  logic [LINE_ENTRIES-1:0]  input_first_mask;
  logic                     input_second_valid;
  logic                     input_second_token;
  logic [RANGE_W-1:0]       input_second_range;
  logic [SLOT_W-1:0]        input_second_slot;
  logic [LINE_ENTRIES-1:0]  input_second_mask;

  logic                     store_a_valid;
  logic                     store_a_token;
  logic [RANGE_W-1:0]       store_a_range;
  logic [SLOT_W-1:0]        store_a_slot;
  logic [LINE_ENTRIES-1:0]  store_a_mask;
  logic                     store_b_valid;

  logic [INDEX_W-1:0]       write_index;
  logic [INDEX_W-1:0]       write_index_next;      // write_index plus one, for the second item
  logic [QUEUE_DEPTH-1:0]   read_select;           // one-hot read pointer, to keep the head multiplexer shallow
  logic [COUNT_W-1:0]       count;                 // items in the storage
  logic                     stored;
  logic                     pop_input;
  logic [TOKEN_COUNT_W-1:0] token_count;
  logic [CREDIT_W-1:0]      credits;               // line credits not yet taken by a read

  logic                     stored_token;
  logic [RANGE_W-1:0]       stored_range;
  logic [SLOT_W-1:0]        stored_slot;
  logic [LINE_ENTRIES-1:0]  stored_mask;
  logic                     head_token;
  logic [RANGE_W-1:0]       head_range;
  logic [SLOT_W-1:0]        head_slot;
  logic [LINE_ENTRIES-1:0]  head_mask;
  logic                     pop;

  logic                     read_valid;
  logic                     read_token;
  logic [RANGE_W-1:0]       read_range;
  logic [SLOT_W-1:0]        read_slot;
  logic [LINE_ENTRIES-1:0]  read_mask;

  logic                     fetch_valid;
  logic                     fetch_token;
  logic [RANGE_W-1:0]       fetch_range;
  logic [SLOT_W-1:0]        fetch_slot;
  logic [LINE_ENTRIES-1:0]  fetch_mask;

  logic                     line_clk;

  function automatic logic [INDEX_W-1:0] next_index(logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // QUEUE INPUT REGISTERS
  // Closed items are registered before the storage, so the late alloc results drive two registers
  // and not the enables of every storage entry. The head can be taken from here when the storage is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_first_valid <= 1'b0;
      input_second_valid <= 1'b0;
    end else begin
      input_first_valid <= first_push;
      input_second_valid <= second_push;
    end
  end

  always_ff @(posedge clk) begin
    input_first_token <= first_token;
    input_first_range <= first_range;
    input_first_slot <= first_slot;
    input_first_mask <= first_mask;
    input_second_token <= second_token;
    input_second_range <= second_range;
    input_second_slot <= second_slot;
    input_second_mask <= second_mask;
  end

  // QUEUE HEAD
  assign stored = count != '0;
  always_comb begin
    stored_token = 1'b0;
    stored_range = '0;
    stored_slot = '0;
    stored_mask = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      stored_token = stored_token | (item_token[i] & read_select[i]);
      stored_range = stored_range | (item_range[i] & {RANGE_W{read_select[i]}});
      stored_slot = stored_slot | (item_slot[i] & {SLOT_W{read_select[i]}});
      stored_mask = stored_mask | (item_mask[i] & {LINE_ENTRIES{read_select[i]}});
    end
  end

  assign head_token = stored ? stored_token : input_first_token;
  assign head_range = stored ? stored_range : input_first_range;
  assign head_slot = stored ? stored_slot : input_first_slot;
  assign head_mask = stored ? stored_mask : input_first_mask;

  // An item leaves the queue only with a line credit, so the read and line stages never stall.
  assign pop = (stored || input_first_valid) && credits != '0;
  assign pop_input = pop && !stored;

  // QUEUE STORAGE
  assign store_a_valid = pop_input ? input_second_valid : input_first_valid;
  assign store_a_token = pop_input ? input_second_token : input_first_token;
  assign store_a_range = pop_input ? input_second_range : input_first_range;
  assign store_a_slot = pop_input ? input_second_slot : input_first_slot;
  assign store_a_mask = pop_input ? input_second_mask : input_first_mask;
  assign store_b_valid = input_second_valid && !pop_input;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (store_a_valid && write_index == INDEX_W'(i)) begin
        item_token[i] <= store_a_token;
        item_range[i] <= store_a_range;
        item_slot[i] <= store_a_slot;
        item_mask[i] <= store_a_mask;
      end else if (store_b_valid && write_index_next == INDEX_W'(i)) begin
        item_token[i] <= input_second_token;
        item_range[i] <= input_second_range;
        item_slot[i] <= input_second_slot;
        item_mask[i] <= input_second_mask;
      end
    end
  end

  // QUEUE POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_index_next <= INDEX_W'(1);
      read_select <= QUEUE_DEPTH'(1);
      count <= '0;
      token_count <= '0;
      credits <= CREDIT_W'(LINE_CREDITS);
    end else begin
      if (store_b_valid) begin
        write_index <= next_index(write_index_next);
        write_index_next <= next_index(next_index(write_index_next));
      end else if (store_a_valid) begin
        write_index <= write_index_next;
        write_index_next <= next_index(write_index_next);
      end
      if (pop && stored) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_W'(store_a_valid) + COUNT_W'(store_b_valid) - COUNT_W'(pop && stored);
      token_count <= token_count + TOKEN_COUNT_W'(first_push && first_token)
                     + TOKEN_COUNT_W'(second_push && second_token) - TOKEN_COUNT_W'(pop && head_token);
      credits <= credits + CREDIT_W'(ln_credit) - CREDIT_W'(pop);
    end
  end

  assign token_full = token_count == TOKEN_COUNT_W'(QUEUE_TOKENS);
  assign drain_idle = !stored && !input_first_valid && credits == CREDIT_W'(LINE_CREDITS);

  // BANK READ
  assign bank_read = pop && !head_token;
  assign bank_read_address = {head_range, head_slot};

  // READ AND FETCH STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_token <= head_token;
    read_range <= head_range;
    read_slot <= head_slot;
    read_mask <= head_mask;
    fetch_token <= read_token;
    fetch_range <= read_range;
    fetch_slot <= read_slot;
    fetch_mask <= read_mask;
  end

  // The slot is released at the edge after its read edge, and only then can alloc fill it again.
  assign release_valid = fetch_valid && !fetch_token;
  assign release_range = fetch_range;
  assign release_slot = fetch_slot;

  // LINE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_valid <= 1'b0;
    end else begin
      ln_valid <= fetch_valid;
    end
  end

  rpt_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (fetch_valid),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    ln_token <= fetch_token;
    ln_range <= fetch_range;
    ln_mask <= fetch_mask;
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      ln_data[p*ENTRY_W +: ENTRY_W] <= bank_read_data[p] & {ENTRY_W{fetch_mask[p]}};
    end
  end

endmodule
