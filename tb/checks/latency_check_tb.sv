// Block latency of enza_rpt measured at the lanes' slice pins, against the idle value and the bound.
`timescale 1ns/1ps
module latency_check_tb;
  import rpt_pkg::*;

  localparam real PERIOD = 1.0;
  localparam real SAMPLE = 0.2;                  // handshakes are sampled this long before the rising edge
  localparam int MAX_BEATS = 4096;
  localparam int MAX_BLOCKS = 64;
  localparam int CYCLE_LIMIT = 20000;
  localparam int IDLE_WINDOW = 20;               // quiet samples that make the design idle
  localparam int KEYS_TIMEOUT = 300;
  localparam int MAX_ERRORS = 8;
  localparam logic [KEY_W-1:0] SPACING = 32'h0b21_642c;   // splitter i is (i + 1) times this

  // BLOCK KINDS
  localparam int KIND_IDLE = 0;                  // first beat meets an idle design
  localparam int KIND_CONFIG = 1;                // first data beat behind a configuration beat
  localparam int KIND_STREAM = 2;                // anything else, measured but not judged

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

  // LANE PINS
  // Only the lanes' ports are read, so the bench also runs on a netlist with hardened lanes.
  logic [NUM_LANES-1:0]            lane_valid;
  logic [NUM_LANES-1:0][1:0]       lane_op;
  logic [NUM_LANES-1:0][ROW_W-1:0] lane_row;
  logic [NUM_LANES-1:0]            lane_credit;

  assign lane_valid = {dut.u_lane3.sl_valid, dut.u_lane2.sl_valid, dut.u_lane1.sl_valid, dut.u_lane0.sl_valid};
  assign lane_op = {dut.u_lane3.sl_op, dut.u_lane2.sl_op, dut.u_lane1.sl_op, dut.u_lane0.sl_op};
  assign lane_row = {dut.u_lane3.sl_row, dut.u_lane2.sl_row, dut.u_lane1.sl_row, dut.u_lane0.sl_row};
  assign lane_credit = {dut.u_lane3.sl_credit, dut.u_lane2.sl_credit, dut.u_lane1.sl_credit, dut.u_lane0.sl_credit};

  // BEAT LIST
  logic                    list_cfg   [MAX_BEATS];
  logic                    list_first [MAX_BEATS];
  logic                    list_last  [MAX_BEATS];
  logic [BLOCK_W-1:0]      list_block [MAX_BEATS];
  logic [BEAT_W-1:0]       list_data  [MAX_BEATS];
  int                      list_gap   [MAX_BEATS];
  int                      beats;

  // BLOCKS, IN STREAM ORDER
  int                      block_id        [MAX_BLOCKS];
  logic                    block_split     [MAX_BLOCKS];
  string                   block_note      [MAX_BLOCKS];
  int                      block_kind      [MAX_BLOCKS];
  int                      block_start     [MAX_BLOCKS];   // edge of the first beat's transfer
  int                      block_taken     [MAX_BLOCKS][NUM_LANES];
  logic                    block_starved   [MAX_BLOCKS];   // a lane had no credit while it was in flight
  int                      blocks;

  // ZONE WORDS AND SPLITTERS AS WRITTEN
  logic [2*KEY_W-1:0]      zone_entry [2*ZONE_WORDS*4];
  logic                    zone_written [2*ZONE_WORDS*4];

  int                      idle_latency;
  int                      latency_bound;
  int                      errors;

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

  function automatic int range_of(logic [KEY_W-1:0] value);
    int range;
    range = 0;
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      range += int'(splitter(i) <= value);
    end
    return range;
  endfunction

  task automatic add_splitter_write(int job, int row, int gap);
    logic [BEAT_W-1:0] data;
    for (int k = 0; k < KEYS_PER_BEAT; k++) begin
      data[k*KEY_W +: KEY_W] = splitter(8 * row + k);
    end
    add_beat(1'b1, 1'b0, 1'b0, {OP_SPLIT_WRITE, 1'b0, 3'(job), 3'd0, 2'(row)}, data, gap);
  endtask

  task automatic add_job_select(int job, int gap);
    add_beat(1'b1, 1'b0, 1'b0, {OP_JOB_SELECT, 6'd0, 3'(job)}, '0, gap);
  endtask

  task automatic add_flush(int gap);
    add_beat(1'b1, 1'b0, 1'b0, {OP_FLUSH, 9'd0}, '0, gap);
  endtask

  // Entry e of the word gets (min, max) = bounds[e], with max 0 marking an entry left as it was.
  task automatic add_zone_write(int word, logic [3:0][2*KEY_W-1:0] bounds, int gap);
    logic [BEAT_W-1:0] data;
    for (int e = 0; e < 4; e++) begin
      data[e*2*KEY_W +: 2*KEY_W] = bounds[e];
      zone_entry[4 * word + e] = bounds[e];
      zone_written[4 * word + e] = 1'b1;
    end
    add_beat(1'b1, 1'b0, 1'b0, {OP_ZONE_WRITE, 9'(word)}, data, gap);
  endtask

  task automatic add_block(int block, int length, int gap, string note);
    logic [2*KEY_W-1:0] bounds;
    for (int b = 0; b < length; b++) begin
      logic [BEAT_W-1:0] data;
      for (int k = 0; k < KEYS_PER_BEAT; k++) begin
        data[k*KEY_W +: KEY_W] = KEY_W'(block * 32'h0135_7913 + b * 32'h1f3d_5b79 + k * 32'h2468_ace1);
      end
      add_beat(1'b0, b == 0, b == length - 1, BLOCK_W'(block), data, b == 0 ? gap : 0);
    end
    bounds = zone_entry[block];
    block_id[blocks] = block;
    block_split[blocks] = !zone_written[block] || range_of(bounds[KEY_W-1:0]) != range_of(bounds[2*KEY_W-1:KEY_W]);
    block_note[blocks] = note;
    block_kind[blocks] = KIND_STREAM;
    block_start[blocks] = -1;
    block_starved[blocks] = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      block_taken[blocks][lane] = -1;
    end
    blocks++;
  endtask

  function automatic logic [2*KEY_W-1:0] bounds_in(int range);
    logic [KEY_W-1:0] min;
    logic [KEY_W-1:0] max;
    min = range == 0 ? '0 : splitter(range - 1) + 1;
    max = splitter(range) - 1;
    return {max, min};
  endfunction

  // STIMULUS
  // Splitters of jobs 0 and 1 (equal), zone words 0 to 3 (blocks 0 to 15: split unless noted), and a stream
  // of split and bypassed blocks with idle gaps, each kind of configuration beat, and runs without gaps.
  localparam logic [2*KEY_W-1:0] WIDE = {32'hffff_ffff, 32'h0000_0000};
  localparam int GAP = 40;

  initial begin
    beats = 0;
    blocks = 0;
    for (int i = 0; i < 2 * ZONE_WORDS * 4; i++) begin
      zone_written[i] = 1'b0;
    end
    for (int job = 0; job < 2; job++) begin
      for (int row = 0; row < 3; row++) begin
        add_splitter_write(job, row, 2);
      end
    end
    add_job_select(0, 0);
    add_zone_write(0, {bounds_in(3), WIDE, bounds_in(7), WIDE}, 0);
    add_zone_write(1, {bounds_in(12), WIDE, WIDE, WIDE}, 0);
    add_zone_write(2, {WIDE, WIDE, bounds_in(0), WIDE}, 0);
    add_zone_write(3, {bounds_in(22), WIDE, WIDE, WIDE}, 0);

    // idle design
    add_block(0, 1, GAP, "one beat");
    add_block(2, 3, GAP, "three beats");
    add_block(4, 17, GAP, "17 beats");
    add_block(1, 2, GAP, "bypassed");
    add_block(5, 64, GAP, "64 beats behind a bypassed block");
    add_block(700, 5, GAP, "never written word");
    add_block(6, 512, GAP, "512 beats");

    // runs without gaps
    add_block(8, 4, GAP, "ahead of a run");
    add_block(10, 1, 0, "one beat behind one");
    add_block(9, 1, 0, "bypassed in a run");
    add_block(11, 6, 0, "behind a bypassed block");
    add_block(3, 1, 0, "bypassed in a run");
    add_block(13, 2, 3, "three cycles behind a bypassed block");

    // behind each kind of configuration beat, on an idle design
    add_zone_write(5, {WIDE, WIDE, WIDE, WIDE}, GAP);
    add_block(20, 8, 0, "behind a zone-map write");
    add_zone_write(6, {WIDE, WIDE, WIDE, WIDE}, GAP);
    add_block(24, 1, 0, "behind a zone-map write of its own word");
    add_splitter_write(0, 1, GAP);
    add_block(21, 4, 0, "behind a splitter write to the active job");
    add_splitter_write(1, 2, GAP);
    add_block(22, 4, 0, "behind a splitter write to another job");
    add_job_select(1, GAP);
    add_block(23, 4, 0, "behind a job select");
    add_flush(GAP);
    add_block(25, 4, 0, "behind a flush");

    // behind configuration beats in a stream
    add_block(14, 9, GAP, "ahead of a zone-map write");
    add_zone_write(7, {WIDE, WIDE, WIDE, WIDE}, 0);
    add_block(28, 3, 0, "behind a zone-map write in a stream");
    add_block(15, 1, 0, "bypassed ahead of a flush");
    add_flush(0);
    add_block(29, 5, 0, "behind a flush in a stream");
    add_block(30, 200, 0, "ahead of a job select");
    add_job_select(0, 0);
    add_block(31, 3, 0, "behind a job select in a stream");
    add_block(26, 30, 7, "last");
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // DRIVER AND MONITOR
  // Inputs change at the falling edge. Before each rising edge the handshake and the lane pins are sampled,
  // and whatever is seen belongs to that edge.
  int               edge_number;
  int               next_beat;
  int               gap_left;
  int               current;                     // block of the latest first beat
  int               quiet;                       // samples without input transfer or lane command
  int               outstanding [NUM_LANES];     // slice commands sent and not yet credited
  logic             after_config;
  logic             all_home;

  initial begin
    errors = 0;
    if (!$value$plusargs("idle_latency=%d", idle_latency)) begin
      idle_latency = 7;
    end
    if (!$value$plusargs("latency_bound=%d", latency_bound)) begin
      latency_bound = 9;
    end
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_cfg = 1'b0;
    in_block = '0;
    out_line_ready = 1'b1;
    out_desc_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      outstanding[lane] = 0;
    end
    edge_number = 0;
    current = -1;
    quiet = 0;
    after_config = 1'b0;
    repeat (6) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    next_beat = 0;
    gap_left = list_gap[0];
    for (int cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
      @(negedge clk);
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
      edge_number++;
      sample_lanes();
      if (in_valid && in_ready === 1'b1) begin
        take_beat();
        next_beat++;
        gap_left = next_beat < beats ? list_gap[next_beat] : 0;
      end else begin
        quiet = lane_valid == '0 && all_home && in_ready === 1'b1 ? quiet + 1 : 0;
      end
      if (next_beat == beats && blocks_done()) begin
        break;
      end
    end
    report();
  end

  task automatic take_beat();
    if (list_cfg[next_beat]) begin
      after_config = 1'b1;
      quiet = 0;
      return;
    end
    if (list_first[next_beat]) begin
      current++;
      block_start[current] = edge_number;
      if (quiet >= IDLE_WINDOW) begin
        block_kind[current] = KIND_IDLE;
      end else if (after_config && list_gap[next_beat] == 0) begin
        block_kind[current] = KIND_CONFIG;
      end
      after_config = 1'b0;
    end
    quiet = 0;
  endtask

  task automatic sample_lanes();
    all_home = 1'b1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (outstanding[lane] >= SLICE_CREDITS) begin
        for (int i = 0; i <= current; i++) begin
          block_starved[i] |= block_start[i] >= 0 && block_taken[i][lane] < 0;
        end
      end
      if (lane_valid[lane] === 1'b1 && lane_op[lane] == SL_KEYS) begin
        for (int i = 0; i < blocks; i++) begin
          if (lane_row[lane] == ROW_W'(block_id[i] * 4096 + 2 * lane) && block_taken[i][lane] < 0) begin
            if (block_start[i] < 0 || !block_split[i]) begin
              fail($sformatf("lane %0d took the first keys of block %0d, which %s", lane, block_id[i],
                             block_start[i] < 0 ? "has not been sent" : "must be bypassed"));
            end
            block_taken[i][lane] = edge_number;
          end
        end
      end
      if ((^{lane_valid[lane], lane_credit[lane]}) === 1'bx) begin
        fail($sformatf("lane %0d: sl_valid or sl_credit unknown", lane));
      end
      outstanding[lane] += int'(lane_valid[lane] === 1'b1) - int'(lane_credit[lane] === 1'b1);
      all_home &= outstanding[lane] == 0;
    end
  endtask

  function automatic logic blocks_done();
    for (int i = 0; i < blocks; i++) begin
      if (block_start[i] < 0) begin
        return 1'b0;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (block_split[i] && block_taken[i][lane] < 0 && edge_number - block_start[i] < KEYS_TIMEOUT) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // RESULTS
  // A block's latency is counted from its first transfer as edge 1 to the last lane's taking edge.
  task automatic report();
    int    largest;
    int    judged;
    int    latency;
    string kind;
    largest = 0;
    judged = 0;
    for (int i = 0; i < blocks; i++) begin
      if (block_start[i] < 0) begin
        fail($sformatf("block %0d was never taken", block_id[i]));
        continue;
      end
      if (!block_split[i]) begin
        $display("LATENCY block %0d (%s): bypassed", block_id[i], block_note[i]);
        continue;
      end
      latency = 0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (block_taken[i][lane] < 0) begin
          fail($sformatf("block %0d: lane %0d never took its first keys", block_id[i], lane));
          latency = -1;
          break;
        end
        if (block_taken[i][lane] - block_start[i] + 1 > latency) begin
          latency = block_taken[i][lane] - block_start[i] + 1;
        end
      end
      if (latency < 0) begin
        continue;
      end
      kind = block_kind[i] == KIND_IDLE ? "idle" : block_kind[i] == KIND_CONFIG ? "behind configuration" : "in stream";
      if (block_starved[i]) begin
        kind = {kind, ", met backpressure"};
      end
      $display("LATENCY block %0d (%s): %0d edges, %s", block_id[i], block_note[i], latency, kind);
      if (block_starved[i] || block_kind[i] == KIND_STREAM) begin
        continue;
      end
      judged++;
      if (latency > largest) begin
        largest = latency;
      end
      if (block_kind[i] == KIND_IDLE && latency != idle_latency) begin
        fail($sformatf("block %0d on an idle design took %0d edges, not %0d", block_id[i], latency, idle_latency));
      end
      if (latency > latency_bound) begin
        fail($sformatf("block %0d took %0d edges, over the bound of %0d", block_id[i], latency, latency_bound));
      end
    end
    if (judged == 0) begin
      fail("no block was judged");
    end
    $display("LATENCY largest %0d edges over %0d judged blocks", largest, judged);
    finish_run();
  endtask

  task automatic fail(string message);
    $display("LATENCY FAIL %s", message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $fatal(1, "latency check failed with %0d errors", errors);
    end
  endtask

endmodule
