// Self-checking bench of one lane, rpt_lane, at its own links: it drives the slice link with the top's credits and
// frees items on the line link, and checks the lane against its own reference of the classification, the filling
// of lines and the order in which items leave (Enza-RPT interface, Lane). It sends what the top never sends: odd
// row IDs, range flushes of a range of NUM_RANGES or more and splitter loads to an index of NUM_SPLITTERS or more.
`timescale 1ns/1ps
module rpt_lane_tb;
  import rpt_pkg::*;

  localparam int MAX_ERRORS = 8;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int LANE_LINE_EDGES = 6;            // edges from the slice FIFO write of a line's last keys to ln_valid
  localparam int PAD_W = ENTRY_W - KEY_W - ROW_W;

  typedef struct {
    logic                 token;
    int                   range;
    int                   count;
    logic [ENTRY_W-1:0]   entries [LINE_ENTRIES];
  } item_t;

  // CLOCK
  real    period_ns = 1.0;
  logic   clk = 1'b0;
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
  logic                        rst_n = 1'b0;
  logic                        sl_valid = 1'b0;
  logic [1:0]                  sl_op = '0;
  logic [63:0]                 sl_data = '0;
  logic [ROW_W-1:0]            sl_row = '0;
  logic                        sl_credit;
  logic                        sl_empty;
  logic                        ln_valid;
  logic                        ln_token;
  logic [RANGE_W-1:0]          ln_range;
  logic [7:0]                  ln_mask;
  logic [LINE_W-1:0]           ln_data;
  logic                        ln_credit = 1'b0;
  logic                        scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  rpt_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sl_valid  (sl_valid),
    .sl_op     (sl_op),
    .sl_data   (sl_data),
    .sl_row    (sl_row),
    .sl_credit (sl_credit),
    .sl_empty  (sl_empty),
    .ln_valid  (ln_valid),
    .ln_token  (ln_token),
    .ln_range  (ln_range),
    .ln_mask   (ln_mask),
    .ln_data   (ln_data),
    .ln_credit (ln_credit),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run depends on +seed alone.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // REFERENCE
  // The splitters as the lane holds them, each range's open line, and every item that the lane must send, in the
  // order of its queue: lines in the order in which they were closed, each token behind the lines its flush closed.
  logic [KEY_W-1:0]   splitter [NUM_SPLITTERS];
  logic [ENTRY_W-1:0] open_entries [NUM_RANGES][LINE_ENTRIES];
  int                 open_count [NUM_RANGES];
  item_t              expected [$];
  int                 lines_closed = 0;
  int                 range_lines [NUM_RANGES];  // lines closed in each range, so its slot is this modulo the slots
  int                 tokens_sent = 0;

  function automatic int range_of(logic [KEY_W-1:0] value);
    int count;
    count = 0;
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      if (splitter[i] <= value) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void close_line(int range);
    item_t item;
    item.token = 1'b0;
    item.range = range;
    item.count = open_count[range];
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      item.entries[p] = open_entries[range][p];
    end
    expected.push_back(item);
    open_count[range] = 0;
    lines_closed++;
    range_lines[range]++;
  endfunction

  function automatic void add_entry(logic [KEY_W-1:0] key, logic [ROW_W-1:0] row);
    int range;
    range = range_of(key);
    open_entries[range][open_count[range]] = {key, {PAD_W{1'b0}}, row};
    open_count[range]++;
    if (open_count[range] == LINE_ENTRIES) begin
      close_line(range);
    end
  endfunction

  function automatic void model_command(logic [1:0] op, logic [63:0] data, logic [ROW_W-1:0] row);
    item_t token;
    int range;
    case (op)
      SL_KEYS: begin
        add_entry(data[31:0], row);
        add_entry(data[63:32], row + 1'b1);
      end
      SL_FLUSH_RANGE: begin
        range = int'(row[RANGE_W-1:0]);
        if (range < NUM_RANGES && open_count[range] > 0) begin
          close_line(range);
        end
        token.token = 1'b1;
        token.range = range;
        token.count = 0;
        expected.push_back(token);
        tokens_sent++;
      end
      SL_FLUSH_ALL: begin
        for (int r = 0; r < NUM_RANGES; r++) begin
          if (open_count[r] > 0) begin
            close_line(r);
          end
        end
      end
      default: begin
        if (row[RANGE_W-1:0] < NUM_SPLITTERS) begin
          splitter[row[RANGE_W-1:0]] = data[KEY_W-1:0];
        end
      end
    endcase
  endfunction

  function automatic logic lane_holds_entries();
    for (int r = 0; r < NUM_RANGES; r++) begin
      if (open_count[r] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An item at the line link against the oldest expected one: the same kind and range, a mask with one bit for
  // each entry (all eight on a full line, and neither none nor all on a partial one), the expected entries in
  // any positions, and zero wherever the mask is low.
  function automatic void check_item();
    item_t item;
    logic [ENTRY_W-1:0] entry;
    logic used [LINE_ENTRIES];
    logic found;
    if (expected.size() == 0) begin
      fail($sformatf("item of range %0d (token %b) sent while none is expected", ln_range, ln_token));
      return;
    end
    item = expected.pop_front();
    if (ln_token !== item.token || int'(ln_range) != item.range) begin
      fail($sformatf("item is token %b of range %0d, expected token %b of range %0d", ln_token, ln_range, item.token,
                     item.range));
      return;
    end
    if (item.token) begin
      if (ln_mask !== '0 || ln_data !== '0) begin
        fail($sformatf("token of range %0d has mask %h and nonzero data", ln_range, ln_mask));
      end
      return;
    end
    if ($countones(ln_mask) != item.count) begin
      fail($sformatf("line of range %0d has mask %h, expected %0d entries", ln_range, ln_mask, item.count));
      return;
    end
    for (int e = 0; e < LINE_ENTRIES; e++) begin
      used[e] = 1'b0;
    end
    for (int p = 0; p < LINE_ENTRIES; p++) begin
      entry = ln_data[p * ENTRY_W +: ENTRY_W];
      if (!ln_mask[p]) begin
        if (entry !== '0) begin
          fail($sformatf("line of range %0d: entry %0d is masked off but reads %h", ln_range, p, entry));
        end
        continue;
      end
      found = 1'b0;
      for (int e = 0; e < item.count; e++) begin
        if (!found && !used[e] && entry === item.entries[e]) begin
          used[e] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("line of range %0d: entry %0d {key %h, row %h} is not one of its expected entries", ln_range, p,
                       entry[ENTRY_W-1 -: KEY_W], entry[ROW_W-1:0]));
      end
    end
  endfunction

  // LINKS
  int           slice_credits = SLICE_CREDITS;
  int           credit_owed [$];                 // cycle at which each received item's credit is returned
  int           credit_delay_max = 0;
  int           credit_delay_percent = 0;
  int           items_held = 0;
  logic         in_reset = 1'b1;
  logic         hold_line_credits = 1'b0;       // the merge side keeps every item it has taken
  longint       commands_sent = 0;
  longint       credits_returned = 0;
  longint       last_send_edge = 0;
  longint       last_credit_edge = 0;
  longint       last_activity = 0;
  // Latency probe: the edge of the command whose keys close the probed line, and the edge at which ln_valid rose.
  longint       probe_edge = -1;
  longint       probe_seen = -1;

  typedef struct {
    logic [1:0]       op;
    logic [63:0]      data;
    logic [ROW_W-1:0] row;
    logic             probe;
  } command_t;

  command_t     pending [$];
  int           gap_percent = 0;

  // The slice link is driven after each falling edge and checked a quarter period before the rising edge.
  task automatic drive();
    command_t command;
    logic due;
    sl_valid = 1'b0;
    sl_op = 2'(random32());
    sl_data = {random32(), random32()};
    sl_row = ROW_W'(random32());
    if (!in_reset && pending.size() > 0 && slice_credits > 0 && !chance(gap_percent)) begin
      command = pending.pop_front();
      sl_valid = 1'b1;
      sl_op = command.op;
      sl_data = command.data;
      sl_row = command.row;
      slice_credits--;
      commands_sent++;
      last_send_edge = cycle + 1;
      if (command.probe) begin
        probe_edge = cycle + 1;
        probe_seen = -1;
      end
      model_command(command.op, command.data, command.row);
    end
    due = 1'b0;
    if (!hold_line_credits && credit_owed.size() > 0 && credit_owed[0] <= cycle) begin
      void'(credit_owed.pop_front());
      due = 1'b1;
    end
    ln_credit = due;
    if (due) begin
      items_held--;
    end
  endtask

  task automatic sample();
    longint edge_number;
    edge_number = cycle + 1;
    if (in_reset) begin
      return;
    end
    if ($isunknown({sl_credit, sl_empty, ln_valid})) begin
      fail("unknown handshake output after reset");
    end
    if (sl_credit) begin
      slice_credits++;
      credits_returned++;
      last_credit_edge = edge_number;
      last_activity = cycle;
      if (slice_credits > SLICE_CREDITS) begin
        fail("sl_credit for a command that was never sent");
        slice_credits = SLICE_CREDITS;
      end
    end
    if (ln_valid) begin
      last_activity = cycle;
      if (probe_edge >= 0 && probe_seen < 0) begin
        probe_seen = edge_number - 1;
      end
      check_item();
      items_held++;
      if (items_held > LINE_CREDITS) begin
        fail($sformatf("%0d items held at the merge side, beyond the lane's %0d line credits", items_held,
                       LINE_CREDITS));
      end
      credit_owed.push_back(int'(cycle) + (chance(credit_delay_percent) ? 1 + random_below(credit_delay_max + 1) : 0));
    end
    // Once every command sent has its credit back, sl_empty includes its effect: it must be low while the lane
    // holds an entry or an item, or lacks a line credit.
    if (slice_credits == SLICE_CREDITS && sl_empty === 1'b1 &&
        (lane_holds_entries() || expected.size() > 0 || items_held > 0 || ln_credit)) begin
      fail($sformatf("sl_empty high with %0d items to come and %0d line credits out", expected.size(), items_held));
    end
    if (cycle - last_activity > WATCHDOG_CYCLES && (pending.size() > 0 || expected.size() > 0)) begin
      fail($sformatf("watchdog: %0d commands to send and %0d items to come, nothing moved for %0d cycles",
                     pending.size(), expected.size(), WATCHDOG_CYCLES));
      $finish;
    end
  endtask

  initial begin : cycle_loop
    forever begin
      @(negedge clk);
      drive();
      #(period_ns / 4.0);
      sample();
    end
  end

  // STIMULUS
  function automatic void push(logic [1:0] op, logic [63:0] data, logic [ROW_W-1:0] row, logic probe = 1'b0);
    command_t command;
    command.op = op;
    command.data = data;
    command.row = row;
    command.probe = probe;
    pending.push_back(command);
  endfunction

  // A key in the range, under the splitters as they will stand when the command is classified.
  logic [KEY_W-1:0] planned [NUM_SPLITTERS];

  function automatic logic [KEY_W-1:0] key_in(int range);
    logic [KEY_W-1:0] sorted [NUM_SPLITTERS];
    logic [KEY_W:0]   low;
    logic [KEY_W:0]   high;
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      sorted[i] = planned[i];
    end
    sorted.sort();
    // Keys from low up to high, not included; a range with none takes any key.
    low = (range == 0) ? '0 : {1'b0, sorted[range - 1]};
    high = (range == NUM_SPLITTERS) ? {1'b1, {KEY_W{1'b0}}} : {1'b0, sorted[range]};
    if (high <= low) begin
      return random32();
    end
    return KEY_W'(low + ({1'b0, random32()} % (high - low)));
  endfunction

  function automatic void load_splitter(int index, logic [KEY_W-1:0] value);
    push(SL_SPLITTER, {32'(random32()), value}, ROW_W'(index) | (ROW_W'(random32()) & ~ROW_W'((1 << RANGE_W) - 1)));
    if (index < NUM_SPLITTERS) begin
      planned[index] = value;
    end
  endfunction

  function automatic void load_even_splitters();
    logic [63:0] step;
    step = 64'h1_0000_0000 / NUM_RANGES;
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      load_splitter(i, 32'((i + 1) * step));
    end
  endfunction

  // Row IDs of either parity, away from the top of the field so that the odd key's row does not wrap.
  function automatic logic [ROW_W-1:0] random_row();
    return ROW_W'(random32()) & ~(ROW_W'(1) << (ROW_W - 1));
  endfunction

  function automatic void keys_in(int even_range, int odd_range, logic probe = 1'b0);
    push(SL_KEYS, {key_in(odd_range), key_in(even_range)}, random_row(), probe);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_credits_home();
    while (pending.size() > 0 || slice_credits < SLICE_CREDITS) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_drained();
    while (pending.size() > 0 || expected.size() > 0 || items_held > 0 || slice_credits < SLICE_CREDITS) begin
      @(posedge clk);
    end
  endtask

  // TESTS
  // Random commands of every kind, with random gaps on the slice link and line credits freed late in bursts.
  task automatic test_random();
    int choice;
    int low;
    load_even_splitters();
    for (int step = 0; step < 60; step++) begin
      gap_percent = random_below(3) * 15;
      credit_delay_percent = random_below(4) * 30;
      credit_delay_max = 1 + random_below(40);
      low = random_below(NUM_RANGES - 2);
      for (int c = 0; c < 60; c++) begin
        choice = random_below(100);
        if (choice < 80) begin
          keys_in(low + random_below(3), low + random_below(3));
        end else if (choice < 86) begin
          // Ranges 0 to 31: the lane sends the token of a range of NUM_RANGES or more alone.
          push(SL_FLUSH_RANGE, {random32(), random32()},
               ROW_W'(random_below(4) == 0 ? random_below(1 << RANGE_W) : low + random_below(3))
               | (ROW_W'(random32()) & ~ROW_W'((1 << RANGE_W) - 1)));
        end else if (choice < 89) begin
          push(SL_FLUSH_ALL, {random32(), random32()}, random_row());
        end else if (choice < 93) begin
          // Unsorted and equal splitters are allowed; an index of NUM_SPLITTERS or more is ignored.
          load_splitter(random_below(1 << RANGE_W), chance(20) ? planned[random_below(NUM_SPLITTERS)] : random32());
        end else begin
          push(SL_KEYS, {random32(), random32()}, random_row());
        end
      end
      while (pending.size() > 20) begin
        @(posedge clk);
      end
    end
    push(SL_FLUSH_ALL, '0, '0);
    gap_percent = 0;
    credit_delay_percent = 0;
    wait_drained();
  endtask

  // On an idle lane with its credits, a line whose last keys are written into the slice FIFO at edge L leaves
  // with ln_valid high after edge L + 6 (Enza-RPT interface, Line link). Each probe puts six keys of one range
  // into the lane, waits until the lane is idle, and then sends the keys command that completes the line.
  task automatic test_latency();
    int range;
    load_even_splitters();
    for (int round = 0; round < 8; round++) begin
      wait_drained();
      wait_cycles(20);
      range = random_below(NUM_RANGES);
      for (int c = 0; c < 3; c++) begin
        keys_in(range, range);
      end
      wait_drained();
      wait_cycles(20);
      keys_in(range, range, 1'b1);
      wait_drained();
      if (probe_seen - probe_edge != LANE_LINE_EDGES) begin
        fail($sformatf("latency probe of range %0d: ln_valid rose %0d edges after the slice FIFO write, expected %0d",
                       range, probe_seen - probe_edge, LANE_LINE_EDGES));
      end else begin
        $display("latency probe of range %0d: ln_valid rose %0d edges after the slice FIFO write", range,
                 probe_seen - probe_edge);
      end
      probe_edge = -1;
    end
    push(SL_FLUSH_RANGE, '0, ROW_W'(NUM_RANGES - 1));
    push(SL_FLUSH_ALL, '0, '0);
    wait_drained();
  endtask

  // A range's next line slot decides whether a keys command whose even key closes the range's line stalls: the
  // odd key starts the next slot, and only when that slot is still waiting to be read does the lane lose a cycle
  // (Enza-RPT plan, Throughput). Each round brings range r to a start slot, then fills four lines of it, either
  // with every line read (free) or with the line credits kept so that the last two slots stay waiting (held).
  // It then leaves seven entries in the current line and sends eight commands back to back: the pair that closes
  // the line and starts the next, which is free in both cases, three more pairs of r and four pairs of another
  // range. The edges from the first send to the eighth credit must be the same in both cases.
  task automatic slot_round(int range, int start_slot, logic held, output longint edges);
    int other;
    int third;
    longint first_send;
    longint credits_before;
    longint sent_before;
    other = (range + 7) % NUM_RANGES;
    third = (range + 13) % NUM_RANGES;
    wait_drained();
    while (range_lines[range] % SLOTS_PER_RANGE != start_slot) begin
      keys_in(range, range);
      push(SL_FLUSH_RANGE, '0, ROW_W'(range));
      wait_drained();
    end
    hold_line_credits = held;
    for (int c = 0; c < 4 * LINE_ENTRIES / 2; c++) begin
      keys_in(range, range);
    end
    if (held) begin
      wait_credits_home();
      while (items_held < LINE_CREDITS) begin
        @(posedge clk);
      end
    end else begin
      wait_drained();
    end
    for (int c = 0; c < 3; c++) begin
      keys_in(range, range);
    end
    keys_in(range, other);
    wait_credits_home();
    wait_cycles(10);
    credits_before = credits_returned;
    sent_before = commands_sent;
    for (int c = 0; c < 4; c++) begin
      keys_in(range, range);
    end
    for (int c = 0; c < 4; c++) begin
      keys_in(third, third);
    end
    while (commands_sent == sent_before) begin
      @(posedge clk);
    end
    first_send = last_send_edge;
    while (pending.size() > 0) begin
      @(posedge clk);
    end
    if (last_send_edge - first_send != 7) begin
      fail($sformatf("range %0d: the eight commands were not sent back to back", range));
    end
    while (credits_returned < credits_before + 8) begin
      @(posedge clk);
    end
    edges = last_credit_edge - first_send;
    hold_line_credits = 1'b0;
    push(SL_FLUSH_ALL, '0, '0);
    wait_drained();
  endtask

  task automatic test_slots();
    longint free_edges;
    longint held_edges;
    load_even_splitters();
    for (int range = 0; range < NUM_RANGES; range++) begin
      for (int start_slot = 0; start_slot < SLOTS_PER_RANGE; start_slot++) begin
        slot_round(range, start_slot, 1'b0, free_edges);
        slot_round(range, start_slot, 1'b1, held_edges);
        if (held_edges != free_edges) begin
          fail($sformatf("range %0d from slot %0d: eight commands took %0d edges with the last two slots waiting, %0d with all free",
                         range, start_slot, held_edges, free_edges));
        end
      end
    end
    $display("slot rounds: %0d ranges, %0d start slots each", NUM_RANGES, SLOTS_PER_RANGE);
  endtask

  // MAIN SEQUENCE
  initial begin : main_sequence
    int seed;
    string test_name;
    longint limit;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    for (int r = 0; r < NUM_RANGES; r++) begin
      open_count[r] = 0;
      range_lines[r] = 0;
    end
    for (int i = 0; i < NUM_SPLITTERS; i++) begin
      splitter[i] = '0;
      planned[i] = '0;
    end

    // RESET
    // The lane registers rst_n once, so it is held low for several edges.
    rst_n = 1'b0;
    in_reset = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    in_reset = 1'b0;
    last_activity = cycle;

    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "random": test_random();
      "latency": test_latency();
      "slots": test_slots();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    // FINAL DRAIN: every item has left and every credit is back, so sl_empty must rise.
    wait_drained();
    limit = cycle + 20;
    while (sl_empty !== 1'b1 && cycle < limit) begin
      @(posedge clk);
    end
    if (sl_empty !== 1'b1) begin
      fail("sl_empty stays low on a drained lane");
    end
    if (lane_holds_entries()) begin
      fail("entries left in open lines at the end");
    end
    $display("run %s: %0d lines and %0d tokens checked", test_name, lines_closed, tokens_sent);
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog on the whole run.
  initial begin : run_limit
    wait_cycles(200000);
    fail("run exceeds 200000 cycles");
    $finish;
  end

endmodule
