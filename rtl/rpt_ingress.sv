// Input skid buffer with a registered ready, and the decode of configuration beats.
module rpt_ingress
  import rpt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [BEAT_W-1:0]  in_data,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_cfg,
  input  logic [BLOCK_W-1:0] in_block,

  output logic [BEAT_W-1:0]  beat_data,
  output logic               beat_first,
  output logic               beat_last,
  output logic               beat_cfg,
  output logic [BLOCK_W-1:0] beat_block,

  input  logic               queue_room,        // the slicer takes a beat this cycle if offered
  input  logic               split_write_last,  // the last splitter word of the beat is written
  input  logic               op_done,           // the stalling operation has ended

  output logic               lookup,
  output logic               zone_write,
  output logic               split_write,
  output logic               queue_push
);

  logic               a_valid;
  logic [BEAT_W-1:0]  a_data;
  logic               a_first;
  logic               a_last;
  logic               a_cfg;
  logic [BLOCK_W-1:0] a_block;
  logic               a_clk;

  logic               b_valid;
  logic [BEAT_W-1:0]  b_data;
  logic               b_first;
  logic               b_last;
  logic               b_cfg;
  logic [BLOCK_W-1:0] b_block;
  logic               b_clk;

  logic               beat_valid;
  logic               hold;
  logic               take;
  logic               a_to_b;
  logic               pin_stall;
  logic               accept_stall;
  logic               ready_idle;
  logic               ready_valid;
  logic               hold_next;
  logic               b_valid_next;
  logic [1:0]         opcode;
  logic               is_zone_write;
  logic               is_split_write;
  logic               is_queued;

  // INPUT REGISTER
  // Loaded on every cycle with in_ready high, so a beat held here must leave or move
  // to the skid register in that cycle.
  rpt_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data <= in_data;
    a_first <= in_first;
    a_last <= in_last;
    a_cfg <= in_cfg;
    a_block <= in_block;
  end

  // SKID REGISTER
  assign a_to_b = in_ready && a_valid && !take;

  rpt_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_to_b),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_data <= a_data;
    b_first <= a_first;
    b_last <= a_last;
    b_cfg <= a_cfg;
    b_block <= a_block;
  end

  // OLDEST BEAT
  assign beat_valid = a_valid || b_valid;
  assign beat_data = b_valid ? b_data : a_data;
  assign beat_first = b_valid ? b_first : a_first;
  assign beat_last = b_valid ? b_last : a_last;
  assign beat_cfg = b_valid ? b_cfg : a_cfg;
  assign beat_block = b_valid ? b_block : a_block;

  // DECODE
  assign opcode = beat_block[BLOCK_W-1 -: 2];
  assign is_zone_write = beat_cfg && (opcode == OP_ZONE_WRITE);
  assign is_split_write = beat_cfg && (opcode == OP_SPLIT_WRITE);
  assign is_queued = !beat_cfg || opcode[1];

  assign take = beat_valid && (is_zone_write || (is_split_write && split_write_last) || (is_queued && queue_room));
  assign lookup = take && !beat_cfg && beat_first;
  assign zone_write = take && is_zone_write;
  assign queue_push = take && is_queued;
  assign split_write = beat_valid && is_split_write;

  // READY AND VALID FLAGS
  // Splitter write, job select and flush stop the input from the beat after their own
  // until the operation has ended. The input pins have 350 ps inside, so the ready flop
  // sees them through a short term, and in_valid selects between the two outcomes last.
  assign pin_stall = in_cfg && (in_block[BLOCK_W-1] || in_block[BLOCK_W-2]);
  assign accept_stall = in_ready && in_valid && pin_stall;
  assign hold_next = accept_stall || (hold && !op_done);
  assign b_valid_next = b_valid ? !take : a_to_b;
  assign ready_idle = !b_valid_next && !(hold && !op_done);
  assign ready_valid = ready_idle && !(in_ready && pin_stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (in_ready) begin
        a_valid <= in_valid;
      end else if (take && !b_valid) begin
        a_valid <= 1'b0;
      end
      b_valid <= b_valid_next;
      hold <= hold_next;
    end
  end

  // The ready flop is cleared at once by the reset, so no beat is taken from the edge
  // at which rst_n falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_valid ? ready_valid : ready_idle;
    end
  end

endmodule
