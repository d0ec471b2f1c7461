// Shift-mode simulation of a stitched netlist that checks every scan chain's length and polarity.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;             // 100 MHz shift clock
  localparam int MARGIN = 16;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic [`SCAN_WIDTH-1:0] scan_in;
  wire  [`SCAN_WIDTH-1:0] scan_out;

  int               chain_length   [`SCAN_WIDTH];
  int               chain_inverts  [`SCAN_WIDTH];
  logic [`SCAN_WIDTH-1:0] listed;
  int               longest;
  int               pattern_length;
  int               cycles;
  int               failures;

  // Functional inputs are left open, since a scan flop in shift mode only takes its scan input.
  `SCAN_TOP dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // An alternating lead-in, a walking one at an offset of each chain's own, then bits from a generator seeded
  // by the chain index, so that two chains of one length with swapped outputs can't pass.
  function automatic logic pattern_bit(int chain, int index);
    int          walk;
    logic [31:0] state;
    if (index < MARGIN) begin
      return logic'((index + chain) % 2);
    end
    walk = MARGIN + (7 * chain) % (longest + 1);
    if (index < MARGIN + longest + 1) begin
      return logic'(index == walk);
    end
    state = 32'h9e37_79b9 ^ (32'(chain) * 32'h85eb_ca6b) ^ (32'(index) * 32'hc2b2_ae35);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // EXPECTED CHAINS
  // Each line of the expectation file is: scan bit, chain length, 1 if the chain inverts.
  task automatic read_expectations();
    int    file;
    int    count;
    int    chain;
    int    length;
    int    inverts;
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $fatal(1, "scan shift check failed");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL can't open %s", path);
      $fatal(1, "scan shift check failed");
    end
    listed = '0;
    longest = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", chain, length, inverts);
      if (count == -1) begin
        break;
      end
      if (count != 3 || chain < 0 || chain >= `SCAN_WIDTH || length < 1 || listed[chain]) begin
        $display("SCAN FAIL unreadable or repeated line in %s", path);
        $fatal(1, "scan shift check failed");
      end
      listed[chain] = 1'b1;
      chain_length[chain] = length;
      chain_inverts[chain] = inverts;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);
    if (listed != '1) begin
      $display("SCAN FAIL %s lists %0d of %0d chains", path, $countones(listed), `SCAN_WIDTH);
      $fatal(1, "scan shift check failed");
    end
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = !clk;
  end

  // SHIFT AND COMPARE
  // Bit k enters before rising edge k. A chain of length L shows it before edge k+L, so the output sampled
  // before edge m must equal bit m-L, inverted where the chain inverts.
  logic [`SCAN_WIDTH-1:0] seen [];
  logic [`SCAN_WIDTH-1:0] sample;

  initial begin
    read_expectations();
    pattern_length = 2 * MARGIN + longest + 1;
    cycles = longest + pattern_length;
    seen = new[cycles];
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int m = 0; m < cycles; m++) begin
      for (int c = 0; c < `SCAN_WIDTH; c++) begin
        scan_in[c] = pattern_bit(c, m);
      end
      #(HALF_PERIOD - 1.0);
      seen[m] = scan_out;
      @(posedge clk);
      #1.0;
    end

    failures = 0;
    for (int c = 0; c < `SCAN_WIDTH; c++) begin
      int errors;
      int found;
      int found_inverts;
      errors = 0;
      for (int m = chain_length[c]; m < cycles; m++) begin
        sample = seen[m];
        if (sample[c] !== (pattern_bit(c, m - chain_length[c]) ^ logic'(chain_inverts[c]))) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d flops, inverting %0d", c, chain_length[c], chain_inverts[c]);
        continue;
      end
      failures++;

      // Find the length and polarity that the chain does show, for the message.
      found = -1;
      found_inverts = 0;
      for (int length = 1; length < cycles - MARGIN && found < 0; length++) begin
        for (int inverts = 0; inverts < 2 && found < 0; inverts++) begin
          int wrong;
          wrong = 0;
          for (int m = length; m < cycles; m++) begin
            sample = seen[m];
            if (sample[c] !== (pattern_bit(c, m - length) ^ logic'(inverts))) begin
              wrong++;
            end
          end
          if (wrong == 0) begin
            found = length;
            found_inverts = inverts;
          end
        end
      end
      if (found > 0) begin
        $display("SCAN FAIL chain %0d: expected %0d flops inverting %0d, shifts as %0d flops inverting %0d", c,
                 chain_length[c], chain_inverts[c], found, found_inverts);
      end else begin
        $display("SCAN FAIL chain %0d: expected %0d flops inverting %0d, %0d of %0d bits wrong and no other length fits",
                 c, chain_length[c], chain_inverts[c], errors, cycles - chain_length[c]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, longest %0d flops, %0d shift cycles", `SCAN_WIDTH, longest, cycles);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, `SCAN_WIDTH);
      $fatal(1, "scan shift check failed");
    end
  end

endmodule
