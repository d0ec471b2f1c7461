// Merge of the lanes' lines onto the line port, and the release of bypass descriptors.
module rpt_merge
  import rpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_LANES-1:0]                 ln_valid,
  input  logic [NUM_LANES-1:0]                 ln_token,
  input  logic [NUM_LANES-1:0][RANGE_W-1:0]    ln_range,
  input  logic [NUM_LANES-1:0][LINE_ENTRIES-1:0] ln_mask,
  input  logic [NUM_LANES-1:0][LINE_W-1:0]     ln_data,
  output logic [NUM_LANES-1:0]                 ln_credit,

  input  logic                                 desc_push,
  input  logic [DESC_FIELDS_W-1:0]             desc_data,
  output logic                                 desc_room,

  input  logic [JOB_W-1:0]                     active_job,
  output logic                                 merge_empty,

  output logic                                 out_line_valid,
  input  logic                                 out_line_ready,
  output logic [LINE_W-1:0]                    out_line_data,
  output logic [LINE_ENTRIES-1:0]              out_line_mask,
  output logic [RANGE_W-1:0]                   out_line_range,
  output logic [JOB_W-1:0]                     out_line_job,

  output logic                                 out_desc_valid,
  input  logic                                 out_desc_ready,
  output logic [DESC_W-1:0]                    out_desc_data
);

  localparam int LANE_W = $clog2(NUM_LANES);
  localparam int QUEUE_W = $clog2(DESC_QUEUE_DEPTH);

  logic [NUM_LANES-1:0]                   receive_valid;
  logic [NUM_LANES-1:0]                   receive_token;
  logic [NUM_LANES-1:0][RANGE_W-1:0]      receive_range;
  logic [NUM_LANES-1:0][LINE_ENTRIES-1:0] receive_mask;
  logic [NUM_LANES-1:0][LINE_W-1:0]       receive_data;
  logic [NUM_LANES-1:0]                   receive_clk;

  logic [NUM_LANES-1:0]                   entry_valid;
  logic [NUM_LANES-1:0]                   entry_token;
  logic [NUM_LANES-1:0][RANGE_W-1:0]      entry_range;
  logic [NUM_LANES-1:0][LINE_ENTRIES-1:0] entry_mask;
  logic [NUM_LANES-1:0][LINE_W-1:0]       entry_data;
  logic [NUM_LANES-1:0]                   entry_clk;

  logic [NUM_LANES-1:0]                   head_valid;
  logic [NUM_LANES-1:0]                   head_token;
  logic [NUM_LANES-1:0]                   head_line;
  logic [NUM_LANES-1:0]                   head_leave;
  logic [NUM_LANES-1:0]                   receive_to_entry;

  logic [LANE_W-1:0]                      turn;
  logic [LANE_W-1:0]                      chosen;
  logic                                   any_line;
  logic                                   line_load;
  logic [NUM_LANES-1:0]                   line_grant;
  logic [NUM_LANES-1:0]                   from_receive;
  logic [NUM_LANES-1:0]                   from_entry;
  logic [LINE_W-1:0]                      line_data;
  logic [LINE_ENTRIES-1:0]                line_mask;
  logic [RANGE_W-1:0]                     line_range;
  logic                                   line_clk;

  logic [DESC_QUEUE_DEPTH-1:0][DESC_FIELDS_W-1:0] desc_queue;
  logic [QUEUE_W-1:0]                     desc_write_pointer;
  logic [QUEUE_W-1:0]                     desc_read_pointer;
  logic [QUEUE_W:0]                       desc_count;
  logic [DESC_FIELDS_W-1:0]               desc_out;
  logic                                   tokens_ready;
  logic                                   desc_load;
  logic                                   desc_transfer;

  // LANE ENTRIES
  // The receive register loads on every item from its lane. The two credits of a lane
  // guarantee that it is empty, or moving on, whenever an item arrives.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    rpt_clock_gate u_gate_receive (
      .clk         (clk),
      .enable      (ln_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (receive_clk[lane])
    );

    logic                    token_received;
    logic [RANGE_W-1:0]      range_received;
    logic [LINE_ENTRIES-1:0] mask_received;
    logic [LINE_W-1:0]       data_received;
    logic                    token_held;
    logic [RANGE_W-1:0]      range_held;
    logic [LINE_ENTRIES-1:0] mask_held;
    logic [LINE_W-1:0]       data_held;

    always_ff @(posedge receive_clk[lane]) begin
      token_received <= ln_token[lane];
      range_received <= ln_range[lane];
      mask_received <= ln_mask[lane];
      data_received <= ln_data[lane];
    end

    assign receive_token[lane] = token_received;
    assign receive_range[lane] = range_received;
    assign receive_mask[lane] = mask_received;
    assign receive_data[lane] = data_received;

    rpt_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (receive_to_entry[lane]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[lane])
    );

    always_ff @(posedge entry_clk[lane]) begin
      token_held <= token_received;
      range_held <= range_received;
      mask_held <= mask_received;
      data_held <= data_received;
    end

    assign entry_token[lane] = token_held;
    assign entry_range[lane] = range_held;
    assign entry_mask[lane] = mask_held;
    assign entry_data[lane] = data_held;

    assign head_valid[lane] = entry_valid[lane] || receive_valid[lane];
    assign head_token[lane] = entry_valid[lane] ? entry_token[lane] : receive_token[lane];
    assign head_line[lane] = head_valid[lane] && !head_token[lane];

    assign head_leave[lane] = line_grant[lane] || desc_transfer;
    assign receive_to_entry[lane] = receive_valid[lane] && (entry_valid[lane] == head_leave[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receive_valid[lane] <= 1'b0;
        entry_valid[lane] <= 1'b0;
        ln_credit[lane] <= 1'b0;
      end else begin
        receive_valid[lane] <= ln_valid[lane] || (receive_valid[lane] && entry_valid[lane] && !head_leave[lane]);
        if (entry_valid[lane]) begin
          entry_valid[lane] <= !head_leave[lane] || receive_valid[lane];
        end else begin
          entry_valid[lane] <= receive_valid[lane] && !head_leave[lane];
        end
        ln_credit[lane] <= head_leave[lane];
      end
    end
  end

  // LINE CHOICE
  // Round robin among the lanes whose oldest item is a line, starting after the lane
  // that was served last.
  always_comb begin
    chosen = turn;
    any_line = 1'b0;
    for (int step = NUM_LANES - 1; step >= 0; step--) begin
      if (head_line[LANE_W'(turn + LANE_W'(step))]) begin
        chosen = LANE_W'(turn + LANE_W'(step));
        any_line = 1'b1;
      end
    end
  end

  assign line_load = !out_line_valid || out_line_ready;

  always_comb begin
    line_grant = '0;
    line_grant[chosen] = line_load && any_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (line_load && any_line) begin
      turn <= chosen + 1'b1;
    end
  end

  // LINE OUTPUT REGISTER
  // The eight possible sources are selected one-hot, which maps to and-or cells rather
  // than a mux tree per lane.
  always_comb begin
    line_data = '0;
    line_mask = '0;
    line_range = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      from_entry[lane] = (chosen == LANE_W'(lane)) && entry_valid[lane];
      from_receive[lane] = (chosen == LANE_W'(lane)) && !entry_valid[lane];
      line_data = line_data | ({LINE_W{from_entry[lane]}} & entry_data[lane]) | ({LINE_W{from_receive[lane]}} & receive_data[lane]);
      line_mask = line_mask | ({LINE_ENTRIES{from_entry[lane]}} & entry_mask[lane]) | ({LINE_ENTRIES{from_receive[lane]}} & receive_mask[lane]);
      line_range = line_range | ({RANGE_W{from_entry[lane]}} & entry_range[lane]) | ({RANGE_W{from_receive[lane]}} & receive_range[lane]);
    end
  end

  rpt_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_load && any_line),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    out_line_data <= line_data;
    out_line_mask <= line_mask;
    out_line_range <= line_range;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line_valid <= 1'b0;
    end else if (line_load) begin
      out_line_valid <= any_line;
    end
  end

  // A job select waits for the merge unit to empty, so every line held here belongs to
  // the active job.
  assign out_line_job = active_job;

  // DESCRIPTOR QUEUE
  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_queue[desc_write_pointer] <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_pointer <= '0;
      desc_read_pointer <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_write_pointer <= desc_write_pointer + 1'b1;
      end
      if (desc_load) begin
        desc_read_pointer <= desc_read_pointer + 1'b1;
      end
      desc_count <= desc_count + (QUEUE_W+1)'(desc_push) - (QUEUE_W+1)'(desc_load);
    end
  end

  assign desc_room = (desc_count != (QUEUE_W+1)'(DESC_QUEUE_DEPTH));

  // DESCRIPTOR OUTPUT REGISTER
  // A descriptor is offered once every lane's oldest item is its token and no line is
  // offered. The tokens stay at the heads until the transfer completes, so no later
  // line of any lane can leave ahead of the descriptor.
  assign tokens_ready = &(head_valid & head_token);
  assign desc_load = !out_desc_valid && !out_line_valid && tokens_ready && (desc_count != '0);
  assign desc_transfer = out_desc_valid && out_desc_ready;

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_out <= desc_queue[desc_read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_desc_valid <= 1'b0;
    end else if (desc_load) begin
      out_desc_valid <= 1'b1;
    end else if (out_desc_ready) begin
      out_desc_valid <= 1'b0;
    end
  end

  assign out_desc_data = {{(DESC_W - DESC_FIELDS_W){1'b0}}, desc_out};

  // MERGE STATE
  assign merge_empty = !(|receive_valid) && !(|entry_valid) && !out_line_valid && !out_desc_valid && (desc_count == '0);

endmodule
