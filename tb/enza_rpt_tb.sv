// Self-checking top-level testbench of enza_rpt, with its own reference of the block decision and the line order.
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */
module enza_rpt_tb;
  import rpt_pkg::*;

  localparam int ALL_ZONE_WORDS = 2 * ZONE_WORDS;
  localparam int MAX_BEATS = 512;
  localparam int LINE_PORT = 0;
  localparam int DESC_PORT = 1;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int LATENCY_BOUND = 9;
  localparam int LINE_TO_PORT = 8;               // edges from the slice FIFO write to out_line_valid
  localparam int MAX_ERRORS = 8;
  // A queue in an array whose size is not a power of two loses push_back under Verilator 5.046 when the index is
  // a variable, so the per-range queues are sized by the range field instead of NUM_RANGES.
  localparam int RANGE_SLOTS = 1 << RANGE_W;

  // KEY GENERATION MODES
  localparam int KEYS_ANY = 0;
  localparam int KEYS_RANGES = 1;
  localparam int KEYS_SORTED = 2;
  localparam int KEYS_STEP = 3;
  localparam int KEYS_TABLE = 4;
  localparam int KEYS_SHIFTED = 5;

  // PROBE KINDS
  localparam int PROBE_PLAIN = 0;
  localparam int PROBE_ZONE = 1;
  localparam int PROBE_SPLITTER = 2;
  localparam int PROBE_SELECT = 3;
  localparam int PROBE_FLUSH = 4;

  typedef struct packed {
    logic                 cfg;
    logic                 first;
    logic                 last;
    logic [BLOCK_W-1:0]   block;
    logic [BEAT_W-1:0]    data;
    logic                 probe;
    int                   probe_offset;
    logic                 measure;
    int                   gap;
  } beat_t;

  typedef struct packed {
    logic [LINE_ENTRIES-1:0][ENTRY_W-1:0] entries;
    int                   count;
    int                   job;
    int                   epoch;
    int                   index;                 // lines closed before it in its lane and range
  } line_t;

  typedef struct packed {
    logic [DESC_W-1:0]    data;
    int                   range;
    int                   block;
    int                   epoch;
    logic [NUM_LANES-1:0][31:0] lines_before;
  } desc_t;

  // CLOCK
  real period_ns = 1.0;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_ready;
  logic [BEAT_W-1:0]       in_data = '0;
  logic                    in_first = 1'b0;
  logic                    in_last = 1'b0;
  logic                    in_cfg = 1'b0;
  logic [BLOCK_W-1:0]      in_block = '0;
  logic                    out_line_valid;
  logic                    out_line_ready = 1'b0;
  logic [LINE_W-1:0]       out_line_data;
  logic [LINE_ENTRIES-1:0] out_line_mask;
  logic [RANGE_W-1:0]      out_line_range;
  logic [JOB_W-1:0]        out_line_job;
  logic                    out_desc_valid;
  logic                    out_desc_ready = 1'b0;
  logic [DESC_W-1:0]       out_desc_data;
  logic                    scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  enza_rpt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_cfg         (in_cfg),
    .in_block       (in_block),
    .out_line_valid (out_line_valid),
    .out_line_ready (out_line_ready),
    .out_line_data  (out_line_data),
    .out_line_mask  (out_line_mask),
    .out_line_range (out_line_range),
    .out_line_job   (out_line_job),
    .out_desc_valid (out_desc_valid),
    .out_desc_ready (out_desc_ready),
    .out_desc_data  (out_desc_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The reference and the stimulus live in a class because Verilator inlines every call of a module function,
  // which made the build take twenty minutes.
  class enza_bench;

    // RANDOM NUMBERS
    // The bench keeps its own generator, so a run depends on +seed alone and not on the simulator.
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 0) begin
        return 0;
      end
      return int'(random32() % 32'(limit));
    endfunction

    function int random_between(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function logic chance(int percent);
      return random_below(100) < percent;
    endfunction

    // ERRORS
    int errors = 0;
    longint edge_now = 0;
    string test_name = "workload";
    string case_path = "";

    function void fail(string message);
      errors++;
      $display("BENCH FAIL edge %0d: %s", edge_now, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL %0d errors in %s, run stopped", errors, test_name);
        $finish;
      end
    endfunction

    function void fail_stop(string message);
      $display("BENCH FAIL edge %0d: %s", edge_now, message);
      $display("BENCH FAIL run %s stopped", test_name);
      $finish;
    endfunction

    // REFERENCE STATE
    logic [31:0]       stored_split [NUM_JOBS][SPLITTER_SLOTS];
    logic              stored_known [NUM_JOBS][SPLITTER_SLOTS];
    logic [31:0]       active_split [NUM_SPLITTERS];
    int                active_job = 0;
    logic              active_valid = 1'b0;
    logic [ZONE_W-1:0] zone_word [ALL_ZONE_WORDS];
    logic              zone_written [ALL_ZONE_WORDS];

    logic [ENTRY_W-1:0] open_entries [NUM_LANES][NUM_RANGES][LINE_ENTRIES];
    int                 open_count [NUM_LANES][NUM_RANGES];
    int                 lines_closed [NUM_LANES][NUM_RANGES];
    int                 lines_done [NUM_LANES][NUM_RANGES];
    line_t              expected_lines [NUM_LANES][RANGE_SLOTS][$];
    desc_t              expected_descs [$];
    int                 outstanding [int];         // items still to leave, by job epoch
    int                 outstanding_total = 0;
    int                 epoch = 0;

    logic               block_open = 1'b0;
    logic               block_bypass = 1'b0;
    int                 block_range = 0;
    int                 block_id = 0;
    int                 block_beats = 0;
    logic               select_pending = 1'b0;
    logic               splitter_write_pending = 1'b0;
    int                 splitter_write_job = 0;
    int                 splitter_write_row = 0;

    int                 blocks_split = 0;
    int                 blocks_bypassed = 0;
    int                 lines_seen = 0;
    int                 descs_seen = 0;

    // PROBES AND FIGURES
    logic               probe_waiting = 1'b0;
    int                 probe_block = 0;
    int                 probe_offset = 0;
    longint             probe_edge = 0;
    int                 probe_latency = 0;
    int                 latency_max = -1;
    longint             measure_first = -1;
    longint             measure_last = -1;
    longint             measure_beats = 0;

    function int range_of(logic [31:0] value);
      int count;
      count = 0;
      for (int i = 0; i < NUM_SPLITTERS; i++) begin
        if (active_split[i] <= value) begin
          count++;
        end
      end
      return count;
    endfunction

    function void model_clear_outputs();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int range = 0; range < NUM_RANGES; range++) begin
          open_count[lane][range] = 0;
          lines_closed[lane][range] = 0;
          lines_done[lane][range] = 0;
          expected_lines[lane][range].delete();
          for (int p = 0; p < LINE_ENTRIES; p++) begin
            open_entries[lane][range][p] = '0;
          end
        end
      end
      expected_descs.delete();
      outstanding.delete();
      outstanding_total = 0;
    endfunction

    // A splitter write still inside the design at a reset may or may not land, so its row is treated as unknown.
    function void model_reset();
      model_clear_outputs();
      for (int word = 0; word < ALL_ZONE_WORDS; word++) begin
        zone_written[word] = 1'b0;
      end
      if (splitter_write_pending) begin
        for (int k = 0; k < KEYS_PER_BEAT; k++) begin
          stored_known[splitter_write_job][8 * splitter_write_row + k] = 1'b0;
        end
      end
      active_job = 0;
      active_valid = 1'b0;
      block_open = 1'b0;
      select_pending = 1'b0;
      splitter_write_pending = 1'b0;
      probe_waiting = 1'b0;
      epoch++;
    endfunction

    function void add_outstanding(int item_epoch);
      if (outstanding.exists(item_epoch)) begin
        outstanding[item_epoch]++;
      end else begin
        outstanding[item_epoch] = 1;
      end
      outstanding_total++;
    endfunction

    function void retire(int item_epoch);
      if (outstanding.exists(item_epoch)) begin
        outstanding[item_epoch]--;
        if (outstanding[item_epoch] == 0) begin
          outstanding.delete(item_epoch);
        end
      end
      outstanding_total--;
    endfunction

    function logic older_outstanding(int item_epoch);
      foreach (outstanding[older]) begin
        if (older < item_epoch && outstanding[older] > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void close_line(int lane, int range);
      line_t line;
      if (open_count[lane][range] == 0) begin
        return;
      end
      line = '0;
      for (int p = 0; p < LINE_ENTRIES; p++) begin
        line.entries[p] = (p < open_count[lane][range]) ? open_entries[lane][range][p] : '0;
      end
      line.count = open_count[lane][range];
      line.job = active_job;
      line.epoch = epoch;
      line.index = lines_closed[lane][range];
      expected_lines[lane][range].push_back(line);
      lines_closed[lane][range]++;
      open_count[lane][range] = 0;
      add_outstanding(epoch);
    endfunction

    function void close_all();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int range = 0; range < NUM_RANGES; range++) begin
          close_line(lane, range);
        end
      end
    endfunction

    function void add_entry(int lane, int range, logic [ENTRY_W-1:0] entry);
      open_entries[lane][range][open_count[lane][range]] = entry;
      open_count[lane][range]++;
      if (open_count[lane][range] == LINE_ENTRIES) begin
        close_line(lane, range);
      end
    endfunction

    function void model_config(beat_t beat);
      int job;
      int row;
      int word;
      logic all_known;
      if (block_open) begin
        fail("stimulus: configuration beat inside a block");
      end
      case (beat.block[10:9])
        OP_ZONE_WRITE: begin
          word = int'(beat.block[8:0]);
          zone_word[word] = beat.data;
          zone_written[word] = 1'b1;
        end
        OP_SPLIT_WRITE: begin
          job = int'(beat.block[7:5]);
          row = int'(beat.block[1:0]);
          for (int k = 0; k < KEYS_PER_BEAT; k++) begin
            stored_split[job][8 * row + k] = beat.data[32 * k +: 32];
            stored_known[job][8 * row + k] = 1'b1;
          end
          splitter_write_pending = 1'b1;
          splitter_write_job = job;
          splitter_write_row = row;
        end
        OP_JOB_SELECT: begin
          close_all();
          epoch++;
          job = int'(beat.block[2:0]);
          all_known = 1'b1;
          for (int i = 0; i < NUM_SPLITTERS; i++) begin
            active_split[i] = stored_split[job][i];
            all_known = all_known & stored_known[job][i];
          end
          active_job = job;
          active_valid = all_known;
          select_pending = 1'b1;
        end
        default: begin
          close_all();
        end
      endcase
    endfunction

    function void model_data(beat_t beat, longint edge_number);
      int word;
      logic [63:0] zone;
      logic [31:0] key;
      logic [22:0] row;
      desc_t desc;
      if (beat.first) begin
        if (block_open) begin
          fail("stimulus: first beat inside an open block");
        end
        if (!active_valid) begin
          fail_stop("stimulus: data block while the active splitters are undefined");
        end
        block_open = 1'b1;
        block_id = int'(beat.block);
        block_beats = 0;
        word = block_id / 4;
        zone = zone_word[word][64 * (block_id % 4) +: 64];
        block_range = range_of(zone[31:0]);
        block_bypass = zone_written[word] && (block_range == range_of(zone[63:32]));
        if (block_bypass) begin
          blocks_bypassed++;
        end else begin
          blocks_split++;
        end
        if (beat.probe) begin
          probe_waiting = 1'b1;
          probe_block = block_id;
          probe_offset = beat.probe_offset;
          probe_edge = edge_number;
        end
      end else if (!block_open) begin
        fail("stimulus: data beat outside a block");
        return;
      end
      if (block_beats >= MAX_BEATS) begin
        fail("stimulus: block longer than 512 beats");
      end
      if (beat.measure) begin
        if (measure_first < 0) begin
          measure_first = edge_number;
        end
        measure_last = edge_number;
        measure_beats++;
      end
      if (!block_bypass) begin
        for (int k = 0; k < KEYS_PER_BEAT; k++) begin
          key = beat.data[32 * k +: 32];
          row = 23'(block_id * 4096 + block_beats * 8 + k);
          add_entry(k / KEYS_PER_LANE, range_of(key), {key, 9'd0, row});
        end
      end
      block_beats++;
      if (beat.last) begin
        if (block_bypass) begin
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            close_line(lane, block_range);
          end
          desc = '0;
          desc.data = '0;
          desc.data[9:0] = 10'(block_beats);
          desc.data[20:10] = 11'(block_id);
          desc.data[25:21] = 5'(block_range);
          desc.data[28:26] = 3'(active_job);
          desc.range = block_range;
          desc.block = block_id;
          desc.epoch = epoch;
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            desc.lines_before[lane] = 32'(lines_closed[lane][block_range]);
          end
          expected_descs.push_back(desc);
          add_outstanding(epoch);
        end
        block_open = 1'b0;
      end
    endfunction

    // A job select ends only once the old job's outputs have left, and in_ready stays low until then.
    function void model_beat(beat_t beat, longint edge_number);
      if (select_pending && older_outstanding(epoch)) begin
        fail("beat accepted after a job select while lines or descriptors of the old job were still to leave");
      end
      select_pending = 1'b0;
      splitter_write_pending = 1'b0;
      if (beat.cfg) begin
        model_config(beat);
      end else begin
        model_data(beat, edge_number);
      end
    endfunction

    // OUTPUT CHECKS
    logic print_outputs = 1'b0;

    function void check_line(longint edge_number, logic [LINE_W-1:0] out_line_data,
                            logic [LINE_ENTRIES-1:0] out_line_mask, logic [RANGE_W-1:0] out_line_range,
                            logic [JOB_W-1:0] out_line_job);
      int lane;
      int range;
      int popcount;
      line_t expected;
      logic [LINE_ENTRIES-1:0] matched;
      logic [ENTRY_W-1:0] entry;
      logic found;
      lines_seen++;
      if (print_outputs) begin
        $display("OUT %0d LINE %0d %0d %h %h", edge_number, out_line_job, out_line_range, out_line_mask, out_line_data);
      end
      range = int'(out_line_range);
      lane = -1;
      popcount = 0;
      if (out_line_mask == '0) begin
        fail("line with an empty mask");
        return;
      end
      for (int p = 0; p < LINE_ENTRIES; p++) begin
        entry = out_line_data[ENTRY_W * p +: ENTRY_W];
        if (!out_line_mask[p]) begin
          if (entry != '0) begin
            fail($sformatf("line of range %0d: entry %0d is masked off but reads %h", range, p, entry));
          end
        end else begin
          popcount++;
          if (lane < 0) begin
            lane = int'(entry[2:1]);
          end else if (int'(entry[2:1]) != lane) begin
            fail($sformatf("line of range %0d holds entries of lanes %0d and %0d", range, lane, entry[2:1]));
          end
        end
      end
      if (range >= NUM_RANGES) begin
        fail($sformatf("line with range %0d beyond the range count", range));
        return;
      end
      if (expected_lines[lane][range].size() == 0) begin
        fail($sformatf("unexpected line: lane %0d range %0d job %0d mask %h, first row %h", lane, range,
                       out_line_job, out_line_mask, out_line_data[22:0]));
        return;
      end
      expected = expected_lines[lane][range].pop_front();
      lines_done[lane][range]++;
      retire(expected.epoch);
      if (popcount != expected.count) begin
        fail($sformatf("line %0d of lane %0d range %0d: %0d entries where %0d are expected", expected.index, lane,
                       range, popcount, expected.count));
      end
      matched = '0;
      for (int p = 0; p < LINE_ENTRIES; p++) begin
        if (out_line_mask[p]) begin
          entry = out_line_data[ENTRY_W * p +: ENTRY_W];
          found = 1'b0;
          for (int q = 0; q < expected.count; q++) begin
            if (!found && !matched[q] && expected.entries[q] == entry) begin
              matched[q] = 1'b1;
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("line %0d of lane %0d range %0d: entry %h (key %h row %h) is not expected there",
                           expected.index, lane, range, entry, entry[63:32], entry[22:0]));
          end
        end
      end
      if (int'(out_line_job) != expected.job) begin
        fail($sformatf("line %0d of lane %0d range %0d: job %0d where %0d is expected", expected.index, lane, range,
                       out_line_job, expected.job));
      end
      if (older_outstanding(expected.epoch)) begin
        fail($sformatf("line of job %0d left before every output of the previous job", expected.job));
      end
      foreach (expected_descs[i]) begin
        if (expected_descs[i].range == range && expected.index >= int'(expected_descs[i].lines_before[lane])) begin
          fail($sformatf("line of lane %0d range %0d holding keys after block %0d left before that block's descriptor",
                         lane, range, expected_descs[i].block));
          break;
        end
      end
    endfunction

    function void check_desc_offer(logic [DESC_W-1:0] out_desc_data);
      desc_t head;
      if (expected_descs.size() == 0) begin
        fail($sformatf("descriptor %h offered where none is expected", out_desc_data));
        return;
      end
      head = expected_descs[0];
      if (out_desc_data != head.data) begin
        fail($sformatf("descriptor %h offered where %h of block %0d is the next expected", out_desc_data, head.data,
                       head.block));
        return;
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lines_done[lane][head.range] < int'(head.lines_before[lane])) begin
          fail($sformatf("descriptor of block %0d offered while lane %0d still holds %0d earlier lines of range %0d",
                         head.block, lane, int'(head.lines_before[lane]) - lines_done[lane][head.range], head.range));
        end
      end
    endfunction

    function void check_desc(longint edge_number, logic [DESC_W-1:0] out_desc_data);
      desc_t expected;
      descs_seen++;
      if (print_outputs) begin
        $display("OUT %0d DESC %h", edge_number, out_desc_data);
      end
      if (expected_descs.size() == 0) begin
        fail($sformatf("unexpected descriptor %h", out_desc_data));
        return;
      end
      expected = expected_descs.pop_front();
      retire(expected.epoch);
      if (out_desc_data != expected.data) begin
        fail($sformatf("descriptor %h where %h is expected (block %0d)", out_desc_data, expected.data, expected.block));
      end
      if (older_outstanding(expected.epoch)) begin
        fail("descriptor left before every output of the previous job");
      end
    endfunction

    function logic line_holds_probe(logic [LINE_W-1:0] out_line_data, logic [LINE_ENTRIES-1:0] out_line_mask);
      logic [ENTRY_W-1:0] entry;
      for (int p = 0; p < LINE_ENTRIES; p++) begin
        entry = out_line_data[ENTRY_W * p +: ENTRY_W];
        if (out_line_mask[p] && int'(entry[22:12]) == probe_block) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // STIMULUS STATE
    beat_t  pending [$];
    int     gap_left = -1;
    int     gap_percent = 0;
    int     gap_max = 1;
    logic   junk_fields = 1'b1;

    int     ready_percent [2];
    int     ready_hold [2];
    int     last_line_hold = 0;
    int     ready_period [2];
    int     ready_low [2];
    int     burst_low_max [2];
    int     burst_high_max [2];
    int     burst_count [2];
    logic   burst_state [2];

    function logic next_ready(int port, longint now);
      logic ready;
      if (ready_hold[port] > 0) begin
        ready_hold[port]--;
        return 1'b0;
      end
      if (ready_period[port] > 0 && (now % ready_period[port]) < ready_low[port]) begin
        return 1'b0;
      end
      if (burst_low_max[port] > 0) begin
        if (burst_count[port] <= 0) begin
          burst_state[port] = !burst_state[port];
          burst_count[port] = burst_state[port] ? random_between(1, burst_high_max[port])
                                                : random_between(1, burst_low_max[port]);
        end
        burst_count[port]--;
        if (!burst_state[port]) begin
          return 1'b0;
        end
      end
      ready = chance(ready_percent[port]);
      return ready;
    endfunction

    // PLAN OF THE SEQUENCES
    // The sequences choose keys and zone maps from what they mean to configure; the checks use the reference state.
    logic [31:0]       plan_stored [NUM_JOBS][SPLITTER_SLOTS];
    logic [31:0]       plan_sorted [NUM_SPLITTERS];
    int                plan_job = 0;
    logic [ZONE_W-1:0] plan_zone [ALL_ZONE_WORDS];
    logic [31:0]       key_table [$];
    int                next_word = 0;

    function void plan_activate(int job);
      logic [31:0] value;
      int position;
      plan_job = job;
      for (int i = 0; i < NUM_SPLITTERS; i++) begin
        value = plan_stored[job][i];
        position = i;
        while (position > 0 && plan_sorted[position - 1] > value) begin
          plan_sorted[position] = plan_sorted[position - 1];
          position--;
        end
        plan_sorted[position] = value;
      end
    endfunction

    function int plan_range(logic [31:0] value);
      int count;
      count = 0;
      for (int i = 0; i < NUM_SPLITTERS; i++) begin
        if (plan_sorted[i] <= value) begin
          count++;
        end
      end
      return count;
    endfunction

    function logic [63:0] range_low(int range);
      return (range <= 0) ? 64'd0 : {32'd0, plan_sorted[range - 1]};
    endfunction

    function logic [63:0] range_high(int range);
      return (range >= NUM_SPLITTERS) ? 64'h1_0000_0000 : {32'd0, plan_sorted[range]};
    endfunction

    function logic range_empty(int range);
      return range_high(range) <= range_low(range);
    endfunction

    function logic [31:0] plan_value(int range);
      logic [63:0] low;
      logic [63:0] span;
      low = range_low(range);
      if (range_empty(range)) begin
        return low[31:0];
      end
      span = range_high(range) - low;
      return 32'(low + ({32'd0, random32()} % span));
    endfunction

    function void plan_even_splitters(int job);
      logic [63:0] step;
      logic [63:0] value;
      step = 64'h1_0000_0000 / NUM_RANGES;
      for (int i = 0; i < SPLITTER_SLOTS; i++) begin
        value = (i + 1) * step + random_below(int'(step / 2)) - step / 4;
        plan_stored[job][i] = (i < NUM_SPLITTERS) ? value[31:0] : random32();
      end
    endfunction

    function int take_word();
      int word;
      word = next_word;
      next_word = (next_word + 1) % ALL_ZONE_WORDS;
      return word;
    endfunction

    function void plan_entry(int block, logic [31:0] min_value, logic [31:0] max_value);
      plan_zone[block / 4][64 * (block % 4) +: 64] = {max_value, min_value};
    endfunction

    function void plan_bypass(int block, int range);
      logic [31:0] first_value;
      logic [31:0] second_value;
      first_value = plan_value(range);
      second_value = plan_value(range);
      if (first_value <= second_value) begin
        plan_entry(block, first_value, second_value);
      end else begin
        plan_entry(block, second_value, first_value);
      end
    endfunction

    function void plan_split(int block);
      int low;
      int high;
      low = random_between(0, NUM_RANGES - 2);
      high = random_between(low + 1, NUM_RANGES - 1);
      plan_entry(block, plan_value(low), plan_value(high));
    endfunction

    // SEQUENCE STEPS
    function void push_beat(beat_t beat);
      beat.gap = chance(gap_percent) ? random_between(1, gap_max) : 0;
      pending.push_back(beat);
    endfunction

    function void send_config(logic [1:0] opcode, logic [8:0] address, logic [8:0] used, logic [BEAT_W-1:0] payload);
      beat_t beat;
      beat = '0;
      beat.cfg = 1'b1;
      beat.first = junk_fields & random32() & 1;
      beat.last = junk_fields & random32() & 1;
      beat.block = {opcode, (address & used) | (junk_fields ? (9'(random32()) & ~used) : 9'd0)};
      beat.data = payload;
      push_beat(beat);
    endfunction

    function logic [BEAT_W-1:0] random_beat();
      logic [BEAT_W-1:0] value;
      for (int k = 0; k < KEYS_PER_BEAT; k++) begin
        value[32 * k +: 32] = random32();
      end
      return value;
    endfunction

    function void send_zone_word(int word);
      send_config(OP_ZONE_WRITE, 9'(word), 9'h1FF, plan_zone[word]);
    endfunction

    function void send_zone(int block);
      send_zone_word(block / 4);
    endfunction

    function void send_splitter_row(int job, int row);
      logic [BEAT_W-1:0] payload;
      for (int k = 0; k < KEYS_PER_BEAT; k++) begin
        payload[32 * k +: 32] = plan_stored[job][8 * row + k];
      end
      send_config(OP_SPLIT_WRITE, {1'b0, 3'(job), 3'b000, 2'(row)}, 9'h0E3, payload);
    endfunction

    function void send_splitters(int job);
      for (int row = 0; row < SPLITTER_SLOTS / KEYS_PER_BEAT; row++) begin
        send_splitter_row(job, row);
      end
    endfunction

    function void send_select(int job);
      send_config(OP_JOB_SELECT, 9'(job), 9'h007, random_beat());
      plan_activate(job);
    endfunction

    function void send_flush();
      send_config(OP_FLUSH, 9'd0, 9'd0, random_beat());
    endfunction

    // The step pattern gives sixteen beats to each range in turn. In it and in the shifted pattern the odd key of
    // the first beat goes to the range before, so lines end between the two keys of one lane.
    function logic [31:0] make_key(int mode, logic [31:0] first_param, logic [31:0] second_param,
                                             int position, int total);
      logic [63:0] span;
      int step;
      case (mode)
        KEYS_RANGES: return plan_value(random_between(int'(first_param), int'(second_param)) % NUM_RANGES);
        KEYS_SORTED: begin
          span = {32'd0, second_param} - {32'd0, first_param};
          return first_param + 32'(span * position / total);
        end
        KEYS_STEP: begin
          step = (position / (16 * KEYS_PER_BEAT)) % NUM_RANGES;
          if (position % (16 * KEYS_PER_BEAT) < KEYS_PER_BEAT && position % 2 == 1) begin
            step = (step + NUM_RANGES - 1) % NUM_RANGES;
          end
          return plan_value(step);
        end
        KEYS_TABLE: return key_table[random_below(key_table.size())];
        KEYS_SHIFTED: begin
          step = int'(first_param);
          if (position < KEYS_PER_BEAT && position % 2 == 1) begin
            step = (step + NUM_RANGES - 1) % NUM_RANGES;
          end
          return plan_value(step);
        end
        default: return random32();
      endcase
    endfunction

    function void send_block(int block, int beats, int mode, logic [31:0] first_param = 0,
                              logic [31:0] second_param = 0, logic probe = 1'b0, int offset = 0,
                              logic measure = 1'b0);
      beat_t beat;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        beat.first = (b == 0);
        beat.last = (b == beats - 1);
        beat.block = (b == 0 || !junk_fields) ? BLOCK_W'(block) : BLOCK_W'(random32());
        for (int k = 0; k < KEYS_PER_BEAT; k++) begin
          beat.data[32 * k +: 32] = make_key(mode, first_param, second_param, b * KEYS_PER_BEAT + k,
                                             beats * KEYS_PER_BEAT);
        end
        beat.probe = probe;
        beat.probe_offset = offset;
        beat.measure = measure;
        push_beat(beat);
      end
    endfunction

    function void set_ready(int port, int percent);
      ready_percent[port] = percent;
      ready_hold[port] = 0;
      ready_period[port] = 0;
      ready_low[port] = 0;
      burst_low_max[port] = 0;
      burst_high_max[port] = 0;
      burst_count[port] = 0;
      burst_state[port] = 1'b1;
    endfunction

    function void set_readies(int line_percent, int desc_percent);
      set_ready(LINE_PORT, line_percent);
      set_ready(DESC_PORT, desc_percent);
    endfunction

    function void set_bursts(int port, int low_max, int high_max);
      burst_low_max[port] = low_max;
      burst_high_max[port] = high_max;
      burst_count[port] = 0;
    endfunction

    function void hold_low(int port, int cycles);
      ready_hold[port] = cycles;
    endfunction

    // Hold the line port low for some cycles once a single expected line is left.
    function void hold_last_line(int cycles);
      last_line_hold = cycles;
    endfunction

    function int lines_expected();
      int count;
      count = 0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int range = 0; range < RANGE_SLOTS; range++) begin
          count += expected_lines[lane][range].size();
        end
      end
      return count;
    endfunction

    function void count_line_transfer();
      if (last_line_hold > 0 && lines_expected() == 1) begin
        ready_hold[LINE_PORT] = last_line_hold;
        last_line_hold = 0;
      end
    endfunction

    function int free_range();
      int start;
      int range;
      logic free;
      start = random_below(NUM_RANGES);
      for (int i = 0; i < NUM_RANGES; i++) begin
        range = (start + i) % NUM_RANGES;
        free = !range_empty(range);
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          free = free && open_count[lane][range] == 0;
        end
        if (free) begin
          return range;
        end
      end
      return -1;
    endfunction

    function logic hex_text(string text);
      byte character;
      for (int i = 0; i < text.len(); i++) begin
        character = text[i];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F"))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    string words [$];

    function void split_words(string text);
      string word;
      byte character;
      words.delete();
      word = "";
      for (int i = 0; i < text.len(); i++) begin
        character = text[i];
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          if (word.len() > 0) begin
            words.push_back(word);
          end
          word = "";
        end else begin
          word = {word, string'(character)};
        end
      end
      if (word.len() > 0) begin
        words.push_back(word);
      end
    endfunction

    // A case line is C F L BLOCK DATA: three flags, an 11-bit field in three hex digits and 64 hex digits.
    function logic case_line_valid();
      int number;
      if (words.size() != 5 || words[3].len() != 3 || words[4].len() != 64) begin
        return 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        if (words[i] != "0" && words[i] != "1") begin
          return 1'b0;
        end
      end
      if (!hex_text(words[3]) || !hex_text(words[4])) begin
        return 1'b0;
      end
      void'($sscanf(words[3], "%h", number));
      return number <= 'h7FF;
    endfunction

  endclass

  enza_bench bench = new;

  // RESET AND HANDSHAKE STATE
  int     low_samples = 0;
  logic   reset_acted = 1'b0;
  int     released_samples = 0;
  int     first_accept_after_release = -1;
  logic   desc_offered = 1'b0;
  // An output offered without its ready at one edge offers the same at the next, since an output holds its valid
  // and data until its transfer or a reset (Enza-RPT interface, opening). desc_offered above is high at a sample
  // exactly when the bypass port's offer at the previous edge was not taken.
  logic                    line_waiting = 1'b0;
  logic [LINE_W-1:0]       waiting_line_data;
  logic [LINE_ENTRIES-1:0] waiting_line_mask;
  logic [RANGE_W-1:0]      waiting_line_range;
  logic [JOB_W-1:0]        waiting_line_job;
  logic [DESC_W-1:0]       waiting_desc_data;
  // in_ready is low for at least the eight cycles after a splitter write's transfer (Enza-RPT interface, Throughput
  // and latency), so it must be low at the eight samples that follow.
  int                      split_low_left = 0;
  // On an idle design it is low for exactly those eight: after a splitter write taken 40 or more cycles after the
  // input's previous transfer, in_ready must be high again at the ninth sample.
  int                      input_quiet = 0;              // samples since the input's last transfer
  logic                    split_idle = 1'b0;
  int     stall_cycles = 0;
  int     input_stall_run = 0;
  longint max_edges = 400000;

  task automatic drive_inputs();
    beat_t beat;
    out_line_ready = bench.next_ready(LINE_PORT, cycle);
    out_desc_ready = bench.next_ready(DESC_PORT, cycle);
    if (bench.pending.size() > 0 && bench.gap_left < 0) begin
      bench.gap_left = bench.pending[0].gap;
    end
    if (bench.pending.size() > 0 && bench.gap_left == 0) begin
      beat = bench.pending[0];
      in_valid = 1'b1;
      in_cfg = beat.cfg;
      in_first = beat.first;
      in_last = beat.last;
      in_block = beat.block;
      in_data = beat.data;
    end else begin
      if (bench.gap_left > 0) begin
        bench.gap_left--;
      end
      in_valid = 1'b0;
      in_cfg = bench.random32() & 1;
      in_first = bench.random32() & 1;
      in_last = bench.random32() & 1;
      in_block = BLOCK_W'(bench.random32());
      for (int k = 0; k < KEYS_PER_BEAT; k++) begin
        in_data[32 * k +: 32] = bench.random32();
      end
    end
  endtask

  // Every check of a rising edge is made a quarter period before it, when the handshake of that edge is settled.
  task automatic sample_ports();
    longint edge_number;
    logic transfer;
    beat_t beat;
    edge_number = cycle + 1;
    bench.edge_now = edge_number;
    transfer = 1'b0;

    if (edge_number > max_edges) begin
      bench.fail_stop($sformatf("run exceeds its limit of %0d cycles", max_edges));
    end

    // RESET
    if (!rst_n) begin
      low_samples++;
      if (low_samples >= 3) begin
        reset_acted = 1'b1;
      end
      if (reset_acted && (in_ready !== 1'b0 || out_line_valid !== 1'b0 || out_desc_valid !== 1'b0)) begin
        bench.fail($sformatf("port active while rst_n is low: in_ready %b out_line_valid %b out_desc_valid %b",
                             in_ready, out_line_valid, out_desc_valid));
      end
      released_samples = 0;
      first_accept_after_release = -1;
      desc_offered = 1'b0;
      line_waiting = 1'b0;
      split_low_left = 0;
      split_idle = 1'b0;
      input_quiet = 0;
      stall_cycles = 0;
      input_stall_run = 0;
      return;
    end
    released_samples++;
    if (!reset_acted) begin
      return;
    end
    if (released_samples <= 3 && (in_ready !== 1'b0 || out_line_valid !== 1'b0 || out_desc_valid !== 1'b0)) begin
      bench.fail($sformatf("port active at edge %0d after the release: in_ready %b out_line_valid %b out_desc_valid %b",
                           released_samples, in_ready, out_line_valid, out_desc_valid));
    end
    if ($isunknown({in_ready, out_line_valid, out_desc_valid})) begin
      bench.fail("unknown handshake output after reset");
    end

    // HOLD UNTIL TRANSFER
    if (desc_offered && (out_desc_valid !== 1'b1 || out_desc_data !== waiting_desc_data)) begin
      bench.fail($sformatf("bypass port: descriptor %h offered without a transfer, then valid %b data %h", waiting_desc_data,
                           out_desc_valid, out_desc_data));
    end
    if (line_waiting && (out_line_valid !== 1'b1 || out_line_data !== waiting_line_data ||
                         out_line_mask !== waiting_line_mask || out_line_range !== waiting_line_range ||
                         out_line_job !== waiting_line_job)) begin
      bench.fail($sformatf("line port: line of range %0d offered without a transfer, then valid %b, range %0d, mask %h",
                           waiting_line_range, out_line_valid, out_line_range, out_line_mask));
    end
    waiting_desc_data = out_desc_data;
    line_waiting = out_line_valid && !out_line_ready;
    waiting_line_data = out_line_data;
    waiting_line_mask = out_line_mask;
    waiting_line_range = out_line_range;
    waiting_line_job = out_line_job;

    // BYPASS PORT
    if (out_desc_valid && !desc_offered) begin
      bench.check_desc_offer(out_desc_data);
      desc_offered = 1'b1;
    end
    if (!out_desc_valid) begin
      desc_offered = 1'b0;
    end
    if (out_desc_valid && out_desc_ready) begin
      transfer = 1'b1;
      bench.check_desc(edge_number, out_desc_data);
      desc_offered = 1'b0;
    end

    // LINE PORT
    if (out_line_valid && bench.probe_waiting && bench.line_holds_probe(out_line_data, out_line_mask)) begin
      bench.probe_latency = int'(edge_number - bench.probe_edge) - LINE_TO_PORT - bench.probe_offset;
      bench.probe_waiting = 1'b0;
      if (bench.latency_max < bench.probe_latency) begin
        bench.latency_max = bench.probe_latency;
      end
      if (bench.probe_latency > LATENCY_BOUND) begin
        bench.fail($sformatf("block %0d: latency %0d cycles, above the bound of %0d", bench.probe_block,
                             bench.probe_latency, LATENCY_BOUND));
      end
    end
    if (out_line_valid && out_line_ready) begin
      transfer = 1'b1;
      bench.check_line(edge_number, out_line_data, out_line_mask, out_line_range, out_line_job);
      bench.count_line_transfer();
    end

    // INPUT STREAM
    if (split_low_left > 0) begin
      if (in_ready !== 1'b0) begin
        bench.fail($sformatf("in_ready high at sample %0d of the eight after a splitter write's transfer",
                             9 - split_low_left));
      end
      split_low_left--;
    end else if (split_idle) begin
      if (in_ready !== 1'b1) begin
        bench.fail("in_ready still low at the ninth sample after a splitter write's transfer on an idle design");
      end
      split_idle = 1'b0;
    end
    if (in_valid && in_ready && in_cfg && in_block[10:9] == OP_SPLIT_WRITE) begin
      split_low_left = 8;
      split_idle = input_quiet >= 40;
    end
    input_quiet = (in_valid && in_ready) ? 0 : input_quiet + 1;
    if (in_valid && in_ready) begin
      transfer = 1'b1;
      input_stall_run = 0;
      if (first_accept_after_release < 0) begin
        first_accept_after_release = released_samples;
      end
      if (bench.pending.size() == 0) begin
        bench.fail("beat accepted while the bench offered none");
      end else begin
        beat = bench.pending.pop_front();
        bench.gap_left = -1;
        bench.model_beat(beat, edge_number);
      end
    end else if (in_valid) begin
      input_stall_run++;
    end else begin
      input_stall_run = 0;
    end

    // WATCHDOG
    if ((bench.pending.size() > 0 || bench.outstanding_total > 0) && !transfer) begin
      stall_cycles++;
      if (stall_cycles >= WATCHDOG_CYCLES) begin
        bench.fail_stop($sformatf("watchdog: no transfer for %0d cycles with %0d beats to send and %0d outputs to come",
                                  WATCHDOG_CYCLES, bench.pending.size(), bench.outstanding_total));
      end
    end else begin
      stall_cycles = 0;
    end
  endtask

  initial begin : cycle_loop
    forever begin
      @(negedge clk);
      drive_inputs();
      #(period_ns / 4.0);
      sample_ports();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 60000);
    int waited;
    waited = 0;
    while (bench.pending.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench.fail_stop($sformatf("%0d beats still unsent after %0d cycles", bench.pending.size(), limit));
      end
    end
  endtask

  task automatic wait_drained(int limit = 60000);
    int waited;
    waited = 0;
    while (bench.pending.size() > 0 || bench.outstanding_total > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench.fail_stop($sformatf("not drained after %0d cycles: %0d beats to send, %0d outputs to come", limit,
                                  bench.pending.size(), bench.outstanding_total));
      end
    end
  endtask

  task automatic wait_idle();
    wait_drained();
    wait_cycles(40);
  endtask

  // The release of rst_n is split from its assertion, so a sequence can queue the beats that wait at the release.
  task automatic reset_assert(logic mid_cycle);
    @(negedge clk);
    if (mid_cycle) begin
      #(period_ns / 8.0);
    end
    rst_n = 1'b0;
    bench.pending.delete();
    bench.gap_left = -1;
    bench.model_reset();
  endtask

  task automatic reset_release(int edges);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // LATENCY PROBE
  // A probe block's first beat completes a line in every lane, so its line shows the block latency at the port.
  // After a flush or a job select no line can be prepared, so the probe has four beats and the three beats
  // after the first are subtracted, which assumes they were taken in consecutive cycles.
  task automatic probe(int kind, int job);
    int range;
    int other;
    int prep_block;
    int probe_id;
    int waited;
    string name;
    wait_idle();
    bench.set_readies(100, 100);
    range = bench.free_range();
    if (range < 0) begin
      bench.send_flush();
      wait_idle();
      range = bench.free_range();
    end
    prep_block = 4 * bench.take_word();
    probe_id = 4 * bench.take_word();
    bench.plan_entry(prep_block, 32'h0, 32'hFFFF_FFFF);
    bench.plan_entry(probe_id, 32'h0, 32'hFFFF_FFFF);
    bench.send_zone(prep_block);
    if (kind != PROBE_ZONE) begin
      bench.send_zone(probe_id);
    end
    case (kind)
      PROBE_SELECT, PROBE_FLUSH: begin
        other = (range + 1 + bench.random_below(NUM_RANGES - 1)) % NUM_RANGES;
        bench.send_block(prep_block, 3, KEYS_RANGES, other, other);
        wait_idle();
        if (kind == PROBE_SELECT) begin
          bench.send_select(job);
          name = "job select";
        end else begin
          bench.send_flush();
          name = "flush";
        end
        range = bench.random_below(NUM_RANGES);
        while (bench.range_empty(range)) begin
          range = bench.random_below(NUM_RANGES);
        end
        bench.send_block(probe_id, 4, KEYS_RANGES, range, range, 1'b1, 3);
      end
      default: begin
        bench.send_block(prep_block, 3, KEYS_RANGES, range, range);
        wait_idle();
        name = "idle design";
        if (kind == PROBE_ZONE) begin
          bench.send_zone(probe_id);
          name = "zone-map write";
        end
        if (kind == PROBE_SPLITTER) begin
          bench.plan_stored[job][8] = bench.random32();
          bench.send_splitter_row(job, 1);
          name = "splitter write";
        end
        bench.send_block(probe_id, 1, KEYS_RANGES, range, range, 1'b1, 0);
      end
    endcase
    wait_sent();
    waited = 0;
    while (bench.probe_waiting) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench.fail_stop($sformatf("probe block %0d after %s: no line at the port", probe_id, name));
      end
    end
    $display("probe after %s: block latency %0d cycles", name, bench.probe_latency);
    wait_idle();
  endtask

  // TESTS
  task automatic configure_even(int jobs, int select);
    for (int job = 0; job < jobs; job++) begin
      bench.plan_even_splitters(job);
      bench.send_splitters(job);
    end
    bench.send_select(select);
  endtask

  task automatic test_workload();
    int base;
    int block;
    int range;
    int splits;
    logic bypass [48];
    longint cycles;
    real keys_per_cycle;
    max_edges = 60000;
    for (int job = 0; job < NUM_JOBS; job++) begin
      bench.plan_even_splitters(job);
      bench.send_splitters(job);
    end
    bench.send_select(5);
    probe(PROBE_SELECT, 5);
    probe(PROBE_PLAIN, 5);

    // ZONE MAPS
    for (int i = 0; i < 48; i++) begin
      bypass[i] = 1'b0;
    end
    for (int chosen = 0; chosen < 12; ) begin
      block = bench.random_below(48);
      if (!bypass[block]) begin
        bypass[block] = 1'b1;
        chosen++;
      end
    end
    base = 4 * bench.take_word();
    for (int i = 0; i < 12; i++) begin
      void'(bench.take_word());
    end
    splits = 0;
    for (int i = 0; i < 48; i++) begin
      if (bypass[i]) begin
        bench.plan_bypass(base + i, bench.random_below(NUM_RANGES));
      end else begin
        bench.plan_entry(base + i, bench.plan_value(0), bench.plan_value(NUM_RANGES - 1));
      end
    end
    for (int word = 0; word < 12; word++) begin
      bench.send_zone_word(base / 4 + word);
    end
    wait_drained();

    // STREAM
    bench.set_readies(95, 95);
    for (int i = 0; i < 48; i++) begin
      block = base + i;
      if (bypass[i]) begin
        range = bench.plan_range(bench.plan_zone[block / 4][64 * (block % 4) +: 32]);
        bench.send_block(block, MAX_BEATS, KEYS_RANGES, range, range, 1'b0, 0, 1'b1);
      end else if (splits % 2 == 0) begin
        bench.send_block(block, MAX_BEATS, KEYS_ANY, 0, 0, 1'b0, 0, 1'b1);
        splits++;
      end else begin
        range = bench.random_below(NUM_RANGES - 3);
        bench.send_block(block, MAX_BEATS, KEYS_RANGES, range, range + 3, 1'b0, 0, 1'b1);
        splits++;
      end
    end
    wait_sent();
    cycles = bench.measure_last - bench.measure_first + 1;
    keys_per_cycle = real'(bench.measure_beats * KEYS_PER_BEAT) / real'(cycles);
    $display("workload: %0d keys in %0d cycles", bench.measure_beats * KEYS_PER_BEAT, cycles);
    $display("FIGURE keys_per_cycle %0.2f", keys_per_cycle);
    if (keys_per_cycle < 7.0) begin
      bench.fail($sformatf("throughput of %0.2f keys per cycle is under 7.0", keys_per_cycle));
    end
    bench.send_flush();
    wait_drained();
    probe(PROBE_PLAIN, 5);
    $display("FIGURE block_latency_cycles %0d", bench.latency_max);
  endtask

  // A sorted column: split, bypassed, split, all meeting one range, with the bypass port held back.
  task automatic test_order();
    int range;
    int first_block;
    int waited;
    int desc_percent;
    logic [63:0] middle;
    max_edges = 30000;
    configure_even(3, 2);
    for (int round = 0; round < 12; round++) begin
      range = bench.random_between(1, NUM_RANGES - 2);
      first_block = 4 * bench.take_word();
      bench.plan_entry(first_block, bench.plan_value(range - 1), bench.plan_value(range));
      bench.plan_bypass(first_block + 1, range);
      bench.plan_entry(first_block + 2, bench.plan_value(range), bench.plan_value(range + 1));
      bench.plan_bypass(first_block + 3, range);
      bench.send_zone(first_block);
      wait_drained();
      case (round % 4)
        0: begin
          bench.set_readies(100, 100);
          bench.set_bursts(LINE_PORT, 12, 6);
        end
        1: bench.set_readies(50, 100);
        2: begin
          bench.set_readies(100, 100);
          bench.ready_period[LINE_PORT] = 16;
          bench.ready_low[LINE_PORT] = 9;
        end
        default: begin
          bench.set_readies(80, 60);
          bench.set_bursts(LINE_PORT, 30, 10);
        end
      endcase
      desc_percent = bench.ready_percent[DESC_PORT];
      bench.set_ready(DESC_PORT, 0);
      if (round % 4 == 1) begin
        bench.set_ready(LINE_PORT, 0);
      end
      middle = bench.range_low(range - 1) + (bench.range_high(range - 1) - bench.range_low(range - 1)) / 2;
      bench.send_block(first_block, 26, KEYS_SORTED, middle[31:0], bench.range_high(range) - 1);
      bench.send_block(first_block + 1, 8, KEYS_RANGES, range, range);
      bench.send_block(first_block + 2, 24, KEYS_SORTED, bench.range_low(range), bench.range_high(range + 1) - 1);
      if (round >= 4) begin
        bench.send_block(first_block + 3, 3, KEYS_ANY);
        bench.send_block(first_block + 1, 1, KEYS_ANY);
      end

      // The line port is stopped until the bypassed block has been taken, so that every lane holds closed lines
      // of the range when the flush arrives.
      if (round % 4 == 1) begin
        waited = 0;
        while (bench.expected_descs.size() == 0) begin
          @(posedge clk);
          waited++;
          if (waited > 3000) begin
            bench.fail_stop("order test: the bypassed block was never taken");
          end
        end
        wait_cycles(bench.random_between(5, 20));
        bench.set_ready(LINE_PORT, 50);
      end

      // The bypass port is held from the moment the descriptor is offered, while later lines of its range fill.
      waited = 0;
      while (!out_desc_valid) begin
        @(posedge clk);
        waited++;
        if (waited > 3000) begin
          bench.fail_stop("order test: the descriptor was never offered");
        end
      end
      wait_cycles(bench.random_between(20, 90));
      bench.set_ready(DESC_PORT, desc_percent);
      wait_sent();
    end
    wait_drained();
  endtask

  // A long bypassed block followed at once by a job select, and descriptors of every length.
  task automatic test_select();
    int block;
    int range;
    int lengths [6] = '{512, 1, 2, 511, 3, 256};
    max_edges = 30000;
    bench.plan_even_splitters(1);
    bench.plan_even_splitters(6);
    bench.send_splitters(1);
    bench.send_splitters(6);
    bench.send_select(1);
    bench.set_readies(85, 85);
    for (int round = 0; round < 6; round++) begin
      block = 4 * bench.take_word();
      range = bench.random_below(NUM_RANGES);
      bench.plan_split(block);
      bench.plan_bypass(block + 1, range);
      bench.plan_split(block + 2);
      bench.send_zone(block);
      bench.send_block(block, 16, KEYS_ANY);
      bench.send_block(block + 1, lengths[round], (round % 2 == 0) ? KEYS_ANY : KEYS_RANGES, range, range);
      if (round == 3) begin
        // Old-job lines wait at the merge unit for 100 cycles while the select is carried out.
        bench.hold_low(LINE_PORT, 100);
      end
      bench.send_select((round % 2 == 0) ? 6 : 1);
      bench.send_block(block + 2, 6, KEYS_ANY);
      if (round == 2) begin
        bench.hold_low(DESC_PORT, 200);
      end
    end
    // A job select while the last line of the old job waits in the line output register: the
    // line port stops while the select's flush closes every partial line, and stops again for
    // 300 cycles when one line is left.
    wait_drained();
    block = 4 * bench.take_word();
    bench.plan_split(block);
    bench.send_zone(block);
    bench.hold_low(LINE_PORT, 400);
    bench.hold_last_line(300);
    bench.send_block(block, 1, KEYS_RANGES, 0, 0);
    bench.send_select(6);
    block = 4 * bench.take_word();
    bench.plan_bypass(block, 3);
    bench.send_zone(block);
    bench.send_block(block, 1, KEYS_ANY);
    wait_drained();
  endtask

  // One-beat blocks back to back, with the line port stopping in bursts so that slice credits run out.
  task automatic test_short();
    int first_block;
    int range;
    int block;
    max_edges = 30000;
    configure_even(2, 0);
    range = bench.random_between(0, NUM_RANGES - 2);
    first_block = 4 * bench.take_word();
    for (int word = 0; word < 100; word++) begin
      void'(bench.take_word());
    end
    for (int i = 0; i < 400; i++) begin
      block = (first_block + i) % (4 * ALL_ZONE_WORDS);
      case (bench.random_below(3))
        0: bench.plan_bypass(block, range + bench.random_below(2));
        1: bench.plan_entry(block, bench.plan_value(range), bench.plan_value(range + 1));
        default: bench.plan_split(block);
      endcase
      if (i % 4 == 3) begin
        bench.send_zone(block);
      end
    end
    wait_drained();
    bench.set_readies(100, 90);
    bench.set_bursts(LINE_PORT, 40, 12);
    for (int i = 0; i < 400; i++) begin
      block = (first_block + i) % (4 * ALL_ZONE_WORDS);
      if (i % 37 == 5) begin
        bench.plan_bypass(block, range + bench.random_below(2));
        bench.send_zone(block);
      end
      if (i == 200) begin
        bench.send_select(1);
        range = bench.random_between(0, NUM_RANGES - 2);
        bench.set_bursts(LINE_PORT, 7, 5);
      end
      bench.send_block(block, 1, KEYS_RANGES, range, range + 1);
    end
    wait_drained();
  endtask

  // Reloaded zone-map words and splitters replace the old values.
  task automatic test_reload();
    int block;
    int other_block;
    max_edges = 20000;
    bench.plan_even_splitters(3);
    bench.plan_stored[3][0] = 32'h011;
    bench.plan_stored[3][1] = 32'h100;
    bench.plan_stored[3][2] = 32'h111;
    bench.plan_stored[3][3] = 32'h200;
    bench.send_splitters(3);
    bench.send_select(3);
    bench.set_readies(90, 90);
    block = 4 * bench.take_word();
    other_block = block + 1;
    bench.plan_bypass(other_block, 7);
    for (int round = 0; round < 2; round++) begin
      bench.plan_entry(block, 32'h100, 32'h110);
      bench.send_zone(block);
      bench.send_block(block, 2, KEYS_ANY);
      bench.send_block(other_block, 2, KEYS_ANY);
      bench.plan_entry(block, 32'h011, 32'h0FF);
      bench.send_zone(block);
      bench.send_block(block, 2, KEYS_ANY);
      bench.plan_entry(block, 32'h000, 32'h010);
      bench.send_zone(block);
      bench.send_block(block, 3, KEYS_ANY);
      bench.plan_entry(block, 32'h100, 32'h200);
      bench.send_zone(block);
      bench.send_block(block, 4, KEYS_ANY);
      bench.plan_entry(block, 32'h011, 32'h011);
      bench.send_zone(block);
      bench.send_block(block, 1, KEYS_ANY);
      bench.send_block(other_block, 1, KEYS_ANY);
    end

    // SPLITTER RELOAD
    bench.plan_even_splitters(4);
    bench.send_splitters(4);
    bench.send_select(4);
    block = 4 * bench.take_word();
    bench.plan_split(block);
    bench.send_zone(block);
    bench.send_block(block, 8, KEYS_ANY);
    for (int i = 0; i < SPLITTER_SLOTS; i++) begin
      bench.plan_stored[4][i] = bench.plan_stored[4][i] ^ 32'h0555_0000;
    end
    bench.send_splitters(4);
    bench.send_block(block, 8, KEYS_ANY);
    bench.send_select(4);
    bench.send_block(block, 8, KEYS_ANY);
    for (int i = 8; i < 16; i++) begin
      bench.plan_stored[4][i] = bench.plan_stored[4][i] | 32'h00F0_0000;
    end
    bench.send_splitter_row(4, 1);
    bench.send_select(3);
    bench.send_block(block + 1, 4, KEYS_ANY);
    bench.send_select(4);
    bench.send_block(block, 8, KEYS_ANY);
    wait_drained();
  endtask

  task automatic test_latency();
    max_edges = 20000;
    configure_even(4, 2);
    probe(PROBE_PLAIN, 2);
    probe(PROBE_ZONE, 2);
    probe(PROBE_SPLITTER, 2);
    probe(PROBE_SPLITTER, 3);
    probe(PROBE_SELECT, 3);
    probe(PROBE_SELECT, 3);
    probe(PROBE_FLUSH, 3);
    probe(PROBE_ZONE, 3);
    probe(PROBE_SELECT, 1);
    probe(PROBE_PLAIN, 1);
    $display("FIGURE block_latency_cycles %0d", bench.latency_max);
  endtask

  task automatic send_mixed(int count, int beats_max);
    int block;
    for (int i = 0; i < count; i++) begin
      block = 4 * bench.take_word();
      bench.plan_bypass(block, bench.random_below(NUM_RANGES));
      bench.plan_split(block + 1);
      bench.send_zone(block);
      bench.send_block(block, bench.random_between(1, beats_max), KEYS_ANY);
      bench.send_block(block + 1, bench.random_between(1, beats_max), KEYS_ANY);
    end
  endtask

  task automatic report_release();
    wait_cycles(12);
    $display("reset: first beat after the release accepted at edge %0d", first_accept_after_release);
  endtask

  // Resets in mid-traffic, at the minimum length and longer, with a beat offered from the release on.
  task automatic test_reset();
    int block;
    int waited;
    int kept_block;
    max_edges = 30000;
    bench.plan_even_splitters(2);
    bench.plan_even_splitters(5);
    bench.send_splitters(2);
    bench.send_splitters(5);
    bench.send_select(2);
    bench.set_readies(70, 70);

    // MINIMUM LENGTH IN MID-TRAFFIC
    send_mixed(6, 24);
    waited = 0;
    while (bench.pending.size() > 120 || bench.outstanding_total == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        bench.fail_stop("reset test: traffic did not start");
      end
    end
    reset_assert(1'b0);
    bench.send_select(5);
    reset_release(4);
    report_release();
    kept_block = 4 * bench.take_word();
    bench.plan_bypass(kept_block, 4);
    bench.send_zone(kept_block);
    bench.send_block(kept_block, 2, KEYS_ANY);
    send_mixed(4, 16);
    wait_sent();

    // HELD DESCRIPTORS AND A LONGER RESET
    bench.set_readies(70, 0);
    send_mixed(4, 8);
    wait_cycles(150);
    reset_assert(1'b1);
    bench.send_select(2);
    bench.send_block(kept_block, 2, KEYS_ANY);
    reset_release(20);
    report_release();
    bench.set_readies(70, 70);
    send_mixed(3, 12);
    wait_sent();

    // RESET DURING A JOB SELECT
    bench.set_readies(0, 70);
    send_mixed(4, 12);
    bench.send_select(5);
    bench.send_block(4 * bench.take_word(), 4, KEYS_ANY);
    waited = 0;
    while (bench.pending.size() > 5 && waited < 1500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    reset_assert(1'b0);
    bench.send_select(2);
    reset_release(4);
    report_release();

    // RESET INSIDE A LONG BLOCK
    bench.set_readies(80, 80);
    block = 4 * bench.take_word();
    bench.plan_bypass(block, 9);
    bench.plan_split(block + 1);
    bench.send_zone(block);
    bench.send_block(block + 1, 20, KEYS_ANY);
    bench.send_block(block, 200, KEYS_ANY);
    while (bench.pending.size() > 100) begin
      @(posedge clk);
    end
    reset_assert(1'b1);
    bench.send_select(5);
    reset_release(5);
    report_release();

    // CLEAN TRAFFIC
    bench.set_readies(90, 90);
    bench.send_zone(block);
    bench.send_block(block, 30, KEYS_ANY);
    send_mixed(6, 20);
    bench.send_flush();
    wait_drained();
  endtask

  // Blocks whose zone-map word was never written are split, next to written words.
  task automatic test_unwritten();
    int word;
    int kept_word;
    max_edges = 20000;
    configure_even(1, 0);
    bench.set_readies(90, 90);
    word = bench.random_between(2, 250);
    for (int e = 0; e < 4; e++) begin
      bench.plan_bypass(4 * word + e, bench.random_below(NUM_RANGES));
      bench.plan_bypass(4 * 255 + e, bench.random_below(NUM_RANGES));
      bench.plan_bypass(4 * 510 + e, bench.random_below(NUM_RANGES));
      bench.plan_bypass(4 * 1 + e, bench.random_below(NUM_RANGES));
    end
    bench.send_zone_word(word);
    bench.send_zone_word(255);
    bench.send_zone_word(510);
    bench.send_zone_word(1);
    bench.send_block(4 * word + 3, 4, KEYS_ANY);
    bench.send_block(4 * word + 4, 16, KEYS_ANY);
    bench.send_block(4 * word + 2, 2, KEYS_ANY);
    bench.send_block(1023, 3, KEYS_ANY);
    bench.send_block(1024, 16, KEYS_ANY);
    bench.send_block(2043, 2, KEYS_ANY);
    bench.send_block(2044, 16, KEYS_ANY);
    bench.send_block(2047, 5, KEYS_ANY);
    bench.send_block(4, 2, KEYS_ANY);
    bench.send_block(3, 16, KEYS_ANY);
    bench.send_block(0, 4, KEYS_RANGES, 5, 5);

    // WRITTEN BITS AFTER A RESET
    wait_drained();
    kept_word = (word + 100) % 250 + 2;
    for (int e = 0; e < 4; e++) begin
      bench.plan_bypass(4 * kept_word + e, bench.random_below(NUM_RANGES));
    end
    bench.send_zone_word(kept_word);
    bench.send_block(4 * kept_word, 2, KEYS_ANY);
    wait_drained();
    reset_assert(1'b0);
    bench.send_select(0);
    reset_release(4);
    bench.send_block(4 * kept_word, 8, KEYS_ANY);
    bench.send_block(4 * kept_word + 1, 8, KEYS_ANY);
    bench.send_block(4 * word + 3, 8, KEYS_ANY);
    bench.send_zone_word(kept_word);
    bench.send_block(4 * kept_word, 8, KEYS_ANY);
    bench.send_block(4 * kept_word + 1, 1, KEYS_ANY);
    wait_drained();
  endtask

  // Long backpressure on each port, and every range of every lane filled while the line port is stopped.
  task automatic test_backpressure();
    int block;
    int flush_block;
    int waited;
    max_edges = 30000;
    configure_even(1, 0);
    wait_drained();

    // LINE PORT STOPPED
    bench.set_readies(0, 100);
    block = 4 * bench.take_word();
    bench.plan_split(block);
    bench.plan_split(block + 1);
    bench.send_zone(block);
    flush_block = 4 * bench.take_word();
    for (int i = 0; i < 16; i++) begin
      if (i % 4 == 0 && i > 0) begin
        void'(bench.take_word());
      end
      if (i % 2 == 0) begin
        bench.plan_split(flush_block + i);
      end else begin
        bench.plan_bypass(flush_block + i, bench.random_below(NUM_RANGES));
      end
    end
    for (int word = 0; word < 4; word++) begin
      bench.send_zone(flush_block + 4 * word);
    end
    bench.send_block(block, 16 * NUM_RANGES, KEYS_STEP);
    bench.send_block(block + 1, 64, KEYS_STEP);

    // RANGE FLUSHES BEHIND FULL LANES
    for (int i = 0; i < 16; i++) begin
      bench.send_block(flush_block + i, (i % 2 == 0) ? 3 : 1, KEYS_ANY);
    end
    waited = 0;
    while (input_stall_run < 200 || waited < 300) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        break;
      end
    end
    $display("backpressure: line port stopped for %0d cycles, input refused for the last %0d", waited,
             input_stall_run);
    bench.set_readies(100, 100);
    wait_drained();

    // LINE PORT TRICKLING
    // Every range in turn fills faster than the port drains it, so a line often starts in a slot that still
    // waits, and each range flush meets a full queue in every lane.
    for (int pass = 0; pass < 8; pass++) begin
      bench.set_readies((pass % 2 == 0) ? 100 : 30, 100);
      if (pass % 2 == 0) begin
        bench.ready_period[LINE_PORT] = 4;
        bench.ready_low[LINE_PORT] = 3;
      end
      flush_block = 4 * bench.take_word();
      for (int word = 1; word < (2 * NUM_RANGES + 3) / 4; word++) begin
        void'(bench.take_word());
      end
      for (int range = 0; range < NUM_RANGES; range++) begin
        bench.plan_split(flush_block + 2 * range);
        bench.plan_bypass(flush_block + 2 * range + 1, range);
      end
      for (int word = 0; word < (2 * NUM_RANGES + 3) / 4; word++) begin
        bench.send_zone(flush_block + 4 * word);
      end
      bench.send_flush();
      for (int range = 0; range < NUM_RANGES; range++) begin
        bench.send_block(flush_block + 2 * range, (pass == 0) ? 40 : bench.random_between(4, 20), KEYS_SHIFTED, range);
        bench.send_block(flush_block + 2 * range + 1, 1, KEYS_ANY);
      end
      wait_drained();
    end

    // BYPASS PORT STOPPED
    bench.set_readies(90, 0);
    for (int i = 0; i < 10; i++) begin
      block = 4 * bench.take_word();
      bench.plan_bypass(block, bench.random_below(NUM_RANGES));
      bench.plan_bypass(block + 1, bench.random_below(NUM_RANGES));
      bench.plan_split(block + 2);
      bench.plan_bypass(block + 3, bench.random_below(NUM_RANGES));
      bench.send_zone(block);
      bench.send_block(block, 4, KEYS_ANY);
      bench.send_block(block + 1, 1, KEYS_ANY);
      bench.send_block(block + 2, 12, KEYS_ANY);
      bench.send_block(block + 3, 2, KEYS_ANY);
    end
    wait_cycles(400);
    bench.set_readies(90, 90);
    wait_drained();

    // BOTH PORTS STOPPED
    bench.set_readies(0, 0);
    send_mixed(8, 30);
    wait_cycles(300);
    bench.set_readies(60, 60);
    wait_drained();
  endtask

  // Keys equal to splitters, and unsorted or equal splitter sets.
  task automatic test_splitters();
    logic [31:0] values [5] = '{32'h0, 32'h10, 32'h20, 32'h7FFF_FFFF, 32'hFFFF_FFFF};
    int block;
    int index;
    max_edges = 30000;
    bench.plan_even_splitters(0);
    for (int i = 0; i < SPLITTER_SLOTS; i++) begin
      bench.plan_stored[1][i] = bench.random32();
      bench.plan_stored[2][i] = 32'h8000_0000;
      bench.plan_stored[3][i] = values[bench.random_below(5)];
      bench.plan_stored[4][i] = 32'h0;
      bench.plan_stored[5][i] = 32'hFFFF_FFFF;
    end
    for (int job = 0; job < 6; job++) begin
      bench.send_splitters(job);
    end
    bench.set_readies(85, 85);
    for (int job = 0; job < 6; job++) begin
      bench.send_select(job);
      bench.key_table.delete();
      bench.key_table.push_back(32'h0);
      bench.key_table.push_back(32'hFFFF_FFFF);
      for (int i = 0; i < NUM_SPLITTERS; i++) begin
        bench.key_table.push_back(bench.plan_sorted[i]);
        bench.key_table.push_back(bench.plan_sorted[i] - 1);
        bench.key_table.push_back(bench.plan_sorted[i] + 1);
      end
      for (int round = 0; round < 3; round++) begin
        block = 4 * bench.take_word();
        index = bench.random_below(NUM_SPLITTERS - 1);
        bench.plan_entry(block, bench.plan_sorted[index], bench.plan_sorted[index + 1] - 1);
        bench.plan_entry(block + 1, bench.plan_sorted[index] - 1, bench.plan_sorted[index]);
        bench.plan_entry(block + 2, bench.plan_sorted[index], bench.plan_sorted[index]);
        bench.plan_entry(block + 3, 32'h0, 32'hFFFF_FFFF);
        bench.send_zone(block);
        for (int e = 0; e < 4; e++) begin
          bench.send_block(block + e, bench.random_between(4, 24), KEYS_TABLE);
        end
      end
    end
    wait_drained();
  endtask

  // Random traffic with every kind of beat, input gaps and changing ready patterns.
  task automatic test_random();
    int block;
    int choice;
    max_edges = 40000;
    configure_even(4, bench.random_below(4));
    for (int step = 0; step < 80; step++) begin
      bench.gap_percent = bench.random_below(3) * 10;
      bench.gap_max = bench.random_between(1, 6);
      if (step % 5 == 0) begin
        bench.set_readies(bench.random_between(30, 100), bench.random_between(30, 100));
        if (bench.chance(40)) begin
          bench.set_bursts(LINE_PORT, bench.random_between(2, 40), bench.random_between(2, 30));
        end
        if (bench.chance(30)) begin
          bench.set_bursts(DESC_PORT, bench.random_between(2, 40), bench.random_between(2, 30));
        end
      end
      choice = bench.random_below(100);
      if (choice < 60) begin
        block = 4 * bench.take_word();
        for (int e = 0; e < 4; e++) begin
          if (bench.chance(40)) begin
            bench.plan_bypass(block + e, bench.random_below(NUM_RANGES));
          end else begin
            bench.plan_split(block + e);
          end
        end
        if (bench.chance(85)) begin
          bench.send_zone(block);
        end
        for (int e = 0; e < 4; e++) begin
          if (bench.chance(60)) begin
            bench.send_block(block + e, bench.chance(10) ? bench.random_between(100, 300) : bench.random_between(1, 20),
                       bench.chance(50) ? KEYS_ANY : KEYS_RANGES, choice % 16, choice % 16 + bench.random_below(4));
          end
        end
      end else if (choice < 72) begin
        bench.send_flush();
      end else if (choice < 82) begin
        bench.send_select(bench.random_below(4));
      end else if (choice < 90) begin
        block = bench.random_below(4);
        bench.plan_even_splitters(block);
        bench.send_splitters(block);
      end else begin
        bench.hold_low(bench.random_below(2), bench.random_between(50, 300));
      end
      while (bench.pending.size() > 200) begin
        @(posedge clk);
      end
    end
    bench.gap_percent = 0;
    wait_drained();
  endtask

  // CASE FILES
  task automatic test_case(string path);
    int file;
    int line_number;
    int number;
    logic [BEAT_W-1:0] value;
    string line;
    beat_t beat;
    int beats;
    int open;
    max_edges = 60000;
    file = $fopen(path, "r");
    if (file == 0) begin
      bench.fail_stop($sformatf("case file %s cannot be read", path));
      return;
    end
    line_number = 0;
    beats = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      bench.split_words(line);
      if (bench.words.size() == 0 || bench.words[0][0] == "#") begin
        continue;
      end
      if (!bench.case_line_valid()) begin
        bench.fail_stop($sformatf("case file %s line %0d cannot be read: %s", path, line_number,
                                  line.substr(0, line.len() - 2)));
        return;
      end
      beat = '0;
      beat.cfg = bench.words[0] == "1";
      beat.first = bench.words[1] == "1";
      beat.last = bench.words[2] == "1";
      void'($sscanf(bench.words[3], "%h", number));
      beat.block = BLOCK_W'(number);
      void'($sscanf(bench.words[4], "%h", value));
      beat.data = value;
      bench.pending.push_back(beat);
      beats++;
    end
    $fclose(file);
    if (beats == 0) begin
      bench.fail_stop($sformatf("case file %s holds no beat", path));
      return;
    end
    $display("case %s: %0d beats", path, beats);
    wait_drained();
    open = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int range = 0; range < NUM_RANGES; range++) begin
        open += bench.open_count[lane][range];
      end
    end
    if (open > 0) begin
      bench.fail($sformatf("case %s leaves %0d keys in open lines (it must end with a flush)", path, open));
    end
  endtask

  // MAIN SEQUENCE
  initial begin : main_sequence
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", bench.test_name));
    if ($value$plusargs("case=%s", bench.case_path)) begin
      bench.test_name = "case";
    end
    bench.random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++) begin
      void'(bench.random32());
    end

    for (int job = 0; job < NUM_JOBS; job++) begin
      for (int i = 0; i < SPLITTER_SLOTS; i++) begin
        bench.stored_split[job][i] = '0;
        bench.stored_known[job][i] = 1'b0;
        bench.plan_stored[job][i] = '0;
      end
    end
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      bench.active_split[i] = '0;
      bench.plan_sorted[i] = '0;
    end
    for (int word = 0; word < ALL_ZONE_WORDS; word++) begin
      bench.zone_word[word] = '0;
      for (int e = 0; e < 4; e++) begin
        bench.plan_zone[word][64 * e +: 64] = {32'hFFFF_FFFF, 32'h0};
      end
    end
    bench.model_clear_outputs();
    bench.model_reset();
    for (int port = 0; port < 2; port++) begin
      bench.set_ready(port, 100);
    end
    bench.next_word = 2 + bench.random_below(ALL_ZONE_WORDS - 200);

    // POWER-UP RESET
    rst_n = 1'b0;
    reset_release(6);

    $display("run %s, seed %0d, period %0.3f ns", bench.test_name, seed, period_ns);
    case (bench.test_name)
      "workload": test_workload();
      "order": test_order();
      "select": test_select();
      "short": test_short();
      "reload": test_reload();
      "latency": test_latency();
      "reset": test_reset();
      "unwritten": test_unwritten();
      "backpressure": test_backpressure();
      "splitters": test_splitters();
      "random": test_random();
      "case": begin
        bench.junk_fields = 1'b0;
        bench.print_outputs = 1'b1;
        bench.set_readies(90, 90);
        test_case(bench.case_path);
      end
      default: bench.fail_stop($sformatf("unknown test %s", bench.test_name));
    endcase

    // FINAL DRAIN
    if (bench.test_name != "case") begin
      bench.send_flush();
    end
    bench.set_readies(100, 100);
    wait_drained();
    wait_cycles(100);
    if (bench.outstanding_total != 0 || bench.pending.size() != 0) begin
      bench.fail($sformatf("%0d outputs never arrived", bench.outstanding_total));
    end
    $display("run %s: %0d blocks split, %0d bypassed, %0d lines and %0d descriptors checked", bench.test_name,
             bench.blocks_split, bench.blocks_bypassed, bench.lines_seen, bench.descs_seen);
    $display("FIGURE cycles %0d", cycle);
    if (bench.errors > 0) begin
      $display("BENCH FAIL %0d errors in %s", bench.errors, bench.test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
