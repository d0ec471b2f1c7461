// Beat queue, slice registers and slice credits toward the four lanes.
module rpt_slicer
  import rpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 queue_push,
  input  logic [BEAT_W-1:0]                    beat_data,
  input  logic                                 beat_first,
  input  logic                                 beat_last,
  input  logic                                 beat_cfg,
  input  logic [BLOCK_W-1:0]                   beat_block,
  output logic                                 queue_room,

  input  logic                                 decision_valid,
  input  logic                                 decision_bypass,
  input  logic [RANGE_W-1:0]                   decision_range,
  output logic                                 decision_pop,

  output logic                                 config_valid,
  output logic [1:0]                           config_op,
  output logic [JOB_W-1:0]                     config_job,
  input  logic                                 config_done,

  input  logic                                 command_valid,
  input  logic [1:0]                           command_op,
  input  logic [KEY_W-1:0]                     command_data,
  input  logic [RANGE_W-1:0]                   command_index,
  output logic                                 command_sent,
  output logic                                 credits_home,
  output logic                                 lanes_empty,

  input  logic [JOB_W-1:0]                     active_job,
  output logic                                 desc_push,
  output logic [DESC_FIELDS_W-1:0]             desc_data,
  input  logic                                 desc_room,

  output logic [NUM_LANES-1:0]                 sl_valid,
  output logic [NUM_LANES-1:0][1:0]            sl_op,
  output logic [NUM_LANES-1:0][2*KEY_W-1:0]    sl_data,
  output logic [NUM_LANES-1:0][ROW_W-1:0]      sl_row,
  input  logic [NUM_LANES-1:0]                 sl_credit,
  input  logic [NUM_LANES-1:0]                 sl_empty
);

  localparam int QUEUE_W = $clog2(BEAT_QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(SLICE_CREDITS + 1);

  logic [BEAT_QUEUE_DEPTH-1:0][BEAT_W-1:0]  queue_data;
  logic [BEAT_QUEUE_DEPTH-1:0]              queue_first;
  logic [BEAT_QUEUE_DEPTH-1:0]              queue_last;
  logic [BEAT_QUEUE_DEPTH-1:0]              queue_cfg;
  logic [BEAT_QUEUE_DEPTH-1:0][BLOCK_W-1:0] queue_block;
  logic [BEAT_QUEUE_DEPTH-1:0]              queue_clk;
  logic [QUEUE_W-1:0]                       write_pointer;
  logic [QUEUE_W-1:0]                       read_pointer;
  logic [QUEUE_W:0]                         count;

  logic                      head_valid;
  logic [BEAT_W-1:0]         head_data;
  logic                      head_first;
  logic                      head_last;
  logic                      head_cfg;
  logic [BLOCK_W-1:0]        head_block;

  logic [BLOCK_W-1:0]        block;
  logic [BEAT_INDEX_W-1:0]   beat;
  logic                      bypass;
  logic [RANGE_W-1:0]        range;

  logic [BLOCK_W-1:0]        current_block;
  logic [BEAT_INDEX_W-1:0]   current_beat;
  logic                      current_bypass;
  logic [RANGE_W-1:0]        current_range;

  logic [NUM_LANES-1:0][CREDIT_W-1:0] credits;
  logic [NUM_LANES-1:0]      credit_return;
  logic [NUM_LANES-1:0]      empty_seen;
  logic                      credit_ready;
  logic                      decided;
  logic                      needs_credit;
  logic                      data_go;
  logic                      send_keys;
  logic                      send_flush;
  logic                      send;
  logic                      pop;

  // BEAT QUEUE
  for (genvar i = 0; i < BEAT_QUEUE_DEPTH; i++) begin : g_entry
    rpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (write_pointer == QUEUE_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [BEAT_W-1:0]  stored_data;
    logic               stored_first;
    logic               stored_last;
    logic               stored_cfg;
    logic [BLOCK_W-1:0] stored_block;

    always_ff @(posedge queue_clk[i]) begin
      stored_data <= beat_data;
      stored_first <= beat_first;
      stored_last <= beat_last;
      stored_cfg <= beat_cfg;
      stored_block <= beat_block;
    end

    assign queue_data[i] = stored_data;
    assign queue_first[i] = stored_first;
    assign queue_last[i] = stored_last;
    assign queue_cfg[i] = stored_cfg;
    assign queue_block[i] = stored_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(pop);
    end
  end

  // A full queue takes a new beat in a cycle in which its head leaves. Back-to-back
  // one-beat blocks keep all four entries in use while each block is decided.
  assign queue_room = (count != (QUEUE_W+1)'(BEAT_QUEUE_DEPTH)) || pop;

  // QUEUE HEAD
  // The head is selected one-hot, which maps to and-or cells rather than a mux tree.
  assign head_valid = (count != '0);

  always_comb begin
    head_data = '0;
    head_first = 1'b0;
    head_last = 1'b0;
    head_cfg = 1'b0;
    head_block = '0;
    for (int i = 0; i < BEAT_QUEUE_DEPTH; i++) begin
      head_data = head_data | ({BEAT_W{read_pointer == QUEUE_W'(i)}} & queue_data[i]);
      head_first = head_first | ((read_pointer == QUEUE_W'(i)) && queue_first[i]);
      head_last = head_last | ((read_pointer == QUEUE_W'(i)) && queue_last[i]);
      head_cfg = head_cfg | ((read_pointer == QUEUE_W'(i)) && queue_cfg[i]);
      head_block = head_block | ({BLOCK_W{read_pointer == QUEUE_W'(i)}} & queue_block[i]);
    end
  end

  // CURRENT BLOCK
  assign current_block = head_first ? head_block : block;
  assign current_beat = head_first ? '0 : beat;
  assign current_bypass = head_first ? decision_bypass : bypass;
  assign current_range = head_first ? decision_range : range;

  always_ff @(posedge clk) begin
    if (data_go) begin
      block <= current_block;
      bypass <= current_bypass;
      range <= current_range;
    end
  end

  // The beat count is reset, although a block's first beat never reads it: in the gate-level
  // netlist the selected zero does not mask an unknown count, so the descriptor and row IDs
  // stayed unknown in the four-state reset check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (data_go) begin
      beat <= current_beat + 1'b1;
    end
  end

  // ISSUE
  // Every command goes to all four lanes in the same cycle, so it waits for a credit
  // of each lane.
  assign decided = !head_first || decision_valid;
  assign needs_credit = !current_bypass || head_last;
  assign data_go = head_valid && !head_cfg && decided && (!needs_credit || credit_ready) && (!(current_bypass && head_last) || desc_room);
  assign send_keys = data_go && !current_bypass;
  assign send_flush = data_go && current_bypass && head_last;
  assign command_sent = command_valid && credit_ready;
  assign send = send_keys || send_flush || command_sent;
  assign decision_pop = data_go && head_first;
  assign pop = data_go || config_done;

  assign config_valid = head_valid && head_cfg;
  assign config_op = head_block[BLOCK_W-1 -: 2];
  assign config_job = head_block[JOB_W-1:0];

  // DESCRIPTOR
  assign desc_push = send_flush;
  assign desc_data = {active_job, current_range, current_block, BEAT_COUNT_W'(current_beat) + 1'b1};

  // SLICE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_valid <= '0;
    end else begin
      sl_valid <= {NUM_LANES{send}};
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_slice
    always_ff @(posedge clk) begin
      if (head_cfg) begin
        sl_op[lane] <= command_op;
        sl_data[lane] <= {{KEY_W{1'b0}}, command_data};
        sl_row[lane] <= ROW_W'(command_index);
      end else if (current_bypass) begin
        sl_op[lane] <= SL_FLUSH_RANGE;
        sl_data[lane] <= head_data[2*KEY_W*lane +: 2*KEY_W];
        sl_row[lane] <= ROW_W'(current_range);
      end else begin
        sl_op[lane] <= SL_KEYS;
        sl_data[lane] <= head_data[2*KEY_W*lane +: 2*KEY_W];
        sl_row[lane] <= {current_block, current_beat, 2'(lane), 1'b0};
      end
    end
  end

  // SLICE CREDITS
  // Credit pulses and empty flags are both registered on arrival, so they keep their
  // order. An empty flag seen with every credit home includes the last command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= sl_credit;
    end
  end

  always_ff @(posedge clk) begin
    empty_seen <= sl_empty;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[lane] <= CREDIT_W'(SLICE_CREDITS);
      end else begin
        credits[lane] <= credits[lane] - CREDIT_W'(send) + CREDIT_W'(credit_return[lane]);
      end
    end
  end

  always_comb begin
    credit_ready = 1'b1;
    credits_home = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      credit_ready = credit_ready && (credits[lane] != '0);
      credits_home = credits_home && (credits[lane] == CREDIT_W'(SLICE_CREDITS));
    end
  end

  assign lanes_empty = &empty_seen;

endmodule
