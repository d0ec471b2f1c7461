// Four-state reset run of enza_rpt that fails on any unknown control output after reset.
`timescale 1ns/1ps
module reset_xcheck_tb;
  import rpt_pkg::*;

  localparam real PERIOD = 1.0;
  localparam real SAMPLE = 0.2;                  // handshakes are sampled this long before the rising edge
  localparam int RESET_EDGES = 4;
  localparam int MAX_BEATS = 128;
  localparam int CYCLE_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 200;
  localparam int MAX_ERRORS = 8;
  localparam logic [KEY_W-1:0] SPACING = 32'h0b21_642c;   // splitter i is (i + 1) times this

  logic                    clk;
  logic                    rst_n;
  logic                    in_valid;
  logic                    in_ready;
  logic [BEAT_W-1:0]       in_data;
  logic                    in_first;
  logic                    in_last;
  logic                    in_cfg;
  logic [BLOCK_W-1:0]      in_block;
  logic                    out_line_valid;
  logic                    out_line_ready;
  logic [LINE_W-1:0]       out_line_data;
  logic [LINE_ENTRIES-1:0] out_line_mask;
  logic [RANGE_W-1:0]      out_line_range;
  logic [JOB_W-1:0]        out_line_job;
  logic                    out_desc_valid;
  logic                    out_desc_ready;
  logic [DESC_W-1:0]       out_desc_data;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  enza_rpt dut (.*);

  // BEAT LIST
  logic                    list_cfg   [MAX_BEATS];
  logic                    list_first [MAX_BEATS];
  logic                    list_last  [MAX_BEATS];
  logic [BLOCK_W-1:0]      list_block [MAX_BEATS];
  logic [BEAT_W-1:0]       list_data  [MAX_BEATS];
  int                      list_gap   [MAX_BEATS];
  int                      beats;

  int                      errors;
  int                      cycle;
  int                      lines_sent;
  int                      descs_sent;
  logic                    in_reset;
  logic                    watching;

  task automatic add_beat(logic cfg, logic first, logic last, logic [BLOCK_W-1:0] block,
                          logic [BEAT_W-1:0] data, int gap);
    list_cfg[beats] = cfg;
    list_first[beats] = first;
    list_last[beats] = last;
    list_block[beats] = block;
    list_data[beats] = data;
    list_gap[beats] = gap;
    beats++;
  endtask

  function automatic logic [KEY_W-1:0] splitter(int i);
    return KEY_W'(i + 1) * SPACING;
  endfunction

  task automatic add_block(int block, int length, int gap);
    for (int b = 0; b < length; b++) begin
      logic [BEAT_W-1:0] data;
      for (int k = 0; k < KEYS_PER_BEAT; k++) begin
        data[k*KEY_W +: KEY_W] = KEY_W'(block * 32'h0135_7913 + b * 32'h1f3d_5b79 + k * 32'h2468_ace1);
      end
      add_beat(1'b0, b == 0, b == length - 1, BLOCK_W'(block), data, b == 0 ? gap : 0);
    end
  endtask

  function automatic logic [2*KEY_W-1:0] zone_entry(logic [KEY_W-1:0] min, logic [KEY_W-1:0] max);
    return {max, min};
  endfunction

  // STIMULUS
  // Splitters of job 0, a job select, zone words 1 and 2 (blocks 4 to 11), blocks bypassed and split
  // (block 40's word is never written), and a flush.
  initial begin
    logic [BEAT_W-1:0] data;
    beats = 0;
    for (int row = 0; row < 3; row++) begin
      for (int k = 0; k < KEYS_PER_BEAT; k++) begin
        data[k*KEY_W +: KEY_W] = splitter(8 * row + k);
      end
      add_beat(1'b1, 1'b0, 1'b0, {OP_SPLIT_WRITE, 1'b0, 3'd0, 3'd0, 2'(row)}, data, row == 0 ? 2 : 0);
    end
    add_beat(1'b1, 1'b0, 1'b0, {OP_JOB_SELECT, 9'd0}, '0, 0);
    data = {zone_entry(splitter(9) + 1, splitter(10) - 1), zone_entry(0, '1),
            zone_entry(splitter(2), splitter(12)), zone_entry(splitter(4) + 5, splitter(5) - 5)};
    add_beat(1'b1, 1'b0, 1'b0, {OP_ZONE_WRITE, 9'd1}, data, 0);
    data = {zone_entry(0, '1), zone_entry(splitter(20), '1), zone_entry(0, splitter(0) - 1), zone_entry(0, '1)};
    add_beat(1'b1, 1'b0, 1'b0, {OP_ZONE_WRITE, 9'd2}, data, 3);
    add_block(4, 3, 0);
    add_block(5, 5, 0);
    add_block(40, 2, 1);
    add_block(7, 1, 0);
    add_block(6, 16, 4);
    add_block(9, 1, 0);
    add_block(10, 7, 0);
    add_block(8, 12, 2);
    add_beat(1'b1, 1'b0, 1'b0, {OP_FLUSH, 9'd0}, '0, 0);
    add_block(11, 9, 5);
    add_beat(1'b1, 1'b0, 1'b0, {OP_FLUSH, 9'd0}, '0, 0);
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // RESET AND TRAFFIC
  // Every register starts unknown. rst_n falls 0.3 ns after a rising edge, stays low for exactly
  // RESET_EDGES rising edges and rises 0.3 ns after the last of them.
  logic [15:0] ready_state;
  int          next_beat;
  int          gap_left;
  int          last_taken;

  initial begin
    errors = 0;
    lines_sent = 0;
    descs_sent = 0;
    in_reset = 1'b0;
    watching = 1'b0;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_cfg = 1'b0;
    in_block = '0;
    out_line_ready = 1'b0;
    out_desc_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_state = 16'hace1;

    repeat (3) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    in_reset = 1'b1;
    #0.05;
    check_reset_outputs("just after rst_n fell");
    repeat (RESET_EDGES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    in_reset = 1'b0;
    watching = 1'b1;

    // One beat per handshake, with the listed idle cycles before it. Both readies follow a generator
    // that holds each of them low in about a third of the cycles.
    next_beat = 0;
    gap_left = list_gap[0];
    for (cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
      @(negedge clk);
      ready_state = {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
      out_line_ready = ready_state[3:2] != 2'b00 || ready_state[7];
      out_desc_ready = ready_state[9:8] != 2'b00 || ready_state[1];
      if (next_beat < beats && gap_left == 0) begin
        in_valid = 1'b1;
        in_cfg = list_cfg[next_beat];
        in_first = list_first[next_beat];
        in_last = list_last[next_beat];
        in_block = list_block[next_beat];
        in_data = list_data[next_beat];
      end else begin
        in_valid = 1'b0;
        if (gap_left > 0) begin
          gap_left--;
        end
      end
      #(PERIOD / 2 - SAMPLE);
      if (in_valid && in_ready === 1'b1) begin
        next_beat++;
        gap_left = next_beat < beats ? list_gap[next_beat] : 0;
        last_taken = cycle;
      end
      if (next_beat == beats && cycle - last_taken >= DRAIN_CYCLES) begin
        break;
      end
    end
    watching = 1'b0;

    if (next_beat != beats) begin
      fail($sformatf("only %0d of %0d beats were taken in %0d cycles", next_beat, beats, CYCLE_LIMIT));
    end
    if (lines_sent == 0 || descs_sent == 0) begin
      fail($sformatf("the traffic gave %0d lines and %0d descriptors, so it showed nothing", lines_sent, descs_sent));
    end
    finish_run();
  end

  // CHECKS
  task automatic fail(string message);
    $display("XCHECK FAIL at %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("XCHECK PASS %0d beats, %0d lines and %0d descriptors after a reset of %0d edges",
               beats, lines_sent, descs_sent, RESET_EDGES);
      $finish;
    end else begin
      $fatal(1, "reset X check failed with %0d errors", errors);
    end
  endtask

  task automatic check_reset_outputs(string when);
    if (in_ready !== 1'b0 || out_line_valid !== 1'b0 || out_desc_valid !== 1'b0) begin
      fail($sformatf("%s: in_ready %b, out_line_valid %b, out_desc_valid %b, all must be 0",
                     when, in_ready, out_line_valid, out_desc_valid));
    end
  endtask

  // While rst_n is low the three flags must be 0, and after the release none may be unknown. A port that
  // offers a transfer must offer known data with it. The reduction XOR is unknown when any bit is X or Z,
  // and stands in for $isunknown, which Icarus 13 gets wrong on a concatenation.
  int edges_in_reset;

  always @(posedge clk) begin
    edges_in_reset = in_reset ? edges_in_reset + 1 : 0;
  end

  always @(negedge clk) begin
    #(PERIOD / 2 - SAMPLE);
    if (in_reset) begin
      check_reset_outputs($sformatf("before rising edge %0d of the reset", edges_in_reset + 1));
    end
    if (watching) begin
      if ((^{in_ready, out_line_valid, out_desc_valid}) === 1'bx) begin
        fail($sformatf("after reset: in_ready %b, out_line_valid %b, out_desc_valid %b",
                       in_ready, out_line_valid, out_desc_valid));
      end
      if (out_line_valid === 1'b1 && (^{out_line_data, out_line_mask, out_line_range, out_line_job}) === 1'bx) begin
        fail("out_line_valid is high with unknown bits in the line");
      end
      if (out_desc_valid === 1'b1 && (^out_desc_data) === 1'bx) begin
        fail("out_desc_valid is high with unknown bits in the descriptor");
      end
      lines_sent += int'(out_line_valid === 1'b1 && out_line_ready);
      descs_sent += int'(out_desc_valid === 1'b1 && out_desc_ready);
    end
  end

endmodule
